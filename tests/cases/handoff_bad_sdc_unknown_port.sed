# The partition's func SDC at FF with the reset port under another name, as
# an SDC written for an older netlist would have it: the reader warns, and
# the reset's max delay and hold exception are lost.
# input: cts_channel/cts_channel_func_fast.sdc
# run: cts_channel func fast
# expect: read_sdc gave [0-9]+ warning\(s\) of objects not found
s/get_ports {rst_n}/get_ports {rst_n_async}/g
