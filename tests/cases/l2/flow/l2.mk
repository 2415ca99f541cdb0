export PLATFORM = ihp-sg13g2
export DESIGN_NICKNAME = l2
export DESIGN_NAME = l2_slice

L2_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
L2_ROOT := $(abspath $(L2_FLOW)/../../../..)
CORE_FLOW := $(L2_ROOT)/tests/cases/core/flow
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
L2_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export VERILOG_FILES = $(addprefix $(L2_ROOT)/,$(shell grep -v '^\s*\(#\|$$\)' $(L2_ROOT)/tests/cases/l2/rtl/files.txt))
export SDC_FILE = $(L2_FLOW)/func.sdc
# read again by the core's post_cts.tcl once the tree is built
export CORE_SDC = $(L2_FLOW)/func.sdc

# macros
export ADDITIONAL_LEFS = $(foreach macro,$(L2_MACROS),$(SRAM)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(L2_MACROS),$(SRAM)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(L2_MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(L2_MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(L2_MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(L2_FLOW)/rc.tcl
export PLATFORM_TCL = $(CORE_FLOW)/clear_arcs.tcl

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
# Two rows of macros face one logic band, as in the core: the upper row upright and the lower one mirrored. The
# macros block Metal1 to Metal4, so a floorplan with several bands sent every wire between them through one
# channel and overflowed in global routing. Here the long wires run along the band, where Metal3 and Metal5
# have room, and Metal5 crosses the macros too.
export DIE_AREA = 0 0 4473.6 661.5
export CORE_AREA = 20.16 18.9 4453.44 642.6
export MAKE_TRACKS = $(CORE_FLOW)/tracks.tcl
export PDN_TCL = $(CORE_FLOW)/pdn.tcl
export TAPCELL_TCL = $(CORE_FLOW)/rows.tcl
export POST_FLOORPLAN_TCL = $(CORE_FLOW)/dont_touch.tcl
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(L2_FLOW)/macros.tcl

# placement
# The SRAM inputs need about 3,000 hold buffers beside their pins, which the platform's density of 0.65 left no
# room for in legalization (DPL-0036).
export PLACE_DENSITY = 0.55

# ports only beside the band, the request port on the left edge and the memory port on the right; 315 request
# pins need every Metal3 track there
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:* -exclude left:0-230 -exclude left:431-662 \
  -exclude right:0-230 -exclude right:431-662 -min_distance 1 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL = $(L2_FLOW)/io.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(L2_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(L2_FLOW)/post_cts.tcl

# repair
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.8
export SLEW_MARGIN = 20
export CAP_MARGIN = 40
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(L2_FLOW)/fastroute.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
