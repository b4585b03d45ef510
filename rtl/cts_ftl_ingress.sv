// The ingress takes request packets from the FTL link, answers those that the
// top can judge alone and sends the rest to the partitions in link order. A
// LINE or PAGE that passes its checks takes a request-table entry, with the
// time stamped at the link plus its budget as deadline. Each channel has a
// two-entry buffer beside its partition, and we count its free places here so
// that the long wires run from register to register.
module cts_ftl_ingress (
  input  wire         clk_core,
  input  wire         rst_core_n,

  // FTL request link
  input  wire         ftl_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Reserved packet bits are ignored, so only the defined fields are stored.
  input  wire [127:0] ftl_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         ftl_req_ready,

  // request table
  output wire         alloc_valid,
  output wire         alloc_page,
  output wire [63:0]  alloc_entry,
  input  wire         alloc_ready,
  input  wire [7:0]   alloc_index,
  input  wire [8:0]   page_count,

  // responses decided here
  output wire         ingress_rsp_valid,
  output wire [31:0]  ingress_rsp_data,
  input  wire         ingress_rsp_ready,

  // partitions, channel c in bits [c*W +: W]
  output wire [3:0]   req_valid,
  input  wire [3:0]   req_ready,
  output wire [7:0]   req_kind,
  output wire [15:0]  req_die,
  output wire [7:0]   req_plane,
  output wire [31:0]  req_line,
  output wire [31:0]  req_last,
  output wire [95:0]  req_deadline,
  output wire [31:0]  req_index,
  output wire [3:0]   cfg_enable
);

  localparam [3:0] KIND_CONFIG = 4'd1;
  localparam [3:0] KIND_LOAD   = 4'd2;
  localparam [3:0] KIND_UNLOAD = 4'd3;
  localparam [3:0] KIND_LINE   = 4'd4;
  localparam [3:0] KIND_PAGE   = 4'd5;

  localparam [3:0] RSP_REJECT = 4'd2;
  localparam [3:0] RSP_ERROR  = 4'd3;

  localparam [3:0] CODE_FULL       = 4'd3;
  localparam [3:0] CODE_RANGE      = 4'd4;
  localparam [3:0] CODE_BAD_KIND   = 4'd1;
  localparam [3:0] CODE_BAD_CONFIG = 4'd5;

  localparam integer WORD_BITS     = 93;
  localparam integer DISPATCH_BITS = 56;

  // configuration registers and time counter
  reg  [7:0]  tick_div;
  reg  [3:0]  channel_enable;
  reg  [8:0]  page_share;
  reg  [7:0]  tick_count;
  reg  [23:0] now;

  wire tick_due = tick_count >= tick_div;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      tick_count <= 8'd0;
      now <= 24'd0;
    end else begin
      if (tick_due) begin
        tick_count <= 8'd0;
        now <= now + 24'd1;
      end else begin
        tick_count <= tick_count + 8'd1;
      end
    end
  end

  // link registers at the pins
  reg                  link_up;
  reg                  ready_q;
  reg                  packet_valid;
  reg  [WORD_BITS-1:0] packet;
  reg                  spare_valid;
  reg  [WORD_BITS-1:0] spare;
  wire                 packet_pop;

  // The arrival time is stamped at the link, so a packet that waits in the
  // buffer still gets the deadline of the cycle in which it was taken.
  wire [WORD_BITS-1:0] link_word = {
    now,
    ftl_req_data[127:124],
    ftl_req_data[121:120],
    ftl_req_data[115:112],
    ftl_req_data[109:108],
    ftl_req_data[103:96],
    ftl_req_data[87:80],
    ftl_req_data[79:64],
    ftl_req_data[63:48],
    ftl_req_data[8:0]
  };

  assign ftl_req_ready = ready_q & rst_core_n;

  wire link_accept = ftl_req_valid & ftl_req_ready;
  wire packet_load = ~packet_valid | packet_pop;
  wire spare_valid_next = packet_load ? 1'b0 : (spare_valid | link_accept);

  // The extra link_up stage holds ftl_req_ready low until the fourth clock
  // edge after rst_n rises, so it stays low for at least three full cycles.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      link_up <= 1'b0;
      ready_q <= 1'b0;
      packet_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      link_up <= 1'b1;
      ready_q <= link_up & ~spare_valid_next;
      spare_valid <= spare_valid_next;
      if (packet_load) begin
        packet_valid <= spare_valid | link_accept;
      end
    end
  end

  // Both words load only valid data
  always @(posedge clk_core) begin
    if (packet_load && (spare_valid || link_accept)) begin
      packet <= spare_valid ? spare : link_word;
    end
    if (!spare_valid && link_accept) begin
      spare <= link_word;
    end
  end

  // packet fields
  wire [23:0] packet_time    = packet[92:69];
  wire [3:0]  packet_kind    = packet[68:65];
  wire [1:0]  packet_channel = packet[64:63];
  wire [3:0]  packet_die     = packet[62:59];
  wire [1:0]  packet_plane   = packet[58:57];
  wire [7:0]  packet_line    = packet[56:49];
  wire [7:0]  packet_last    = packet[48:41];
  wire [15:0] packet_budget  = packet[40:25];
  wire [15:0] packet_tag     = packet[24:9];
  wire [8:0]  packet_config  = packet[8:0];

  // checks
  wire is_config = packet_kind == KIND_CONFIG;
  wire is_load   = packet_kind == KIND_LOAD;
  wire is_unload = packet_kind == KIND_UNLOAD;
  wire is_line   = packet_kind == KIND_LINE;
  wire is_page   = packet_kind == KIND_PAGE;
  wire bad_kind  = ~(is_config | is_load | is_unload | is_line | is_page);

  wire [8:0] page_end = {1'b0, packet_line} + {1'b0, packet_last};
  wire       page_over = page_end > 9'd255;

  wire config_known = packet_line < 8'd3;
  wire line_range   = is_line & (packet_last != 8'd0);
  wire page_range   = is_page & page_over;
  wire page_full    = is_page & ~page_over & (page_count >= page_share);

  wire config_write = is_config & config_known;
  wire bad_config   = is_config & ~config_known;
  wire reject       = line_range | page_range | page_full;
  wire respond      = bad_kind | bad_config | reject;
  wire request      = (is_line | is_page) & ~reject;
  wire dispatch     = request | is_load | is_unload;

  // per-channel credits for the buffers beside the partitions
  reg  [1:0] credit [0:3];
  wire [3:0] credit_return;

  wire credit_ok = credit[packet_channel] != 2'd0;

  assign packet_pop = packet_valid & (respond ? ingress_rsp_ready :
                                      dispatch ? (credit_ok & (alloc_ready | ~request)) :
                                      1'b1);

  wire dispatch_pop = packet_pop & dispatch;

  // table allocation
  wire [23:0] deadline = packet_time + {8'd0, packet_budget};

  assign alloc_valid = packet_valid & request & credit_ok;
  assign alloc_page  = is_page;
  assign alloc_entry = {packet_tag, packet_channel, packet_die, packet_plane, packet_line, packet_last, deadline};

  // own responses
  wire [3:0] rsp_kind = reject ? RSP_REJECT : RSP_ERROR;
  wire [3:0] rsp_code = bad_kind ? CODE_BAD_KIND :
                        bad_config ? CODE_BAD_CONFIG :
                        page_full ? CODE_FULL :
                        CODE_RANGE;
  wire [15:0] rsp_tag = reject ? packet_tag : 16'd0;

  assign ingress_rsp_valid = packet_valid & respond;
  assign ingress_rsp_data  = {rsp_kind, packet_channel, packet_die, packet_plane, rsp_code, rsp_tag};

  // configuration registers
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      tick_div <= 8'd15;
      channel_enable <= 4'b1111;
      page_share <= 9'd192;
    end else if (packet_pop & config_write) begin
      case (packet_line[1:0])
        2'd0: tick_div <= packet_config[7:0];
        2'd1: channel_enable <= packet_config[3:0];
        default: page_share <= packet_config;
      endcase
    end
  end

  // credit counters
  always @(posedge clk_core) begin
    for (int channel = 0; channel < 4; channel = channel + 1) begin
      if (!rst_core_n) begin
        credit[channel] <= 2'd2;
      end else begin
        credit[channel] <= credit[channel]
                           - {1'b0, dispatch_pop & (packet_channel == channel[1:0])}
                           + {1'b0, credit_return[channel]};
      end
    end
  end

  // shared dispatch register
  reg  [3:0]               dispatch_valid;
  reg  [DISPATCH_BITS-1:0] dispatch_word;

  wire [1:0] partition_kind = packet_kind[1:0] - KIND_LOAD[1:0];

  always @(posedge clk_core) begin
    for (int channel = 0; channel < 4; channel = channel + 1) begin
      if (!rst_core_n) begin
        dispatch_valid[channel] <= 1'b0;
      end else begin
        dispatch_valid[channel] <= dispatch_pop & (packet_channel == channel[1:0]);
      end
    end
  end

  always @(posedge clk_core) begin
    dispatch_word <= {partition_kind, packet_die, packet_plane, packet_line, packet_last, deadline, alloc_index};
  end

  // enable registers for the partitions
  reg [3:0] enable_near;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      enable_near <= 4'd0;
    end else begin
      enable_near <= channel_enable;
    end
  end

  assign cfg_enable = enable_near;

  // buffers beside the partitions
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_channel
      reg                      head_valid;
      reg  [DISPATCH_BITS-1:0] head;
      reg                      returned;
      reg                      behind_valid;
      reg  [DISPATCH_BITS-1:0] behind;

      wire take      = head_valid & req_ready[c];
      wire head_load = ~head_valid | take;

      always @(posedge clk_core) begin
        if (!rst_core_n) begin
          head_valid <= 1'b0;
          behind_valid <= 1'b0;
          returned <= 1'b0;
        end else begin
          returned <= take;
          if (head_load) begin
            head_valid <= behind_valid | dispatch_valid[c];
            behind_valid <= 1'b0;
          end else if (dispatch_valid[c]) begin
            behind_valid <= 1'b1;
          end
        end
      end

      // The words are read only while valid, so they load only valid data
      always @(posedge clk_core) begin
        if (head_load && (behind_valid || dispatch_valid[c])) begin
          head <= behind_valid ? behind : dispatch_word;
        end
        if (!behind_valid && dispatch_valid[c]) begin
          behind <= dispatch_word;
        end
      end

      assign credit_return[c]         = returned;
      assign req_valid[c]             = head_valid;
      assign req_kind[c*2 +: 2]       = head[55:54];
      assign req_die[c*4 +: 4]        = head[53:50];
      assign req_plane[c*2 +: 2]      = head[49:48];
      assign req_line[c*8 +: 8]       = head[47:40];
      assign req_last[c*8 +: 8]       = head[39:32];
      assign req_deadline[c*24 +: 24] = head[31:8];
      assign req_index[c*8 +: 8]      = head[7:0];
    end
  endgenerate

endmodule
