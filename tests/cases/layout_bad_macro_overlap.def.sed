# expect: overlaps
/u_queue_even\.u_macro fakeram7_128x64/h
/u_queue_odd\.u_macro fakeram7_128x64/{
  G
  s/FIXED ( [0-9]* [0-9]* )\(.*\)\n.*\(FIXED ( [0-9]* [0-9]* )\).*/\2\1/
}
