route-9b: synth-10 in route-8's floorplan
=========================================

Run route-9b takes the RTL of synth-10 (nine more area changes, 429,782 um2
against synth-9's 448,129) into route-8's floorplan, tree and settings
unchanged. It is what ``make global-route`` builds from commit "README:
synth-10's size, utilization and checks", and it ran as ``make NUM_CORES=8
global-route`` in 80 minutes. Its excerpts are in ``route-9b/``.

Results
-------

=================================  ==============  ==============
figure                             route-8         route-9b
=================================  ==============  ==============
synthesized area (um2)             448,129         429,782
placed WNS, ideal clocks (ns)      -9.09           -6.90
placed TNS (ns)                    -1,423          -1,219
WNS after tree and repair (ns)     -2.27           -1.03
TNS after tree and repair (ns)     -502            -215
hold after repair (ns)             +0.046          +0.032
hold buffers                       330             357
cell area after the tree (um2)     556,052         533,866
growth from synthesis              24.1%           24.2%
channel A after the tree           76.7%           73.7%
west strip after the tree          59.4%           57.3%
overflow after the tree            9,698           5,882
met1 / met2 usage                  68.2 / 77.6%    66.6 / 74.9%
guides over the macros (cells)     6,394           3,756
=================================  ==============  ==============

The router's final report (``route-9b/global-route.txt``)::

  met1            155723        103738           66.62%             3 /  1 / 1256
  met2            169937        127235           74.87%             1 /  5 / 3076
  met3            184855        105265           56.94%             4 /  1 / 931
  met4            115914         55186           47.61%             1 /  3 / 619
  Total           626429        391424           62.48%             9 / 10 / 5882

Channel A's own gcells now overflow by 1,410 (2,731 in route-8), in the
middle and east of the channel as before, at 73.7% against its cap of 72%.
Over row 2 the guides still cross ``u_state4`` and ``u_state5`` (3,033
routing cells of 3,756 over all macros), and the port-1 read data of the
expiry scan are now the largest class (``state_rdata1``, 1,536 cells on 26
nets), ahead of the repair buffers' nets (1,471 on 37 nets). These are the
read data that the plan sends north through the corridors of row 2 from
their capture registers in channel B.

The derotator is still pulled toward channel C (9,012 um2 there after the
tree, ``route-9b/bands.txt``), and the floorplan check fails on channel A's
density, on 43,365 um2 (10.2%) of channel A's units outside it and on
25,995 um2 of other units' cells in the margins. The tree holds the clk_core
port registers within 0.363 ns of their mean at ss with placement
parasitics, the clk_fabric ones within 0.167 ns, and every macro clock pin
within 0.3 ns of its wrapper's registers (``route-9b/clock-tree-slow.txt``).

The global route still overflows, so route-9b was not routed further.

What the next layout needs
--------------------------

Three causes remain, each with its measure above: channel A's density
(about 10,000 um2 more out of its units or the growth to reach 72%), the
expiry scan's read data over row 2, and the derotator's cells in channel C.
The last one needs its units placed in their bands by a means that the
legalizer can follow, which route-9's regions were not.

Not checked
-----------

No extraction, sign-off or detailed routing ran on this layout. Hold and the
clock tree at the fast corner were read from the flow's tree stage only.
