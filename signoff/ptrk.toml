include = ["signoff/ptrk.limits.toml", "signoff/ptrk-$variant.toml", "signoff/ptrk-power.toml"]
name = "ptrk-$variant"
design = "design.json"

[vars]
variant = "base"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/ptrk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptrk_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and scan_mode low"
