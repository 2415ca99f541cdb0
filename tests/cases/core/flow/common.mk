export PLATFORM = ihp-sg13g2
export DESIGN_NICKNAME = core

CORE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CORE_ROOT := $(abspath $(CORE_FLOW)/../../../..)
CORE_RTL := $(CORE_ROOT)/tests/cases/core/rtl
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export VERILOG_FILES = $(addprefix $(CORE_ROOT)/,$(shell grep -v '^\s*\(#\|$$\)' $(CORE_RTL)/files.txt))
export SDC_FILE = $(CORE_FLOW)/func.sdc
export CORE_SDC = $(CORE_FLOW)/func.sdc

# macros
export ADDITIONAL_LEFS = $(foreach macro,$(CORE_MACROS),$(SRAM)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(CORE_MACROS),$(SRAM)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(CORE_MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(CORE_MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(CORE_MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(CORE_FLOW)/rc.tcl
export PLATFORM_TCL = $(CORE_FLOW)/clear_arcs.tcl

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export MAKE_TRACKS = $(CORE_FLOW)/tracks.tcl
export PDN_TCL = $(CORE_FLOW)/pdn.tcl
export TAPCELL_TCL = $(CORE_FLOW)/rows.tcl
export POST_FLOORPLAN_TCL = $(CORE_FLOW)/dont_touch.tcl
export MACRO_PLACE_HALO = 20 20

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CORE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(CORE_FLOW)/post_cts.tcl

# repair
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.9
export SLEW_MARGIN = 20
export CAP_MARGIN = 40
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(CORE_FLOW)/fastroute.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
