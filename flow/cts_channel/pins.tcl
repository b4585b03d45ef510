# Partition pins
# The east side faces the top's centre column in the unmirrored copies.

set_io_pin_constraint -pin_names [get_ports phy_*] -region bottom:6-66

set_io_pin_constraint -pin_names [get_ports unit_*] -region right:6-80
set_io_pin_constraint -pin_names [get_ports req_*] -region right:84-124
set_io_pin_constraint -pin_names [get_ports {event_* slot_* cfg_*}] -region right:126-150

set_io_pin_constraint -pin_names [get_ports clk_core] -region top:35.5-36.5
set_io_pin_constraint -pin_names [get_ports scan_in*] -region top:10-30
set_io_pin_constraint -pin_names [get_ports {scan_out* rst_n test_mode scan_en}] -region top:42-62
