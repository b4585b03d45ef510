// Scan shift of a placed netlist: a known pattern goes in at every scan_in and
// must come out at scan_out after exactly the chain's length, inverted where
// the chain holds an odd number of scan flops. The chain lengths and
// inversions come from the chain report (chains.svh).
module scan_shift_tb;
  `include "chains.svh"

  localparam real HALF_PERIOD = 5.0;

  reg clock = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

`ifdef SCAN_TOP
  cts_group dut (
    .clk_core (1'b0),
    .scan_clk (clock),
    .rst_n    (1'b0),
    .rst_dec_n(1'b0),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  cts_channel dut (
    .clk_core (clock),
    .rst_n    (1'b0),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Pattern bit of a chain at a cycle
  function automatic bit pattern(input int chain, input int cycle);
    int unsigned mixed;
    mixed = (cycle + 1) * 32'd2654435761 + chain * 32'd40503;
    return mixed[13] ^ mixed[21] ^ (cycle % 3 == chain % 3);
  endfunction

  int longest;
  int checked [8];
  int errors [8];
  int total_errors;

  initial begin
    longest = 0;
    for (int chain = 0; chain < 8; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end

    // Cycle n: scan_in is set while the clock is low, the edge shifts, and
    // scan_out then shows the bit that went in at cycle n - length + 1.
    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      for (int chain = 0; chain < 8; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #HALF_PERIOD clock = 1'b1;
      #HALF_PERIOD clock = 1'b0;
      #1;
      for (int chain = 0; chain < 8; chain++) begin
        int source;
        bit expected;
        source = cycle - CHAIN_LENGTH[chain] + 1;
        if (source >= 0 && source < CHAIN_LENGTH[chain]) begin
          expected = pattern(chain, source) ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
    end

    total_errors = 0;
    for (int chain = 0; chain < 8; chain++) begin
      $display("chain %0d: length %0d, %0s, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
        CHAIN_INVERTED[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors != 0 || checked[0] == 0) begin
      $error("scan shift: FAIL (%0d wrong bits)", total_errors);
      $fatal(1);
    end
    $display("scan shift: PASS");
    $finish;
  end
endmodule
