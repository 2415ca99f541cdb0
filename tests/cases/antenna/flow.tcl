set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set case $::env(CASE_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $case/antenna_case.v
link_design antenna_case
read_sdc $case/antenna_case.sdc

initialize_floorplan -site CoreSite -die_area {0 0 440 440} -core_area {20 20 420 420}
source $platform/make_tracks.tcl
source $case/placement.tcl
detailed_placement
check_placement
source $platform/pdn.tcl
pdngen

# Metal2 and Metal3 unless told otherwise, so that every long run stays low
set layers Metal2-Metal3
if {[info exists ::env(CASE_LAYERS)]} { set layers $::env(CASE_LAYERS) }
set_routing_layers -signal $layers
global_route
detailed_route -output_drc $case/route_drc.rpt -verbose 1
# the blockages that kept the inputs' runs off a layer go, so that a reroute may use it
foreach blockage $detours { odb::dbObstruction_destroy $blockage }
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement

check_antennas -report_file $case/antenna.rpt
write_db $case/antenna_case.odb
write_def $case/antenna_case.def
write_verilog $case/antenna_case_out.v
write_sdc $case/antenna_case_out.sdc
