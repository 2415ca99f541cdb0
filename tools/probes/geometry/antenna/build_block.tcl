# hand-placed block: long nets from ports and from drivers into sg13g2_inv_1 gates
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(OUT)
set lengths {50 100 150 200 250 300 350 400}
set offsets {10.08 20.16 40.32 60.48 80.22 100.38}

# netlist
set ports {}
set cells {}
set wires {}
foreach length $lengths {
    set k [lsearch $lengths $length]
    lappend ports "input pin_$k" "output pout_$k" "input din_$k" "output dout_$k"
    lappend wires "    wire link_$k;"
    lappend cells "    sg13g2_inv_1 port_gate_$k (.A(pin_$k), .Y(pout_$k));"
    lappend cells "    sg13g2_inv_1 driver_$k (.A(din_$k), .Y(link_$k));"
    lappend cells "    sg13g2_inv_1 receiver_$k (.A(link_$k), .Y(dout_$k));"
}
foreach offset $offsets {
    set k [lsearch $offsets $offset]
    lappend ports "input uin_$k" "output uout_$k"
    lappend wires "    wire rise_$k;"
    lappend cells "    sg13g2_inv_1 low_$k (.A(uin_$k), .Y(rise_$k));"
    lappend cells "    sg13g2_inv_1 high_$k (.A(rise_$k), .Y(uout_$k));"
}
lappend ports "input lin" "output lout"
lappend wires "    wire late;"
lappend cells "    sg13g2_inv_1 late_low (.A(lin), .Y(late));"
lappend cells "    sg13g2_inv_1 late_high (.A(late), .Y(lout));"
set file [open $out/antenna_probe.v w]
puts $file "module antenna_probe (\n    [join $ports ",\n    "]\n);\n[join $wires \n]\n[join $cells \n]\nendmodule"
close $file

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $out/antenna_probe.v
link_design antenna_probe

initialize_floorplan -die_area {0 0 520 520} -core_area {20 20 500 500} -site CoreSite
source $platform/make_tracks.tcl

# ports on the left and right edges, one row apart
set block [ord::get_db_block]
foreach length $lengths {
    set k [lsearch $lengths $length]
    set y [expr {40.32 + 15.36 * $k}]
    place_pin -pin_name pin_$k -layer Metal3 -location [list 0.1 $y] -pin_size {0.2 0.2}
    place_pin -pin_name din_$k -layer Metal3 -location [list 0.1 [expr {$y + 7.68}]] -pin_size {0.2 0.2}
    place_pin -pin_name pout_$k -layer Metal3 -location [list 519.9 $y] -pin_size {0.2 0.2}
    place_pin -pin_name dout_$k -layer Metal3 -location [list 519.9 [expr {$y + 7.68}]] -pin_size {0.2 0.2}
}

# gates at a set distance from their sources
foreach length $lengths {
    set k [lsearch $lengths $length]
    set y [expr {round((40.32 + 15.36 * $k) * 1000)}]
    set x [expr {round((20.16 + $length) * 1000)}]
    foreach {name xpos ypos} [list port_gate_$k $x $y driver_$k 30240 [expr {$y + 7680}] receiver_$k $x [expr {$y + 7680}]] {
        set inst [$block findInst $name]
        $inst setLocation $xpos $ypos
        $inst setPlacementStatus PLACED
    }
}
# upright pairs, 300 um apart with a sideways offset, so that a higher layer may join the driver late
foreach offset $offsets {
    set k [lsearch $offsets $offset]
    set x [expr {round((40.32 + 60.48 * $k) * 1000)}]
    place_pin -pin_name uin_$k -layer Metal2 -location [list [expr {$x / 1000.0}] 0.1] -pin_size {0.2 0.2}
    place_pin -pin_name uout_$k -layer Metal2 -location [list [expr {$x / 1000.0 + $offset}] 519.9] -pin_size {0.2 0.2}
    foreach {name xpos ypos} [list low_$k $x 200000 high_$k [expr {$x + round($offset * 1000)}] 480000] {
        set inst [$block findInst $name]
        $inst setLocation $xpos $ypos
        $inst setPlacementStatus PLACED
    }
}
# the net late gets a hand-drawn route later, with its driver joined only on Metal3
place_pin -pin_name lin -layer Metal2 -location {440.16 0.1} -pin_size {0.2 0.2}
place_pin -pin_name lout -layer Metal2 -location {499.8 519.9} -pin_size {0.2 0.2}
foreach {name xpos ypos} {late_low 460320 200340 late_high 480000 480060} {
    set inst [$block findInst $name]
    $inst setLocation $xpos $ypos
    $inst setPlacementStatus FIRM
}
detailed_placement
check_placement

source $platform/pdn.tcl
pdngen

source $platform/fastroute.tcl
global_route
detailed_route -output_drc $out/route_drc.rpt -verbose 0
filler_placement {sg13g2_fill_1 sg13g2_fill_2}

write_db $out/antenna_probe.odb
write_def $out/antenna_probe.def
