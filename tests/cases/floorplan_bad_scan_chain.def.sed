# expect: chain 2 breaks after
/^NETS/,/^END NETS/s/ ( PIN scan_out\[2\] )//
