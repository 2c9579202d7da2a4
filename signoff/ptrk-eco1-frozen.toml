[frozen]
start = "build/flow/results/sky130hd/ptrk/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 is a change on the routed base database, and the macros, pins and clock tree stay as they are"

[[goal]]
figure = "cells_moved"   # existing cells moved by the change, at most 200 per ECO
max = 200
