include = "signoff/ptrk-eco1-frozen.toml"
# the patched copy that make eco-rtl VARIANT=eco1 writes, and its synthesis (make eco-synth)
design = "build/eco/eco1/design.json"

[files]
synth = "build/eco/eco1/synth/ptrk.v"
odb = "build/eco/eco1/6_final.odb"
gds = "build/eco/eco1/6_final.gds"
