# every port on the bottom edge, far from the macro pins
set_io_pin_constraint -region bottom:* -pin_names [concat [all_inputs] [all_outputs]]
