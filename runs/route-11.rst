route-11 to route-13: registers anchored at the row crossings
=============================================================

Runs route-11, route-12 and route-13 are the fifth attempt at a global route
without overflow. They keep synth-10's RTL and route-8's floorplan, tree and
settings, and attack two of the three causes that route-9b left: the
expiry scan's port-1 read data routed over row 2, and the derotator that
global placement pulls toward the buffers' write pins in channel C. Route-9
had tried to hold whole units in their bands with placement regions and
failed in legalization. These runs fix a few registers instead, where the
physical plan sends their wires across the macro rows, for global placement
only (``flow/anchors.tcl`` at commit "Placement: capture, rotator-output and
write-data registers anchored at the row crossings", the route-13 version).
Each ran as ``make FLOW_DIR=... NUM_CORES=8 global-route`` in about 32
minutes. Their excerpts are in ``route-11/`` to ``route-13/``.

Anchors
-------

The script packs each group of registers into the free sites of a box
beside a macro and fixes them there before global placement. After global
placement they are legalized with every other cell.

======================================  =============================  ========================  ==============================
registers                               route-11                       route-12                  route-13
======================================  =============================  ========================  ==============================
``u_state4`` port-1 capture (32)        foot of the gap east of        as route-11               foot of the gap west of
                                        ``u_state4``                                             ``u_state4``
``u_state5`` port-1 capture (32)        foot of the east margin of     as route-11               as route-11
                                        row 2
rotator outputs (27)                    channel A, south-west corner   free                      channel A, head of the gap
                                                                                                 east of ``u_state4``
burst buffers' write data (30)          south end of the west strip    free                      channel C below the gap
                                                                                                 between the buffers
======================================  =============================  ========================  ==============================

Results
-------

Overflow by band counts the first 20,000 congested routing cells, open and
blocked ones together (``scripts/congestion_map.py``).

=================================  ==========  ==========  ==========  ==========
figure                             route-9b    route-11    route-12    route-13
=================================  ==========  ==========  ==========  ==========
placed WNS, ideal clocks (ns)      -6.90       -6.45       -6.93       -7.61
WNS after tree and repair (ns)     -1.03       -1.04       -0.98       -0.97
TNS after tree and repair (ns)     -215        -188        -102        -113
hold after repair (ns)             +0.032      -0.155      +0.050      +0.017
hold buffers                       357         332         377         275
cell area after the tree (um2)     533,866     533,672     534,991     535,826
channel A after the tree           73.7%       72.6%       73.2%       72.8%
derotator in channels B and C      11,685      31          10,753      31
(um2)
output stage in channels B and C   20          1,413       248         8,266
(um2)
global routing overflow            5,882       14,744      7,277       7,792
overflow in channel A              1,410       2,051       1,874       1,207
overflow over row 1                441         2,291       915         1,397
overflow over row 2                3,194       7,244       3,940       3,234
overflow over row 3                352         2,006       77          1,291
guides over the macros (cells)     3,756       11,781      4,906       5,423
of them port-1 read data           1,536       156         313         0
of them repair buffers' nets       1,471       4,490       2,443       2,971
=================================  ==========  ==========  ==========  ==========

The anchors did what they were placed for. The port-1 read data left the
macros (1,536 routing cells over them in route-9b, none in route-13), and
with the rotator's outputs anchored the derotator stayed in channel A
(31 um2 elsewhere, against 11,685). Route-13's channel A holds less of its
own overflow than any layout before it (1,207).

Every run still overflowed more than route-9b, for one reason seen three
times: a chain of registers between channel A and the macros' pins is
stretched by global placement along the straight line between its ends,
and anchoring one chain moves the stretch to the next one. In route-11 the
derotator went to the west end of channel A and the context engine took its
place toward channel C (5,049 um2 there). In route-12, with only the
capture registers fixed, the derotator went back to channel C (9,440 um2)
and its rotator's fourth stage stood in channel B. In route-13 the output
stage moved 8,266 um2 into channels B and C. The repair buffers that the
flow places along such long nets, at the macros' edges on the straight line,
are now the largest class over the macros in every run (2,443 to 4,490
routing cells), ahead of the nets that the anchors took off.

Run buffers-1 measured that class on route-10's own database after the
tree. ``scripts/route_without_repeaters.tcl`` removes the 898 repeaters that
``repair_design`` put along long wires (``wireN``) and routes the block
again with the flow's settings. The overflow falls from 5,882 to 4,564
(met2 from 3,076 to 2,519, met1 from 1,256 to 799)::

  repeaters: 898 removed
  Total           626429        386597           61.71%             9 /  8 / 4564

The nets are then unbuffered, so this is a measure of the repeaters' share,
not a layout. They stand on the straight line between a net's ends, and
where that line crosses a macro the legalizer puts them at the macro's
edges, so the wires between them cross it too.

The script was taken out of the flow again, and route-9b's global route
(route-10) stays the best. What the runs show for the next layout is that
the nets between channel A and the macros' pins must be placed as whole
paths, with their repeaters in the gaps that the plan names, and not by
fixing their end registers.

Not checked
-----------

No detailed routing, extraction or sign-off ran on these layouts. The fast
corner was read from the flow's tree stage only.
