# Insertion delay and skew of every clock at each corner

set report_file [file join $::env(REPORTS_DIR) clock_tree.rpt]
set channel [open $report_file w]
foreach corner {slow fast} {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    with_output_to_variable latency { report_clock_latency -clock $clock -corner $corner -digits 1 }
    with_output_to_variable skew { report_clock_skew -clock $clock -corner $corner -digits 1 }
    puts $channel "== $name at $corner"
    puts $channel $latency
    puts $channel $skew
  }
}
close $channel
puts "clock tree report: $report_file"
