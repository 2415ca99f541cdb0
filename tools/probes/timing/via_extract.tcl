foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CUT_OHMS) { [$tech findLayer $layer] setResistance $ohms }
foreach name $::env(UNSTATED_VIAS) { [$tech findVia $name] setResistance 0 }

foreach name {Via2_YX Via2_DC1B} { puts "TECHVIA $name [[$tech findVia $name] getResistance]" }

# the generated pair must be drawn exactly as the kit's Via2_DC1B
proc boxes {via} { lsort [lmap box [$via getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }] }
puts "SAME_SHAPES [expr {[boxes [[ord::get_db_block] findVia trefoil_via2_2x1]] eq [boxes [$tech findVia Via2_DC1B]]}]"
set net [[ord::get_db_block] findNet $::env(NET)]
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
while {[set kind [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$kind in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$kind == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set cuts 0
        foreach box [$via getBoxes] { incr cuts [expr {[[$box getTechLayer] getType] eq "CUT"}] }
        puts "WIREVIA [expr {$kind == $odb::dbWireDecoder_VIA ? "block" : "tech"}] [$via getName] cuts $cuts"
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_OPTIONS)
write_spef -nets $::env(NET) $::env(SPEF_OUT)
