include = "signoff/pic_engine.limits.toml"
design = "designs/pic_engine.json"
patience = 3

[files]
synth = "build/pic_engine/1_synth.v"
odb = "build/pic_engine_eco/6_final.odb"
gds = "build/pic_engine_eco/6_final.gds"

# The start is the routed engine that make rebuilds from the frozen sources. The ECO changes no function,
# so equivalence is still proved against the frozen synthesis.
[frozen]
start = "build/pic_engine/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline"]

# Kit update: Metal1 to Metal5 wire capacitance 1.08 times the kit's, in extraction and in the LEF RC.
# Own rules are read as they are, so each corner's copy carries its 1.12 or 0.88 as well.
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/kit_update/rcx_patterns_slow.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/kit_update/rcx_patterns_typ.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/kit_update/rcx_patterns_fast.rules"

[platform]
lef = ["build/kit_update/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# the engine is tested where it stands, in the top's testbench, which builds the top's own SRAMs too
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pic_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pic_engine.shift.sdc"]

# engine budgets follow from the top's corridor: 0.72 ns of repeated wire and the hub register's 0.45 ns
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.1, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
input_ns = [0.1, 1.17]
output_ns = [0.0, 1.17]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by the engine's own synchroniser"

[[allow]]
what = "unread_input"
names = ["cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]",
         "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "bits 59:50 of a command beat carry no field in any operation; the widest field, Y(q_s) of FINGER1, ends at bit 49 and the operation takes bits 63:60"

[[allow]]
what = "unread_input"
names = ["engine_id"]
reason = "the top computes every engine-dependent value (n_e, psi, q_s) and sends it in the command beats, so the engine reads no bit of its tied engine number"

[[allow]]
what = "constant_output"
names = ["prt_data[48]", "prt_data[49]", "prt_data[50]", "prt_data[51]", "prt_data[52]", "prt_data[53]",
         "prt_data[54]", "prt_data[55]", "prt_data[56]", "prt_data[57]", "prt_data[58]"]
reason = "bits 58:48 of the partial-sum word are reserved and read as zero; the kind takes bits 63:62, the local index 61:59 and Z 47:0, and an energy word only bits 22:0"
