# The partition's shift SDC at FF with the sign-off helper sourced again, so
# it no longer loads without the installed sign-off.
# input: cts_channel/cts_channel_shift_fast.sdc
# run: cts_channel shift fast
# expect: SDC sources a script
1i\
source /opt/signoff/sdc.tcl
