# The macros' inputs carry the gate area of the run-time LEF copies, so the
# repair also covers nets into the macros.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
