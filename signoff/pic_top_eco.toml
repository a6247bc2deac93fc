include = "signoff/pic_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pic_top/1_synth.v"
odb = "build/pic_top_eco/6_final.odb"
gds = "build/pic_top_eco/6_final.gds"

# The start is the routed top that make rebuilds from the frozen sources. The ECO changes no function,
# so equivalence is still proved against the frozen synthesis.
[frozen]
start = "build/pic_top/6_final.odb"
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
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "pic_engine"
lef = "build/pic_engine_eco/pic_engine.lef"
gds = "build/pic_engine_eco/6_final.gds"
lib = { slow = "build/pic_engine_eco/pic_engine_slow.lib", typical = "build/pic_engine_eco/pic_engine_typ.lib", fast = "build/pic_engine_eco/pic_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pic_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pic_top.shift.sdc"]

# the return directions of the front-end and decoder ports, budgeted like their data
[[timing.port]]
name = "fe_*"
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# scan shift keeps the functional budgets on the functional ports, since the same wires carry them
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "rake_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "rake_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis, and the top's chains run through the engines' own"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave starts an access from PSEL in its setup phase and answers with a registered PREADY, which is never earlier than the access phase"

# APB and core handshake
[[crossing]]
scheme = "synchroniser"
from = ["cross_req", "cross_ack"]
reason = "request and acknowledge of the handshake between the APB and core domains, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["cross_address", "cross_write", "cross_write_data", "cross_low_word"]
reason = "held by the APB side from the request until the acknowledge, and taken by the core through a clock gate that the synchronised request opens"

[[crossing]]
scheme = "qualified"
from = ["cross_read_data", "cross_error"]
reason = "held by the core from the acknowledge until the request falls, and taken by the APB side once the synchronised acknowledge is seen"

# each engine releases its reset through its own synchroniser, which the engine's sign-off checks
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_engine*.rst_n"]
reason = "the engines are hardened blocks whose reset input feeds their own reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released by a synchroniser in its own domain"
