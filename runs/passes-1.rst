passes-1: more detailed-routing passes on the routed base
========================================================

Route-16's last passes still took the router's count down by 10% to 12% a
pass (4,567, 4,107, 3,603), so the count had not settled. Run passes-1
tried the cheapest way to go on: a stage that reads the routed database and
lets the router make ten more passes from the wires and markers that it
holds (``flow/route_passes.tcl``, ``make route-passes``). It ran on
route-16's ``5_2_route.odb`` at six threads, beside another run, and took
39 minutes.

The router first stopped on a pin that the existing wires had left without
an access point. The stage takes the wires off that pin's net and starts
again, as the ECO script does::

  [ERROR DRT-1231] Pin u_context.u_beams.g_word\[5\].valid_word\[1\]_reg/RESET_B does not have access point
  passes: wires taken off net22501 for u_context.u_beams.g_word\[5\].valid_word\[1\]_reg/RESET_B, which had no access point

The count on reading the database was well above the count that the flow's
route ended with, and ten passes did not bring it back:

============================  ==========
router's count                violations
============================  ==========
route-16, end of pass 9       3,603
passes-1, pass 0              5,824
passes-1, pass 4              5,257
passes-1, pass 9              4,581
============================  ==========

By region (``route_drc.rpt`` against the macro outlines), the markers over
``u_state4`` rose from 1,219 to 1,860 and over ``u_state5`` from 893 to
1,310, nearly all on met2 and met3, while channel A's fell from 1,178 to
1,071. Why reading the routed database adds about 2,200 violations over the
mirrored state row was not found.

A second detailed route on the routed database therefore costs more than it
gains, and the flow does not take it. More passes go into the flow's one
detailed route instead (run route-17). The stage's result was not judged by
the sign-off command.
