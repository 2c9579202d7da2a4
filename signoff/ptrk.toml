include = ["signoff/ptrk.limits.toml", "signoff/ptrk-$variant.toml", "signoff/ptrk-power.toml"]
name = "ptrk-$variant"

[vars]
variant = "base"

# the run-time copies of the LEFs, whose input pins carry a gate area
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "AHB-Lite accesses are words, so address bits 1:0 are ignored, and a transfer is taken when htrans[1] is high, so BUSY counts as IDLE (PTRK interface, AHB-Lite)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.acknowledge_reg", "u_cdc_config.u_source.request_reg", "u_cdc_status.acknowledge_reg", "u_cdc_status.u_source.request_reg"]
reason = "request and acknowledge of the configuration and status handshakes between clk_fabric and clk_core (PTRK specification, Configuration and status)"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.u_source.hold[*]_reg"]
to = ["u_cdc_config.config_data[*]_reg", "u_cdc_config.config_index[*]_reg"]
reason = "register index and value held stable from request to acknowledge, taken by the core when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.u_source.hold[*]_reg"]
to = ["u_cdc_status.status[*]_reg"]
reason = "status counters held stable from request to acknowledge, taken by the fabric when its synchronized request rises"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg"]
reason = "asynchronous assertion, release through the core's two-stage reset synchronizer (PTRK specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset.stage1_reg", "u_fabric_reset.stage2_reg"]
reason = "asynchronous assertion, release through the fabric's two-stage reset synchronizer (PTRK specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["u_cdc_status.in_reset_reg"]
reason = "the core's reset state, synchronized on the fabric side before it gates core-side accesses (PTRK specification, Configuration and status)"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "scan_mode selects each reset synchronizer's bypass in shift mode, so the reset ports reach every flop of their domain directly; the tester holds both resets inactive while the chains shift (PTRK specification, Clocks and resets)"

[[timing.macro_pin]]
name = ["u_state*.u_sram/addr0*", "u_state*.u_sram/addr1*", "u_state*.u_sram/wmask0*", "u_buf*.u_sram/addr0*", "u_buf*.u_sram/addr1*", "u_buf*.u_sram/wmask0*"]
reason = "the kit characterizes the macros' address and mask inputs only up to 0.04 ns of slew, which no cell meets, so the SDC's maximum transition of 1.5 ns holds these pins"

[[retimed]]
registers = ["u_farrow.sixth_low[8]"]
reason = "synthesis merges it into another register that always holds the same value, so it keeps no partner of its own in the netlist"
