// The request table holds one 64-bit entry for every LINE and PAGE in flight in
// a single-port SRAM, and keeps the free entries in a bitmap. A two-stage search
// finds a group of 16 entries with a free one and then the lowest free entry in
// it, and keeps up to two entries reserved for the ingress. New entries wait in
// a two-entry write buffer and take turns for the SRAM port with the reassembly
// reads and the host tag reads of the response path.
module cts_request_table (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        scan_en,

  // allocation from the ingress
  input  wire        alloc_valid,
  input  wire        alloc_page,
  input  wire [63:0] alloc_entry,
  output wire        alloc_ready,
  output wire [7:0]  alloc_index,
  output wire [8:0]  page_count,

  // entry reads for the reassembly
  input  wire        table_read_valid,
  input  wire [7:0]  table_read_index,
  output wire        table_read_ready,
  output wire [63:0] table_read_data,

  // host tag reads for the response path
  input  wire        tag_read_valid,
  input  wire [7:0]  tag_read_index,
  output wire        tag_read_ready,
  output wire [15:0] tag_read_data,

  // frees
  input  wire        table_free_valid,
  input  wire [7:0]  table_free_index,
  input  wire        reject_free_valid,
  input  wire [7:0]  reject_free_index
);

  localparam [1:0] PORT_WRITE = 2'd0;
  localparam [1:0] PORT_READ  = 2'd1;
  localparam [1:0] PORT_TAG   = 2'd2;

  wire [255:0] free_map;
  wire [255:0] page_map;

  // free inputs
  reg       free_a_valid;
  reg [7:0] free_a_index;
  reg       free_b_valid;
  reg [7:0] free_b_index;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      free_a_valid <= 1'b0;
      free_b_valid <= 1'b0;
    end else begin
      free_a_valid <= table_free_valid;
      free_b_valid <= reject_free_valid;
    end
  end

  always @(posedge clk_core) begin
    free_a_index <= table_free_index;
    free_b_index <= reject_free_index;
  end

  // group search
  reg [15:0] group_any;
  reg [3:0]  group_first;
  reg [3:0]  group_pick;
  reg        group_pick_valid;

  always @(*) begin
    for (int group = 0; group < 16; group = group + 1) begin
      group_any[group] = |free_map[group*16 +: 16];
    end
  end

  always @(*) begin
    group_first = 4'd0;
    for (int group = 15; group >= 0; group = group - 1) begin
      if (group_any[group]) begin
        group_first = group[3:0];
      end
    end
  end

  // The picked group can be one cycle stale. If its last free entry has just
  // been reserved, the entry search finds nothing and tries again next cycle.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      group_pick_valid <= 1'b0;
      group_pick <= 4'd0;
    end else begin
      group_pick_valid <= |group_any;
      group_pick <= group_first;
    end
  end

  // entry search
  reg  [15:0] group_bits;
  reg  [3:0]  bit_first;
  reg         candidate_head_valid;
  reg  [7:0]  candidate_head;
  reg         candidate_spare_valid;
  reg  [7:0]  candidate_spare;

  always @(*) begin
    group_bits = 16'd0;
    for (int group = 0; group < 16; group = group + 1) begin
      if (group_pick == group[3:0]) begin
        group_bits = free_map[group*16 +: 16];
      end
    end
  end

  always @(*) begin
    bit_first = 4'd0;
    for (int bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
      if (group_bits[bit_index]) begin
        bit_first = bit_index[3:0];
      end
    end
  end

  wire [15:0] bit_lowest = group_bits & (~group_bits + 16'd1);
  wire        reserve = group_pick_valid & (|group_bits) & ~candidate_spare_valid;
  wire [7:0]  reserve_index = {group_pick, bit_first};

  // free map
  // A group of 16 entries is clocked only when one of them is freed or
  // reserved, or in reset.
  generate
    for (genvar group = 0; group < 16; group = group + 1) begin : g_free_group
      localparam [3:0] GROUP = group;
      reg  [15:0] free_bits;
      wire        group_write = ~rst_core_n
                              | (free_a_valid & (free_a_index[7:4] == GROUP))
                              | (free_b_valid & (free_b_index[7:4] == GROUP))
                              | (reserve & (group_pick == GROUP));
      wire        group_clk;

      cts_clock_gate u_gate (
        .clk        (clk_core),
        .enable     (group_write),
        .test_enable(scan_en),
        .gated_clk  (group_clk)
      );

      always @(posedge group_clk) begin
        for (int bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
          if (!rst_core_n) begin
            free_bits[bit_index] <= 1'b1;
          end else if ((free_a_valid & (free_a_index == {GROUP, bit_index[3:0]})) |
                       (free_b_valid & (free_b_index == {GROUP, bit_index[3:0]}))) begin
            free_bits[bit_index] <= 1'b1;
          end else if (reserve & (group_pick == GROUP) & bit_lowest[bit_index]) begin
            free_bits[bit_index] <= 1'b0;
          end
        end
      end

      assign free_map[group*16 +: 16] = free_bits;
    end
  endgenerate

  // reserved entries
  reg write_spare_valid;

  assign alloc_ready = candidate_head_valid & ~write_spare_valid;
  assign alloc_index = candidate_head;

  wire alloc_take = alloc_valid & alloc_ready;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      candidate_head_valid <= 1'b0;
      candidate_spare_valid <= 1'b0;
    end else if (alloc_take) begin
      candidate_head_valid <= candidate_spare_valid | reserve;
      candidate_spare_valid <= 1'b0;
    end else if (reserve) begin
      candidate_head_valid <= 1'b1;
      candidate_spare_valid <= candidate_head_valid;
    end
  end

  always @(posedge clk_core) begin
    if (alloc_take) begin
      candidate_head <= candidate_spare_valid ? candidate_spare : reserve_index;
    end else if (!candidate_head_valid) begin
      candidate_head <= reserve_index;
    end
    if (!candidate_spare_valid) begin
      candidate_spare <= reserve_index;
    end
  end

  // page bits and count
  reg  [8:0] pages_held;
  reg  [1:0] pages_freed;

  wire freed_a_page = free_a_valid & page_map[free_a_index];
  wire freed_b_page = free_b_valid & page_map[free_b_index];

  generate
    for (genvar group = 0; group < 16; group = group + 1) begin : g_page_group
      localparam [3:0] GROUP = group;
      reg  [15:0] page_bits;
      wire        group_write = ~rst_core_n | (alloc_take & (candidate_head[7:4] == GROUP));
      wire        group_clk;

      cts_clock_gate u_gate (
        .clk        (clk_core),
        .enable     (group_write),
        .test_enable(scan_en),
        .gated_clk  (group_clk)
      );

      always @(posedge group_clk) begin
        for (int bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
          if (!rst_core_n) begin
            page_bits[bit_index] <= 1'b0;
          end else if (alloc_take & (candidate_head == {GROUP, bit_index[3:0]})) begin
            page_bits[bit_index] <= alloc_page;
          end
        end
      end

      assign page_map[group*16 +: 16] = page_bits;
    end
  endgenerate

  // Both sums are formed from registers so that the late alloc_take only
  // selects between them.
  wire [8:0] pages_kept  = pages_held - {7'd0, pages_freed};
  wire [8:0] pages_added = pages_held + 9'd1 - {7'd0, pages_freed};

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      pages_freed <= 2'd0;
      pages_held <= 9'd0;
    end else begin
      pages_freed <= {1'b0, freed_a_page} + {1'b0, freed_b_page};
      pages_held <= (alloc_take & alloc_page) ? pages_added : pages_kept;
    end
  end

  assign page_count = pages_held;

  // write buffer
  reg        write_head_valid;
  reg [71:0] write_head;
  reg [71:0] write_spare;
  wire       write_grant;

  wire write_pop = write_head_valid & write_grant;
  wire write_head_load = ~write_head_valid | write_pop;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_head_valid <= 1'b0;
      write_spare_valid <= 1'b0;
    end else if (write_head_load) begin
      write_head_valid <= write_spare_valid | alloc_take;
      write_spare_valid <= 1'b0;
    end else if (alloc_take) begin
      write_spare_valid <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (write_head_load && (write_spare_valid || alloc_take)) begin
      write_head <= write_spare_valid ? write_spare : {candidate_head, alloc_entry};
    end
    if (!write_spare_valid && alloc_take) begin
      write_spare <= {candidate_head, alloc_entry};
    end
  end

  // port arbitration
  reg [1:0] last_grant;

  // A tag read waits while its entry is still in the write buffer. The
  // reassembly needs no such check, because a unit reaches the top many cycles
  // after its entry has been written.
  wire tag_hazard = (write_head_valid & (write_head[71:64] == tag_read_index))
                  | (write_spare_valid & (write_spare[71:64] == tag_read_index));
  wire write_request = write_head_valid;
  wire tag_request = tag_read_valid & ~tag_hazard;

  // The reassembly ready depends only on local registers, not on its valid.
  assign table_read_ready = (last_grant == PORT_WRITE) ? 1'b1 :
                            (last_grant == PORT_READ) ? ~(write_request | tag_request) :
                            ~write_request;

  wire read_grant = table_read_valid & table_read_ready;

  assign write_grant = write_request & ((last_grant == PORT_WRITE) ? ~(table_read_valid | tag_request) :
                                        (last_grant == PORT_READ) ? ~tag_request :
                                        1'b1);

  assign tag_read_ready = ~tag_hazard & ((last_grant == PORT_WRITE) ? ~table_read_valid :
                                         (last_grant == PORT_READ) ? 1'b1 :
                                         ~(write_request | table_read_valid));

  wire tag_grant = tag_read_valid & tag_read_ready;

  // SRAM port registers
  reg        port_enable;
  reg        port_write;
  reg [7:0]  port_address;
  reg [63:0] port_data;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      last_grant <= PORT_WRITE;
    end else begin
      port_enable <= write_grant | read_grant | tag_grant;
      port_write <= write_grant;
      if (write_grant) begin
        last_grant <= PORT_WRITE;
      end else if (read_grant) begin
        last_grant <= PORT_READ;
      end else if (tag_grant) begin
        last_grant <= PORT_TAG;
      end
    end
  end

  always @(posedge clk_core) begin
    port_address <= write_grant ? write_head[71:64] :
                    read_grant ? table_read_index :
                    tag_read_index;
    if (write_grant) begin
      port_data <= write_head[63:0];
    end
  end

  wire [63:0] table_data;

  cts_sram_256x64 u_table (
    .clk    (clk_core),
    .scan_en(scan_en),
    .ce     (port_enable),
    .we     (port_write),
    .addr   (port_address),
    .wdata  (port_data),
    .rdata  (table_data)
  );

  assign table_read_data = table_data;
  assign tag_read_data = table_data[63:48];

endmodule
