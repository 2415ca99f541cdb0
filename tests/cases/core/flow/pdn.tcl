source $::env(PLATFORM_DIR)/pdn.tcl

# sram supplies
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# The SRAM supply pins run upright on Metal4 and the core grid has nothing between Metal1 and TopMetal1 over a macro.
# Metal5 stripes cross every pin (periphery VDD! below 39 um, VDDARRAY! above 45 um) and meet the TopMetal1 stripes.
define_pdn_grid -name sram -macro -cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]] -voltage_domains {CORE} -halo {1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
