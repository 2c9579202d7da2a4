[frozen]
start = "build/flow/results/sky130hd/ptrk/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_cdc_status.late_pending_reg", "u_cdc_status.u_source.hold[80]_reg", "u_cdc_status.context_late_reg"]
reason = "ECO 2 is a change on the database of ECO 1, and the macros, pins and clock tree stay as they were in the base. Its three new flops join existing clock leaves, so they are new sinks of the tree."

[[goal]]
figure = "cells_moved"   # existing cells moved by both changes together, against the limit of 200 for one ECO
max = 200
