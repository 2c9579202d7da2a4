route-8: crossings of the macro rows removed at their cause
===========================================================

Run route-8 is the third attempt at routing closure, after routes 3 to 6
and route-7. It keeps route-7's RTL (synth-9), band caps and outline, adopts
tree-3's clock tree, and changes the floorplan where route-7's global route
sent wires over the macros. It ran as ``make NUM_CORES=8 global-route`` from
commit "Sign-off's power sources regenerated on route-8's floorplan" in 85
minutes. Its excerpts are in ``route-8/``.

Cause
-----

Route-7's overflow of 27,743 was mostly over the macros: 19,507 of the
first 20,000 congested gcells lie over rows 1 to 3. The guides of the global
route show the nets behind it (``route-7/guides-over-macros.txt``, made by
``scripts/guides_over_macros.py``)::

  routing cells of guides over the macros: 22250 on 355 nets
  by macro: u_buf0.u_sram 8472, u_state4.u_sram 4671, u_state3.u_sram 4164, ...
    10289   158  repair buffer nets (netN)
     1763    30  state_rdata1[]
     1432    12  u_regfile.g_copy[].u_gate.enable
     1161    12  config_data[]
      773     6  ahb_hrdata[]

So 355 long nets, not the 260 planned crossings of row 2, made the overflow
over the macros. Their causes were three. The AHB-Lite pins were spread
along the whole south edge, so the register file sat in channel C and its
read data, clock-gate enables and configuration crossed ``u_buf0``. The beam
enables, timing taps and input registers that the register file and the
west pins pulled into the west strip connected across row 3 and row 2, and
the repair buffers on those long nets carried them on. The scan chains were
stitched in 20 um bands over the whole die, and 128 links had to go round a
macro (the floorplan check's count on route-7's global placement).

Changes
-------

- The south pins lie 10 to 160 um east of the west core edge, under the
  west column (``flow/pins.tcl``), as the physical plan had set.
- The state rows start 60.26 um from the west core edge, 20 um further east,
  so that the west margin of row 2 has about 182 vertical tracks for the
  configuration, status and symbol wires between the west column and
  channel A (``flow/bands.tcl``).
- The chains are stitched region by region in a serpentine, the regions in
  an order in which each is reached from the one before without crossing a
  macro (``flow/scan_stitch.tcl``). The floorplan check now counts links that
  must detour more than 50 um round a macro: none on route-8's global
  placement, 2 on CI's, 128 on route-7's, and 42 on the fault copy with twenty
  flops moved across ``u_state4``.

The hard blockages of the physical plan were not drawn, because they would
have moved channel A's units from the margins into a channel that already
stood above its cap.

Results
-------

=================================  ==============  ==============
figure                             route-7         route-8
=================================  ==============  ==============
placed WNS, ideal clocks (ns)      -5.32           -9.09
placed TNS (ns)                    -1,248          -1,423
WNS after tree and repair (ns)     -2.59           -2.27
TNS after tree and repair (ns)     -585            -502
hold after repair (ns)             +0.038          +0.046
hold buffers                       476             330
cell area after the tree (um2)     566,869         556,052
growth from synthesis              26.5%           24.1%
channel A after the tree           77.6%           76.7%
west strip after the tree          61.1%           59.4%
overflow after the tree            27,743          9,698
met1 / met2 usage                  77.1 / 85.5%    68.2 / 77.6%
guides over the macros (cells)     22,250          6,394
scan links round a macro           128             0
=================================  ==============  ==============

The router's final report (``route-8/global-route.txt``)::

  met1            154812        105605           68.21%             3 /  1 / 1977
  met2            169937        131855           77.59%             1 /  6 / 4795
  met3            184855        106821           57.79%             6 /  1 / 1508
  met4            115914         57360           49.48%             1 /  4 / 1418
  Total           625518        401641           64.21%            11 / 12 / 9698

The overflow fell by 65%. Over ``u_buf0`` the guides fell from 8,472 routing
cells to 39, and row 3 and channel C now hold 105 and 2 of the overflow of
the first 20,000 congested gcells (7,584 and 124 in route-7). What is left is
of two kinds. Channel A's own gcells overflow by 2,731, in the middle and
east of the channel where it stands near 77%. Over row 2 the guides still
cross ``u_state4`` and ``u_state5`` (3,917 routing cells), mostly the port-1
read data of the expiry scan (``state_rdata1``, 1,377 on 22 nets), repair
buffer nets (2,525 on 68 nets) and 257 cells of the derotator's own rotator
nets.

The derotator is the new fault. With the register file gone from channel C,
global placement pulled 5,657 um2 of the derotator toward the buffers' write
pins in channel C and 4,111 um2 into the margins, and split its rotator
pipeline across rows 2 and 3. Its worst placed path runs 40 gates through
three long repeated nets and misses by 9.09 ns, against route-7's 5.32 ns in
the interpolator. The tree's repair brought it back to -2.27 ns, better than
route-7's -2.59 ns, at the cost of repair buffers in channel A.

The tree, measured with ``scripts/clock_tree.tcl`` at ss with placement
parasitics (``route-8/clock-tree-slow.txt``), holds the clk_core port
registers between 4.008 and 4.690 ns (0.364 ns at most from their mean of
4.372 ns) and the clk_fabric ones within 0.259 ns, and every macro clock pin
within 0.152 ns of its wrapper's registers. The tree took 1,096 cells against
route-7's 1,406.

The floorplan check fails on the band rules only (``route-8/bands.txt``):
channel A at 76.7% against its cap of 72%, 45,243 um2 (10.1%) of channel A's
units outside it, and 26,819 um2 of other units' cells in the margins, the
derotator first.

Since the global route overflows, route-8 was not routed further, and the
target of no overflow is missed by a third attempt. Run route-9 holds the
derotator and the other channel-A units north of channel B and takes the
RTL of synth-10.

Not checked
-----------

Hold at the fast corner and the clock tree at the fast corner were read
from the flow's tree stage only. No extraction, sign-off or detailed routing
ran on this layout.
