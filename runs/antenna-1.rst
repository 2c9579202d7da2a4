antenna-1: antenna repair after global routing
==============================================

Run antenna-1 took route-10's database after the tree and ran the flow's
global route with ``MAX_REPAIR_ANTENNAS_ITER_GRT=5``, at four threads, to
see whether antennas can be repaired before detailed routing while the
global route still overflows by 5,882. The repair found the nets and
inserted diodes, then the router's incremental pass over their nets gave
up after 1 hour 25 minutes::

  [INFO GRT-0015] Inserted 1436 diodes.
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The diodes were legalized with no placement failure,
but their nets could not be routed again in the overflowing
gcells. The repair therefore waits for a global route without overflow, as
the flow's settings already state, and the base keeps its 693 antenna nets.
No detailed routing or antenna check ran on this database.
