# no rows within the halo, so that the SRAM pins and the channels between macros stay open for routing
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
