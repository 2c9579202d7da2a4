route-9: placement regions by band (failed)
============================================

Run route-9 took the RTL of synth-10 and route-8's floorplan, and tried to
keep every unit in its band with a placement region, because route-8's global
placement had pulled 5,657 um2 of the derotator into channel C and split its
rotator across rows 2 and 3 (runs/route-8.rst). Gates were assigned to units
through the fan-in of each unit's named registers, since flat synthesis names
only registers. It ran from branch commits that were not kept, and its flow
stopped in the tree stage. Route-9b ran the same RTL without the region.

Attempts
--------

A region over the bands north of channel B for channel A's units (56,472
cells, 401,943 um2) stopped global placement at once::

  [INFO GPL-0018] Movable instances area:      72606.124 um^2
  [INFO GPL-0019] Utilization:                   105.993 %
  [ERROR GPL-0301] Utilization 105.993 % exceeds 100%.

The placer keeps every cell that is not a member out of an inclusive region,
so the state wrappers, the register file and the burst-buffer control had
only the bands south of row 2, less than they need.

The inverse region, over channel C, the free parts of row 3 and channel B, for
the units of the west column and channel C (3,849 cells, 50,117 um2) and the
port-1 capture registers, placed without error, and channel A's units came to
3.7% outside channel A at global placement (10.0% in route-8). The placer
took the region's bounding box, however, and put 46,181 um2 of the region's
cells over ``u_buf0`` and ``u_buf1``, the same with the region drawn as five
boxes beside the buffers. The legalizer could not bring five of them back
within its 100 rows::

  [INFO DPL-0034] Detailed placement failed on the following 5 instances:
  [INFO DPL-0035]  u_regfile.copy_flat\[260\]_reg
  [ERROR DPL-0036] Detailed placement failed.

A step before legalization that moved each cell off a macro to the macro's
nearest edge let the placement legalize (4,047 cells moved, largest
displacement 440.6 um). The bands after legalization were the best so far,
with channel A at 71.2% before the tree and 73.8% projected after it, and
placed setup at -5.72 ns (TNS -1,383 ns). The moved cells, however, were
piled along the buffers' edges, and the legalization after the tree's
insertion failed on one of them (``u_regfile.copy_flat[69]_reg`` in channel
C, DPL-0036).

Outcome
-------

The run produced no tree and no global route. The region and the step
before legalization were not kept. What it showed: synth-10's netlist in
route-8's floorplan can stand at about 74% in channel A after the tree once
its units are all there, and the south units need a placement of their own
in the narrow bands rather than a region. Route-9b gives the figures of
synth-10 without the region.
