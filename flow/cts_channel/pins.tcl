# Partition pins
# The east side faces the top's centre column in the unmirrored copies.

set_io_pin_constraint -pin_names [get_ports phy_*] -region bottom:4-45

set_io_pin_constraint -pin_names [get_ports unit_*] -region right:5-70
set_io_pin_constraint -pin_names [get_ports req_*] -region right:74-109
set_io_pin_constraint -pin_names [get_ports {event_* slot_* cfg_*}] -region right:110-131

set_io_pin_constraint -pin_names [get_ports clk_core] -region top:24.1-25.1
set_io_pin_constraint -pin_names [get_ports scan_in*] -region top:6-20
set_io_pin_constraint -pin_names [get_ports {scan_out* rst_n test_mode scan_en}] -region top:31-45
