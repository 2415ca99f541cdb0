export DESIGN_NAME = sram_probe
export DESIGN_NICKNAME = sram_probe
export PLATFORM = ihp-sg13g2

export PROBE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist

export VERILOG_FILES = $(PROBE_DIR)sram_probe.v
export SDC_FILE = $(PROBE_DIR)constraint.sdc

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

export DIE_AREA = 0 0 600 520
export CORE_AREA = 20 20 580 500
export MACRO_PLACEMENT_TCL = $(PROBE_DIR)macro.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(PROBE_DIR)pdn.tcl
export IO_CONSTRAINTS = $(PROBE_DIR)io.tcl
export DONT_BUFFER_PORTS = 1

export PLACE_DENSITY = 0.35
export TNS_END_PERCENT = 100
