include = "signoff/pic_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pic_top/1_synth.v"
odb = "build/pic_top/6_final.odb"
gds = "build/pic_top/6_final.gds"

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
lef = "build/pic_engine/pic_engine.lef"
gds = "build/pic_engine/6_final.gds"
lib = { slow = "build/pic_engine/pic_engine_slow.lib", typical = "build/pic_engine/pic_engine_typ.lib", fast = "build/pic_engine/pic_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pic_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pic_top.shift.sdc"]

[[timing.port]]
name = "rake_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released by a synchroniser in its own domain"
