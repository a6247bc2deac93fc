include = "signoff/pic_engine.limits.toml"
design = "designs/pic_engine.json"
patience = 3

[files]
synth = "build/pic_engine/1_synth.v"
odb = "build/pic_engine/6_final.odb"
gds = "build/pic_engine/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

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
