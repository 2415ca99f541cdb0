export DESIGN_NAME = cpu_core_small

CORE_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# one SRAM at the top and one at the bottom of the core, logic between them
export DIE_AREA = 0 0 769.92 774.9
export CORE_AREA = 20.16 18.9 749.76 756.0
export MACRO_PLACEMENT_TCL = $(CORE_FLOW)/macros_small.tcl

# no ports above or below a macro
export PLACE_PINS_ARGS = -exclude top:150-620 -exclude bottom:150-620
