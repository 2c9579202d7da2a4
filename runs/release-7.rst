release-7: route-19 rebuilt from a clean checkout
=================================================

Route-19 was built in a build folder of its own, placed at four threads and
routed at fourteen, and no clean checkout had built it. Its database was
then lost: an edit to ``flow/eco.tcl`` (the ECO 2 fix of run eco-6) made
``make eco-db`` start the base flow afresh in that folder, because every
``flow/*.tcl`` counted as an input of the floorplan. The make output was
stopped in global placement, with route-19's results, reports and logs
already removed. Two changes followed:

- The flow stages up to the global route run at four threads
  (``PLACE_CORES`` in ``flow/flow.mk``), the count at which route-19 was
  placed, so that a clean build repeats its placement. Detailed routing
  and the stages after it keep the flow's fourteen.
- The ECO scripts and the side stages (antennas, repair and extra passes on
  the routed base) are no longer inputs of the base flow, and the ECO stages
  keep eight threads (``ECO_CORES`` in ``Makefile``), at which run eco-6
  made both ECO databases.

Run release-7 is a clean clone of commit "Flow stages up to the global
route run at four threads" (b6f07df), built with ``make global-route``
(41 minutes, ``real 41m19.492s``) and then ``make gds``.

Global route
------------

ORFS prints the first 20 hex digits of each stage database's SHA-1. They
equal route-19's for every stage from synthesis to the global route, so the
clean build repeated route-19's databases byte for byte:

::

  1_synth 0d1c4a744368b7642094
  3_3_place_gp d3eab40457eeff2c3108
  3_5_place_dp 0ff075360049be34a8d9
  4_1_cts 1a60c06c35b665a2bf33
  5_1_grt 07b75713a996c4a40545

  Total           626343        369074           58.93%             9 /  9 / 2454
  [INFO GRT-0018] Total wirelength: 3654164 um

Detailed route and the GDS
--------------------------

``make gds`` took 220 minutes (``real 220m11.372s``), of which the detailed
route took 218 (``Elapsed time: 3:38:18``) against route-19's 209, because
other runs shared the cores during its first hour. The router's counts
equal route-19's in all twenty passes (46,222 to 193), and the routed and
final databases equal route-19's byte for byte::

  5_2_route 41c3744e87cad13acd01
  5_3_fillcell 6c32bf172fd67f0fa3ce
  6_1_fill 6c32bf172fd67f0fa3ce

The final database of this run replaced route-19's as the base of the
sign-off runs, the ECO checks and the views of run eco-6.

Not run
-------

This run built the base only. ECO 1 and ECO 2 were made on route-19's own
database before it was lost (run eco-6), and no single ``make signoff``
from a clean checkout has yet built all three variants with the flow's
twenty passes. Such a run would now take about six hours.
