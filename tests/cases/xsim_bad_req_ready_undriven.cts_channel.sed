# The partition's req_ready output is cut from its driver, which drives a new
# net instead, so the port is left undriven (Z).
# expect: xcheck: dut.u_channel0.req_ready is z
s/\.Y(req_ready)/.Y(xsim_cut_req_ready)/
