export DESIGN_NAME = cpu_core_full

CORE_MACROS = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# ten SRAMs in two rows along the top and bottom core edges, logic in the band between
export DIE_AREA = 0 0 2491.68 680.4
export CORE_AREA = 20.16 18.9 2471.52 661.5
export MACRO_PLACEMENT_TCL = $(CORE_FLOW)/macros_full.tcl

# ports only where the band meets the left and right edges
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:* -exclude left:0-165 -exclude left:298-681 \
  -exclude right:0-382 -exclude right:515-681
