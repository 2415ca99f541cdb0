set_io_pin_constraint -pin_names [concat [get_ports req_*] [get_ports resp_*]] -region left:*
set_io_pin_constraint -pin_names [get_ports mem_*] -region right:*
