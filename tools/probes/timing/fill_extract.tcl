read_db $::env(FLAT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CUT_OHMS) { [$tech findLayer $layer] setResistance $ohms }

if {$::env(CASE) ne "as_routed"} {
    foreach fill [$block getFills] { odb::dbFill_destroy $fill }
}

lassign $::env(RECT) x0 y0 x1 y1
set layer [$tech findLayer $::env(LAYER)]
switch $::env(CASE) {
    fill {
        odb::dbFill_create $block 0 0 $layer $x0 $y0 $x1 $y1
    }
    ground {
        set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
        odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
    }
}
puts "FILLS [llength [$block getFills]]"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
