TOP := pic_engine

RTL_FILES := $(RTL_DIR)/pic_pkg.sv \
             $(sort $(wildcard $(RTL_DIR)/engine_*.sv)) \
             $(RTL_DIR)/pic_sram_2p_256x16.sv \
             $(RTL_DIR)/pic_clock_gate.sv \
             $(RTL_DIR)/pic_sync.sv \
             $(RTL_DIR)/pic_reset_sync.sv \
             $(RTL_DIR)/pic_engine.sv

MACROS := RM_IHPSG13_2P_256x16_c2_bm_bist
HARD_BLOCKS :=

SDC_FUNC := constraints/pic_engine.func.sdc
SDC_SHIFT := constraints/pic_engine.shift.sdc
