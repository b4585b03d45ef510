# Top pins
# Wide interfaces on the south edge in the order of the back-end strip, each
# under its column, and the narrow pins on the north edge

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
      lappend names $port
    }
  }
  return $names
}

# PHY slices under their partitions
foreach n {0 1 2 3} region {6-51 66-111 237-282 296-341} {
  set_io_pin_constraint -group -order -region bottom:$region \
    -pin_names [port_names [list phy${n}_clk phy${n}_rst_n phy${n}_cmd_* phy${n}_rd_*]]
}

# Decoder bus under the centre column
set_io_pin_constraint -group -order -region bottom:121-227 \
  -pin_names [port_names {dec_clk dec_valid dec_credit dec_tag* dec_data*}]

# FTL link under the east column
set_io_pin_constraint -group -order -region bottom:354-393 \
  -pin_names [port_names {ftl_req_valid ftl_req_ready ftl_req_data* ftl_rsp_valid ftl_rsp_ready ftl_rsp_data*}]

# Narrow pins, clk_core in the middle of the north edge
set_io_pin_constraint -region top:197.4-198.4 -pin_names clk_core
set_io_pin_constraint -group -order -region top:163-193 \
  -pin_names [port_names {rst_n rst_dec_n test_mode scan_en scan_clk scan_in*}]
set_io_pin_constraint -group -order -region top:201-231 \
  -pin_names [port_names {scan_out*}]
