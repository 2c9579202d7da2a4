[frozen]
start = "build/flow/results/sky130hd/ptrk/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_cdc_status.late_pending_reg", "u_cdc_status.u_source.hold[80]_reg", "u_cdc_status.context_late_reg",
          "_093206_", "_093214_", "_093222_", "_093224_", "_093226_", "_093227_", "_093231_", "_093233_", "scan_in_buffer_7"]
reason = "ECO 2 is a change on the database of ECO 1, and the macros, pins and clock tree stay as they were in the base. Its three new flops join existing clock leaves, so they are new sinks of the tree. The nine gates named after them were moved aside in channel C to make room for two of those flops"

[[goal]]
figure = "cells_moved"   # existing cells moved by both changes together, against the limit of 200 for one ECO
max = 200
