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

  // Capture point: the decoder sees what the pins showed this long before each
  // dec_clk edge, anywhere within its budget of the bus (0 samples at the edge)
  realtime lead = 0.0;
  logic         valid_seen = 1'b0;
  logic [511:0] data_seen;
  logic [35:0]  tag_seen;

  always @(dec_valid) valid_seen <= #(lead) dec_valid;
  always @(dec_data) data_seen <= #(lead) dec_data;
  always @(dec_tag) tag_seen <= #(lead) dec_tag;

  wire         valid_in = lead > 0.0 ? valid_seen : dec_valid;
  wire [511:0] data_in = lead > 0.0 ? data_seen : dec_data;
  wire [35:0]  tag_in = lead > 0.0 ? tag_seen : dec_tag;

  // Set by the bench when rst_n falls: a unit taken at the next edge was on
  // the bus at the fall, and the reference model has dropped its request.
  bit cut_pending;
  longint cut_edges [$];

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
      if (valid_in) begin
        if (buffer.size() >= DEPTH && !overflowing) begin
          overflowing = 1;
          model.fail($sformatf("decoder: unit tag %0d segment %0d channel %0d %s arrived at dec_clk edge %0d while it held %0d units",
                               int'(tag_in[35:20]), int'(tag_in[11:4]), int'(tag_in[3:2]),
                               tag_in[1] ? "page" : "line", edge_number, buffer.size()));
        end
        unit.tag = int'(tag_in[35:20]);
        unit.segment = int'(tag_in[11:4]);
        unit.channel = int'(tag_in[3:2]);
        unit.page = tag_in[1];
        unit.last = tag_in[0];
        unit.edge_taken = edge_number;
        unit.time_taken = $realtime;
        taken.push_back(unit);
        if (cut_pending) cut_edges.push_back(edge_number);
        else model.unit_taken(tag_in, data_in, edge_number);
      end

      if (dec_credit && buffer.size() > 0) begin
        void'(buffer.pop_front());
        void'(due.pop_front());
        credits_returned++;
      end

      if (valid_in) begin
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
    cut_pending = 0;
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
