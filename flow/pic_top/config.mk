TOP := pic_top

RTL_FILES := $(RTL_DIR)/pic_pkg.sv \
             $(RTL_DIR)/pic_tanh_pkg.sv \
             $(sort $(wildcard $(RTL_DIR)/top_*.sv)) \
             $(sort $(wildcard $(RTL_DIR)/pic_sram_1p_*.sv)) \
             $(RTL_DIR)/pic_clock_gate.sv \
             $(RTL_DIR)/pic_sync.sv \
             $(RTL_DIR)/pic_reset_sync.sv \
             $(RTL_DIR)/pic_top.sv

MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
HARD_BLOCKS := pic_engine

SDC_FUNC := constraints/pic_top.func.sdc
SDC_SHIFT := constraints/pic_top.shift.sdc

ROUTE_THREADS := 8

# timing repair after routing on extracted parasitics, then hold once more
ROUTED_STAGE := 6_hold
