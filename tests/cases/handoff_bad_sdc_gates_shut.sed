# The partition's shift SDC at SS without the hold of the clock gates' test
# pins, as the hand-off wrote it up to release 1.4. With scan_en at 1 the
# timer passes no rising edge through the kit's ICG cells, so the registers
# behind the gates go untimed. The check must see those registers themselves,
# not only the hold slack that moves with them.
# input: cts_channel/cts_channel_shift_slow.sdc
# run: cts_channel shift slow
# expect: register clock pin\(s\) get no active clock edge
/^set_case_analysis 0 \[get_pins {[^ ]*\/SE}\]$/d
