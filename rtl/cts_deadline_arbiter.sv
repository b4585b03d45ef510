// Earliest-deadline pick over the line windows and page heads of every die.
// Stage 1 finds each die's best of five, stage 2 the best of each group of
// four dies, stage 3 the channel's winner, and stage 4 registers the grant.
// Every comparison is the signed 24-bit difference of two deadlines, with
// ties resolved by the candidate's place in the service order, so the
// partition needs no time counter of its own.
module cts_deadline_arbiter #(
  parameter DIES = 16
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire [DIES*4-1:0]    window_valid,
  input  wire [DIES*4*24-1:0] window_deadline,
  input  wire [DIES-1:0]      page_valid,
  input  wire [DIES*24-1:0]   page_deadline,
  input  wire                 allow_line,
  input  wire                 allow_page,
  output wire                 grant_valid,
  output wire [3:0]           grant_die,
  output wire [2:0]           grant_entry
);

  // Grants are at least 8 cycles apart. The tracker compacts the window or
  // advances the head in the cycle after grant_valid, a refill from its SRAM
  // ring is visible three cycles after grant_valid, and allow_line or
  // allow_page falls at most three cycles after it. The next grant was
  // sampled at stage 1 four cycles after the previous grant, so it never sees
  // state from before that grant was applied.
  localparam [2:0] GRANT_HOLD = 3'd7;

  integer i;
  integer j;
  integer k;

  reg [2:0] grant_hold;

  // Candidate j beats an earlier-listed candidate i only with a strictly
  // earlier key. The key's low bit is 1 for a page, so on equal deadlines a
  // line beats a page.
  function automatic earlier(input [24:0] key_j, input [24:0] key_i);
    earlier = $signed(key_j - key_i) < 25'sd0;
  endfunction

  // With deadlines more than half the time range apart the order is no longer
  // transitive and no candidate may beat all others. The first valid
  // candidate is then taken, so the arbiter never stalls.
  function automatic [4:0] pick_five(input [4:0] valid, input [24:0] key0, input [24:0] key1,
                                     input [24:0] key2, input [24:0] key3, input [24:0] key4);
    reg [24:0] keys [0:4];
    reg [4:0]  winner;
    reg [4:0]  first;
    integer    a;
    integer    b;
    begin
      keys[0] = key0;
      keys[1] = key1;
      keys[2] = key2;
      keys[3] = key3;
      keys[4] = key4;
      winner  = valid;
      for (a = 0; a < 5; a = a + 1) begin
        for (b = 0; b < 5; b = b + 1) begin
          if (b < a && valid[b] && !earlier(keys[a], keys[b])) begin
            winner[a] = 1'b0;
          end
          if (b > a && valid[b] && earlier(keys[b], keys[a])) begin
            winner[a] = 1'b0;
          end
        end
      end
      first = valid & ~(valid - 5'd1);
      pick_five = (winner != 5'd0) ? winner : first;
    end
  endfunction

  // stage 1: best of four lines and the page head per die
  // The page is listed after the lines, which already settles a tie between
  // them, so its page bit is left out of this compare and the compare is one
  // bit shorter.
  reg [15:0]    die_valid_q;
  reg [24:0]    die_key_q [0:15];
  reg [2:0]     die_entry_q [0:15];
  reg [15:0]    die_valid_d;
  reg [24:0]    die_key_d [0:15];
  reg [2:0]     die_entry_d [0:15];
  reg [4:0]     die_offer;
  reg [4:0]     die_pick;

  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      die_offer = 5'd0;
      die_pick  = 5'd0;
      die_key_d[i]   = 25'd0;
      die_entry_d[i] = 3'd0;
      if (i < DIES) begin
        die_offer = {page_valid[i] & allow_page, window_valid[i*4 +: 4] & {4{allow_line}}};
        die_pick  = pick_five(die_offer,
                              {window_deadline[(i*4+0)*24 +: 24], 1'b0},
                              {window_deadline[(i*4+1)*24 +: 24], 1'b0},
                              {window_deadline[(i*4+2)*24 +: 24], 1'b0},
                              {window_deadline[(i*4+3)*24 +: 24], 1'b0},
                              {page_deadline[i*24 +: 24], 1'b0});
        for (k = 0; k < 4; k = k + 1) begin
          if (die_pick[k]) begin
            die_key_d[i]   = {window_deadline[(i*4+k)*24 +: 24], 1'b0};
            die_entry_d[i] = k[2:0];
          end
        end
        if (die_pick[4]) begin
          die_key_d[i]   = {page_deadline[i*24 +: 24], 1'b1};
          die_entry_d[i] = 3'd4;
        end
      end
      die_valid_d[i] = die_offer != 5'd0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      die_valid_q <= 16'd0;
    end else begin
      die_valid_q <= die_valid_d;
    end
  end

  // Stage loads
  // A stage's result reaches a grant only if grant_hold is 0 when it gets to
  // stage 4, so stage 1 loads only while grant_hold is below 4, stage 2 below
  // 3 and stage 3 below 2. A die's or group's key loads only while it is
  // valid, since later stages never read the key of an invalid one, and in
  // reset, which loads zeros so that no key stays unknown. The valid bits
  // load on every edge.
  wire stage1_open = grant_hold < 3'd4;
  wire stage2_open = grant_hold < 3'd3;
  wire stage3_open = grant_hold < 3'd2;

  always @(posedge clk) begin
    for (i = 0; i < 16; i = i + 1) begin
      if (!rst_n || (stage1_open && die_valid_d[i])) begin
        die_key_q[i]   <= die_key_d[i];
        die_entry_q[i] <= die_entry_d[i];
      end
    end
  end

  // stage 2: best die of each group of four
  reg [3:0]  group_valid_q;
  reg [24:0] group_key_q [0:3];
  reg [1:0]  group_die_q [0:3];
  reg [2:0]  group_entry_q [0:3];
  reg [3:0]  group_valid_d;
  reg [24:0] group_key_d [0:3];
  reg [1:0]  group_die_d [0:3];
  reg [2:0]  group_entry_d [0:3];
  reg [4:0]  group_pick;

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      group_pick = pick_five({1'b0, die_valid_q[i*4 +: 4]},
                             die_key_q[i*4+0], die_key_q[i*4+1], die_key_q[i*4+2], die_key_q[i*4+3], 25'd0);
      group_valid_d[i] = die_valid_q[i*4 +: 4] != 4'd0;
      group_key_d[i]   = 25'd0;
      group_die_d[i]   = 2'd0;
      group_entry_d[i] = 3'd0;
      for (k = 0; k < 4; k = k + 1) begin
        if (group_pick[k]) begin
          group_key_d[i]   = die_key_q[i*4+k];
          group_die_d[i]   = k[1:0];
          group_entry_d[i] = die_entry_q[i*4+k];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      group_valid_q <= 4'd0;
    end else begin
      group_valid_q <= group_valid_d;
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      if (!rst_n || (stage2_open && group_valid_d[i])) begin
        group_key_q[i]   <= group_key_d[i];
        group_die_q[i]   <= group_die_d[i];
        group_entry_q[i] <= group_entry_d[i];
      end
    end
  end

  // stage 3: winner of the channel
  reg       best_valid_q;
  reg [3:0] best_die_q;
  reg [2:0] best_entry_q;
  reg [3:0] best_die_d;
  reg [2:0] best_entry_d;
  reg [4:0] best_pick;

  always @* begin
    best_pick = pick_five({1'b0, group_valid_q},
                          group_key_q[0], group_key_q[1], group_key_q[2], group_key_q[3], 25'd0);
    best_die_d   = 4'd0;
    best_entry_d = 3'd0;
    for (j = 0; j < 4; j = j + 1) begin
      if (best_pick[j]) begin
        best_die_d   = {j[1:0], group_die_q[j]};
        best_entry_d = group_entry_q[j];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      best_valid_q <= 1'b0;
    end else begin
      best_valid_q <= group_valid_q != 4'd0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || stage3_open) begin
      best_die_q   <= best_die_d;
      best_entry_q <= best_entry_d;
    end
  end

  // stage 4: grant, spaced and checked against the current allows
  reg       grant_valid_q;
  reg [3:0] grant_die_q;
  reg [2:0] grant_entry_q;

  wire best_allowed = best_entry_q[2] ? allow_page : allow_line;
  wire grant_next   = best_valid_q & best_allowed & (grant_hold == 3'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      grant_hold    <= 3'd0;
    end else begin
      grant_valid_q <= grant_next;
      if (grant_next) begin
        grant_hold <= GRANT_HOLD;
      end else if (grant_hold != 3'd0) begin
        grant_hold <= grant_hold - 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (grant_next) begin
      grant_die_q   <= best_die_q;
      grant_entry_q <= best_entry_q;
    end
  end

  assign grant_valid = grant_valid_q;
  assign grant_die   = grant_die_q;
  assign grant_entry = grant_entry_q;

endmodule
