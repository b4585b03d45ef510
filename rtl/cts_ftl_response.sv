// The response path merges the events of the four partitions and the ingress's
// own rejects and errors onto the FTL response link, taking the queues in turn.
// Each event is caught in a register beside its partition and sent on, against
// credits, to a two-entry queue here, so event_ready is a register and the long
// wires run from register to register. A partition REJECT reads its host tag
// from the request table and then frees the entry.
module cts_ftl_response (
  input  wire        clk_core,
  input  wire        rst_core_n,

  // partition events, channel c in bits [c*W +: W]
  input  wire [3:0]  event_valid,
  output wire [3:0]  event_ready,
  input  wire [7:0]  event_kind,
  input  wire [15:0] event_code,
  input  wire [15:0] event_die,
  input  wire [7:0]  event_plane,
  input  wire [31:0] event_index,

  // responses decided by the ingress
  input  wire        ingress_rsp_valid,
  input  wire [31:0] ingress_rsp_data,
  output wire        ingress_rsp_ready,

  // request table
  output wire        tag_read_valid,
  output wire [7:0]  tag_read_index,
  input  wire        tag_read_ready,
  input  wire [15:0] tag_read_data,
  output wire        reject_free_valid,
  output wire [7:0]  reject_free_index,

  // FTL response link
  output wire        ftl_rsp_valid,
  output wire [31:0] ftl_rsp_data,
  input  wire        ftl_rsp_ready
);

  localparam [1:0] EVENT_RELEASE = 2'd0;
  localparam [1:0] EVENT_REJECT  = 2'd1;

  localparam integer EVENT_BITS = 20;
  localparam integer SOURCES = 5;
  localparam integer INGRESS = 4;

  wire [SOURCES-1:0] source_valid;
  wire [SOURCES-1:0] source_pop;
  wire [31:0]        source_word [0:SOURCES-1];
  wire [SOURCES-1:0] source_tag;
  wire [7:0]         source_index [0:SOURCES-1];

  // partition events
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_channel
      reg                  near_ready;
      reg  [1:0]           near_credit;
      reg                  near_valid;
      reg  [EVENT_BITS-1:0] near_event;
      reg                  returned;
      reg                  head_valid;
      reg  [EVENT_BITS-1:0] head;
      reg                  spare_valid;
      reg  [EVENT_BITS-1:0] spare;

      // beside the partition
      wire accept = event_valid[c] & near_ready;
      wire [1:0] credit_next = near_credit - {1'b0, accept} + {1'b0, returned};

      always @(posedge clk_core) begin
        if (!rst_core_n) begin
          near_ready <= 1'b0;
          near_credit <= 2'd2;
          near_valid <= 1'b0;
        end else begin
          near_ready <= credit_next != 2'd0;
          near_credit <= credit_next;
          near_valid <= accept;
        end
      end

      always @(posedge clk_core) begin
        if (accept) begin
          near_event <= {event_kind[c*2 +: 2], event_code[c*4 +: 4], event_die[c*4 +: 4], event_plane[c*2 +: 2], event_index[c*8 +: 8]};
        end
      end

      // queue beside the merge
      wire head_load = ~head_valid | source_pop[c];

      always @(posedge clk_core) begin
        if (!rst_core_n) begin
          head_valid <= 1'b0;
          spare_valid <= 1'b0;
          returned <= 1'b0;
        end else begin
          returned <= source_pop[c];
          if (head_load) begin
            head_valid <= spare_valid | near_valid;
            spare_valid <= 1'b0;
          end else if (near_valid) begin
            spare_valid <= 1'b1;
          end
        end
      end

      always @(posedge clk_core) begin
        if (head_load && (spare_valid || near_valid)) begin
          head <= spare_valid ? spare : near_event;
        end
        if (!spare_valid && near_valid) begin
          spare <= near_event;
        end
      end

      wire [1:0] kind  = head[19:18];
      wire [3:0] code  = (kind == EVENT_RELEASE) ? 4'd0 : head[17:14];

      assign event_ready[c]  = near_ready;
      assign source_valid[c] = head_valid;
      assign source_word[c]  = {2'd0, kind + 2'd1, c[1:0], head[13:10], head[9:8], code, 16'd0};
      assign source_tag[c]   = kind == EVENT_REJECT;
      assign source_index[c] = head[7:0];
    end
  endgenerate

  // ingress queue
  reg        ingress_head_valid;
  reg [31:0] ingress_head;
  reg        ingress_spare_valid;
  reg [31:0] ingress_spare;

  wire ingress_push = ingress_rsp_valid & ingress_rsp_ready;
  wire ingress_head_load = ~ingress_head_valid | source_pop[INGRESS];

  assign ingress_rsp_ready = ~ingress_spare_valid;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      ingress_head_valid <= 1'b0;
      ingress_spare_valid <= 1'b0;
    end else if (ingress_head_load) begin
      ingress_head_valid <= ingress_spare_valid | ingress_push;
      ingress_spare_valid <= 1'b0;
    end else if (ingress_push) begin
      ingress_spare_valid <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (ingress_head_load && (ingress_spare_valid || ingress_push)) begin
      ingress_head <= ingress_spare_valid ? ingress_spare : ingress_rsp_data;
    end
    if (!ingress_spare_valid && ingress_push) begin
      ingress_spare <= ingress_rsp_data;
    end
  end

  assign source_valid[INGRESS] = ingress_head_valid;
  assign source_word[INGRESS]  = ingress_head;
  assign source_tag[INGRESS]   = 1'b0;
  assign source_index[INGRESS] = 8'd0;

  // round-robin pick
  reg  [2:0] last_source;
  reg  [2:0] pick;
  reg  [2:0] pick_wrapped;
  reg        pick_found;
  reg        pick_wrapped_found;

  always @(*) begin
    pick = 3'd0;
    pick_found = 1'b0;
    pick_wrapped = 3'd0;
    pick_wrapped_found = 1'b0;
    for (int source = SOURCES - 1; source >= 0; source = source - 1) begin
      if (source_valid[source] & (source[2:0] > last_source)) begin
        pick = source[2:0];
        pick_found = 1'b1;
      end
      if (source_valid[source]) begin
        pick_wrapped = source[2:0];
        pick_wrapped_found = 1'b1;
      end
    end
  end

  wire [2:0] chosen = pick_found ? pick : pick_wrapped;
  wire       chosen_valid = pick_wrapped_found;

  // response stage
  reg        stage_valid;
  reg [31:0] stage_word;
  reg        stage_tag;
  reg [7:0]  stage_index;
  reg        tag_issued;
  reg [1:0]  tag_wait;
  reg        tag_done;
  reg        free_valid;
  reg [7:0]  free_index;
  reg        out_spare_valid;

  wire stage_ready = stage_valid & (~stage_tag | tag_done);
  wire stage_push = stage_ready & ~out_spare_valid;
  wire stage_load = (~stage_valid | stage_push) & chosen_valid;

  generate
    for (c = 0; c < SOURCES; c = c + 1) begin : g_pop
      assign source_pop[c] = stage_load & (chosen == c[2:0]);
    end
  endgenerate

  assign tag_read_valid = stage_valid & stage_tag & ~tag_issued;
  assign tag_read_index = stage_index;

  wire tag_issue = tag_read_valid & tag_read_ready;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      stage_valid <= 1'b0;
      last_source <= 3'd0;
      tag_issued <= 1'b0;
      tag_wait <= 2'd0;
      tag_done <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      tag_wait <= {tag_wait[0], tag_issue};
      free_valid <= tag_wait[1];
      if (stage_load) begin
        stage_valid <= 1'b1;
        last_source <= chosen;
        tag_issued <= 1'b0;
        tag_done <= 1'b0;
      end else begin
        if (stage_push) begin
          stage_valid <= 1'b0;
        end
        if (tag_issue) begin
          tag_issued <= 1'b1;
        end
        if (tag_wait[1]) begin
          tag_done <= 1'b1;
        end
      end
    end
  end

  // The table gives the tag exactly two cycles after the read is granted.
  always @(posedge clk_core) begin
    if (stage_load) begin
      stage_word <= source_word[chosen];
      stage_tag <= source_tag[chosen];
      stage_index <= source_index[chosen];
    end else if (tag_wait[1]) begin
      stage_word[15:0] <= tag_read_data;
    end
    free_index <= stage_index;
  end

  assign reject_free_valid = free_valid;
  assign reject_free_index = free_index;

  // output registers at the pins
  reg        out_head_valid;
  reg [31:0] out_head;
  reg [31:0] out_spare;

  wire out_take = out_head_valid & ftl_rsp_ready;
  wire out_head_load = ~out_head_valid | out_take;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      out_head_valid <= 1'b0;
      out_spare_valid <= 1'b0;
    end else if (out_head_load) begin
      out_head_valid <= out_spare_valid | stage_push;
      out_spare_valid <= 1'b0;
    end else if (stage_push) begin
      out_spare_valid <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (out_head_load && (out_spare_valid || stage_push)) begin
      out_head <= out_spare_valid ? out_spare : stage_word;
    end
    if (!out_spare_valid && stage_push) begin
      out_spare <= stage_word;
    end
  end

  assign ftl_rsp_valid = out_head_valid & rst_core_n;
  assign ftl_rsp_data = out_head;

endmodule
