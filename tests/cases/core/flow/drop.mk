# the full block after the netlist drop: the same floorplan, with the base counters
include $(dir $(lastword $(MAKEFILE_LIST)))full.mk

export VERILOG_DEFINES = -DCORE_COUNTERS
