read_db $::env(FLAT_ODB)

# cut resistance as the technology LEF states it, in place of the flow's set_layer_rc values
foreach {layer ohms} $::env(CUT_OHMS) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

define_process_corner -ext_model_index 0 X
set start [clock milliseconds]
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "EXTRACT_MS [expr {[clock milliseconds] - $start}]"
write_spef $::env(RAW_SPEF)
