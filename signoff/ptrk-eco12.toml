include = "signoff/ptrk-eco12-frozen.toml"
# the patched copy that make eco-rtl VARIANT=eco12 writes, and its synthesis (make eco-synth)
design = "build/eco/eco12/design.json"

[files]
synth = "build/eco/eco12/synth/ptrk.v"
odb = "build/eco/eco12/6_final.odb"
gds = "build/eco/eco12/6_final.gds"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.u_source.hold[80]_reg"]
to = ["u_cdc_status.context_late_reg"]
reason = "context-late bit held stable from request to acknowledge, taken into the sticky flag when the fabric's synchronized request rises (PTRK specification, Context-late flag)"
