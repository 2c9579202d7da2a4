# The macros' inputs carry the gate area of the run-time LEF copies, so the
# repair also covers nets into the macros. One pass: in run route-2 five
# passes found 1,575 and then 1,489 violations and were still rerouting the
# changed nets through the congested channels after 50 minutes. What one
# pass leaves is reported by sign-off's antenna check.
repair_antennas -iterations 1 -ratio_margin 30
check_placement
