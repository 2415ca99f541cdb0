# flat copy of the routed block, as the judge reads it
read_db $::env(SOURCE_ODB)
if {[[ord::get_db] hasHierarchy]} {
    write_def $::env(OUT_DIR)/flat.def
    # the old block's access points would dangle and crash the router's checker
    foreach point [[ord::get_db_block] getAccessPoints] { odb::dbAccessPoint_destroy $point }
    odb::dbChip_destroy [[ord::get_db] getChip]
    [ord::get_db] setHierarchy 0
    read_def $::env(OUT_DIR)/flat.def
}

set block [ord::get_db_block]
set named [concat [$block getInsts] [$block getNets]]
if {[lsearch -regexp [lmap one $named { $one getName }] {[^\\]/}] >= 0} {
    foreach one $named {
        if {[regsub -all {\\/} [$one getName] / plain]} { $one rename $plain }
    }
}

foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { puts "CUT [$layer getName] [$layer getResistance]" }
}
write_db $::env(OUT_DIR)/flat.odb
