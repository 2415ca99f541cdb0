export DESIGN_NAME = cpu_core_small

CORE_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# two SRAMs along the top and two along the bottom core edge, logic in the band between
export DIE_AREA = 0 0 1180.8 483.84
export CORE_AREA = 20.16 18.9 1160.64 464.94
export MACRO_PLACEMENT_TCL = $(CORE_FLOW)/macros_small.tcl
export POST_MACRO_PLACE_TCL = $(CORE_FLOW)/macros_small.tcl

# Ports only where the band meets the left and right edges. They are kept 3 um apart, which spreads them over both
# edges: on one edge alone, the hold delay cells of the bus ports crowded beside them and global routing overflowed.
export PLACE_PINS_ARGS = -min_distance 3 -exclude top:* -exclude bottom:* -exclude left:0-116 -exclude left:324-484 \
  -exclude right:0-160 -exclude right:368-484
