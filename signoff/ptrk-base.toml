design = "design.json"

[files]
synth = "build/flow/synth/ptrk.v"
odb = "build/flow/results/sky130hd/ptrk/base/6_final.odb"
gds = "build/flow/results/sky130hd/ptrk/base/6_final.gds"
