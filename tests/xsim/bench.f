// Bench of cts_group with the X check bound in, paths from the project root
model/cts_model.sv
tb/cts_ftl_driver.sv
tb/cts_phy_model.sv
tb/cts_clock_checker.sv
tb/cts_decoder_model.sv
tb/cts_scoreboard.sv
tb/cts_tb.sv
tb/cts_xcheck.sv
tests/xsim/xcheck_bind.sv
