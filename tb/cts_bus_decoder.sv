// Decoder end of the output bus for the bus tests: eight entries, credits returned when the test says
`timescale 1ns / 1ps

module cts_bus_decoder (
  input  logic         rst_dec_n,
  input  logic         dec_clk,
  input  logic         dec_valid,
  input  logic [511:0] dec_data,
  input  logic [35:0]  dec_tag,
  output logic         dec_credit
);

  import cts_model_pkg::*;

  localparam int DEPTH = 8;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF;

  // credit modes
  localparam int PROMPT = 0;
  localparam int HOLD = 1;
  localparam int DELAYED = 2;
  localparam int RANDOM = 3;

  typedef struct {
    int      tag;
    int      segment;
    int      channel;
    bit      page;
    bit      last;
    longint  edge_taken;
    realtime time_taken;
  } unit_t;

  int mode = PROMPT;
  int delay = 2;

  // units held, oldest first, each with the edge at which its credit may be sampled
  unit_t buffer [$];
  longint due [$];

  // every unit taken since time 0, for the bench's checks
  unit_t taken [$];

  longint edge_number;
  int resets;
  int credit_resets;
  logic credit_next = 1'b0;
  int credits_returned;
  int most_held;
  bit overflowing;

  // Reset drops every unit held and withdraws the credit at once.
  assign dec_credit = rst_dec_n && credit_next && credit_resets == resets;

  always @(negedge rst_dec_n) begin
    buffer.delete();
    due.delete();
    overflowing = 0;
    resets++;
  end

  always @(posedge dec_clk) begin
    edge_number++;
    model.decoder_clock(edge_number);
    if (rst_dec_n === 1'b1) begin
      unit_t unit;

      // The credit sampled now came too late for the unit sampled at the same edge.
      if (dec_valid) begin
        if (buffer.size() >= DEPTH && !overflowing) begin
          overflowing = 1;
          model.fail($sformatf("decoder: unit tag %0d segment %0d channel %0d %s arrived at dec_clk edge %0d while it held %0d units",
                               int'(dec_tag[35:20]), int'(dec_tag[11:4]), int'(dec_tag[3:2]),
                               dec_tag[1] ? "page" : "line", edge_number, buffer.size()));
        end
        unit.tag = int'(dec_tag[35:20]);
        unit.segment = int'(dec_tag[11:4]);
        unit.channel = int'(dec_tag[3:2]);
        unit.page = dec_tag[1];
        unit.last = dec_tag[0];
        unit.edge_taken = edge_number;
        unit.time_taken = $realtime;
        taken.push_back(unit);
        model.unit_taken(dec_tag, dec_data, edge_number);
      end

      if (dec_credit && buffer.size() > 0) begin
        void'(buffer.pop_front());
        void'(due.pop_front());
        credits_returned++;
      end

      if (dec_valid) begin
        buffer.push_back(unit);
        case (mode)
          PROMPT: due.push_back(edge_number + 1);
          HOLD: due.push_back(NEVER);
          DELAYED: due.push_back(edge_number + delay);
          default: due.push_back(edge_number + 1 + $urandom % 3);
        endcase
      end
      if (buffer.size() > most_held) most_held = buffer.size();
      if (buffer.size() < DEPTH) overflowing = 0;

      // one credit per cycle, oldest unit first
      credit_next <= buffer.size() > 0 && due[0] <= edge_number + 1;
      credit_resets <= resets;
    end else begin
      credit_next <= 1'b0;
    end
  end

  // every held credit due from now on, new units credited by next_mode
  function automatic void release_all(int next_mode = PROMPT);
    mode = next_mode;
    foreach (due[i]) if (due[i] > edge_number) due[i] = edge_number;
  endfunction

  // credits of the oldest count units due at the given edges, the rest kept as they are
  function automatic void release_oldest(int count, longint edges [$]);
    for (int i = 0; i < count && i < due.size(); i++) due[i] = edges[i];
  endfunction

  function automatic int held();
    return buffer.size();
  endfunction

endmodule
