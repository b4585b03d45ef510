// Channel group top level: four channel partitions, the FTL link, the request table and the reassembly
module cts_group (
  // clocks, resets and test
  input  wire         clk_core,
  input  wire         scan_clk,
  input  wire         rst_n,
  input  wire         rst_dec_n,
  input  wire         test_mode,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains reach scan_in when they are stitched in the layout.
  input  wire [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]   scan_out,

  // PHY slice 0
  output wire         phy0_clk,
  output wire         phy0_rst_n,
  output wire         phy0_cmd_valid,
  output wire [3:0]   phy0_cmd_die,
  output wire [1:0]   phy0_cmd_plane,
  output wire [7:0]   phy0_cmd_line,
  input  wire         phy0_cmd_ready,
  input  wire         phy0_rd_valid,
  input  wire [63:0]  phy0_rd_data,

  // PHY slice 1
  output wire         phy1_clk,
  output wire         phy1_rst_n,
  output wire         phy1_cmd_valid,
  output wire [3:0]   phy1_cmd_die,
  output wire [1:0]   phy1_cmd_plane,
  output wire [7:0]   phy1_cmd_line,
  input  wire         phy1_cmd_ready,
  input  wire         phy1_rd_valid,
  input  wire [63:0]  phy1_rd_data,

  // PHY slice 2
  output wire         phy2_clk,
  output wire         phy2_rst_n,
  output wire         phy2_cmd_valid,
  output wire [3:0]   phy2_cmd_die,
  output wire [1:0]   phy2_cmd_plane,
  output wire [7:0]   phy2_cmd_line,
  input  wire         phy2_cmd_ready,
  input  wire         phy2_rd_valid,
  input  wire [63:0]  phy2_rd_data,

  // PHY slice 3
  output wire         phy3_clk,
  output wire         phy3_rst_n,
  output wire         phy3_cmd_valid,
  output wire [3:0]   phy3_cmd_die,
  output wire [1:0]   phy3_cmd_plane,
  output wire [7:0]   phy3_cmd_line,
  input  wire         phy3_cmd_ready,
  input  wire         phy3_rd_valid,
  input  wire [63:0]  phy3_rd_data,

  // decoder bus
  output wire         dec_clk,
  output wire         dec_valid,
  output wire [511:0] dec_data,
  output wire [35:0]  dec_tag,
  input  wire         dec_credit,

  // FTL link
  input  wire         ftl_req_valid,
  input  wire [127:0] ftl_req_data,
  output wire         ftl_req_ready,
  output wire         ftl_rsp_valid,
  output wire [31:0]  ftl_rsp_data,
  input  wire         ftl_rsp_ready
);

  // core clock and reset
  wire clk_root;
  wire rst_core_n;
  wire clk_dec_root;
  wire dec_running;

  cts_clock_mux u_core_clock_mux (
    .clk_a  (clk_core),
    .clk_b  (scan_clk),
    .select (test_mode),
    .clk_out(clk_root)
  );

  cts_reset_sync u_core_reset_sync (
    .clk       (clk_root),
    .rst_n     (rst_n),
    .rst_sync_n(rst_core_n)
  );

  cts_clock_divider #(
    .RATIO(4)
  ) u_clk_dec_divider (
    .clk      (clk_root),
    .run      (rst_core_n),
    .test_mode(test_mode),
    .clk_div  (clk_dec_root),
    .running  (dec_running)
  );

  assign dec_clk = clk_dec_root;

  // Chains are stitched in the layout, so the RTL drives scan_out low.
  assign scan_out = 8'd0;

  // ingress to table and response path
  wire        alloc_valid;
  wire        alloc_page;
  wire [63:0] alloc_entry;
  wire        alloc_ready;
  wire [7:0]  alloc_index;
  wire [8:0]  page_count;
  wire        ingress_rsp_valid;
  wire [31:0] ingress_rsp_data;
  wire        ingress_rsp_ready;
  wire        tag_read_valid;
  wire [7:0]  tag_read_index;
  wire        tag_read_ready;
  wire [15:0] tag_read_data;
  wire        reject_free_valid;
  wire [7:0]  reject_free_index;

  // reassembly to table
  wire        table_read_valid;
  wire [7:0]  table_read_index;
  wire        table_read_ready;
  wire [63:0] table_read_data;
  wire        table_free_valid;
  wire [7:0]  table_free_index;

  // partition buses, channel c in bits [c*W +: W]
  wire [3:0]   req_valid;
  wire [3:0]   req_ready;
  wire [7:0]   req_kind;
  wire [15:0]  req_die;
  wire [7:0]   req_plane;
  wire [31:0]  req_line;
  wire [31:0]  req_last;
  wire [95:0]  req_deadline;
  wire [31:0]  req_index;
  wire [3:0]   event_valid;
  wire [3:0]   event_ready;
  wire [7:0]   event_kind;
  wire [15:0]  event_code;
  wire [15:0]  event_die;
  wire [7:0]   event_plane;
  wire [31:0]  event_index;
  wire [3:0]   unit_valid;
  wire [511:0] unit_data;
  wire [27:0]  unit_slot;
  wire [7:0]   unit_word;
  wire [31:0]  unit_index;
  wire [31:0]  unit_segment;
  wire [3:0]   slot_line_free;
  wire [3:0]   slot_page_free;
  wire [3:0]   cfg_enable;

  // FTL link
  cts_ftl_ingress u_ftl_ingress (
    .clk_core         (clk_root),
    .rst_core_n       (rst_core_n),
    .ftl_req_valid    (ftl_req_valid),
    .ftl_req_data     (ftl_req_data),
    .ftl_req_ready    (ftl_req_ready),
    .alloc_valid      (alloc_valid),
    .alloc_page       (alloc_page),
    .alloc_entry      (alloc_entry),
    .alloc_ready      (alloc_ready),
    .alloc_index      (alloc_index),
    .page_count       (page_count),
    .ingress_rsp_valid(ingress_rsp_valid),
    .ingress_rsp_data (ingress_rsp_data),
    .ingress_rsp_ready(ingress_rsp_ready),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_kind         (req_kind),
    .req_die          (req_die),
    .req_plane        (req_plane),
    .req_line         (req_line),
    .req_last         (req_last),
    .req_deadline     (req_deadline),
    .req_index        (req_index),
    .cfg_enable       (cfg_enable)
  );

  cts_request_table u_request_table (
    .clk_core         (clk_root),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_page       (alloc_page),
    .alloc_entry      (alloc_entry),
    .alloc_ready      (alloc_ready),
    .alloc_index      (alloc_index),
    .page_count       (page_count),
    .table_read_valid (table_read_valid),
    .table_read_index (table_read_index),
    .table_read_ready (table_read_ready),
    .table_read_data  (table_read_data),
    .tag_read_valid   (tag_read_valid),
    .tag_read_index   (tag_read_index),
    .tag_read_ready   (tag_read_ready),
    .tag_read_data    (tag_read_data),
    .table_free_valid (table_free_valid),
    .table_free_index (table_free_index),
    .reject_free_valid(reject_free_valid),
    .reject_free_index(reject_free_index)
  );

  cts_ftl_response u_ftl_response (
    .clk_core         (clk_root),
    .rst_core_n       (rst_core_n),
    .event_valid      (event_valid),
    .event_ready      (event_ready),
    .event_kind       (event_kind),
    .event_code       (event_code),
    .event_die        (event_die),
    .event_plane      (event_plane),
    .event_index      (event_index),
    .ingress_rsp_valid(ingress_rsp_valid),
    .ingress_rsp_data (ingress_rsp_data),
    .ingress_rsp_ready(ingress_rsp_ready),
    .tag_read_valid   (tag_read_valid),
    .tag_read_index   (tag_read_index),
    .tag_read_ready   (tag_read_ready),
    .tag_read_data    (tag_read_data),
    .reject_free_valid(reject_free_valid),
    .reject_free_index(reject_free_index),
    .ftl_rsp_valid    (ftl_rsp_valid),
    .ftl_rsp_data     (ftl_rsp_data),
    .ftl_rsp_ready    (ftl_rsp_ready)
  );

  // reassembly and decoder bus
  cts_reassembly u_reassembly (
    .clk_core        (clk_root),
    .rst_core_n      (rst_core_n),
    .clk_dec         (clk_dec_root),
    .rst_n           (rst_n),
    .rst_dec_n       (rst_dec_n),
    .dec_running     (dec_running),
    .scan_en         (scan_en),
    .unit_valid      (unit_valid),
    .unit_data       (unit_data),
    .unit_slot       (unit_slot),
    .unit_word       (unit_word),
    .unit_index      (unit_index),
    .unit_segment    (unit_segment),
    .slot_line_free  (slot_line_free),
    .slot_page_free  (slot_page_free),
    .table_read_valid(table_read_valid),
    .table_read_index(table_read_index),
    .table_read_ready(table_read_ready),
    .table_read_data (table_read_data),
    .table_free_valid(table_free_valid),
    .table_free_index(table_free_index),
    .dec_valid       (dec_valid),
    .dec_data        (dec_data),
    .dec_tag         (dec_tag),
    .dec_credit      (dec_credit)
  );

  // channel partitions
  /* verilator lint_off PINCONNECTEMPTY */
  // Partition scan_out is left open until the chains are stitched in the layout.
  cts_channel u_channel0 (
    .clk_core      (clk_root),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (),
    .phy_clk       (phy0_clk),
    .phy_rst_n     (phy0_rst_n),
    .phy_cmd_valid (phy0_cmd_valid),
    .phy_cmd_die   (phy0_cmd_die),
    .phy_cmd_plane (phy0_cmd_plane),
    .phy_cmd_line  (phy0_cmd_line),
    .phy_cmd_ready (phy0_cmd_ready),
    .phy_rd_valid  (phy0_rd_valid),
    .phy_rd_data   (phy0_rd_data),
    .req_valid     (req_valid[0]),
    .req_ready     (req_ready[0]),
    .req_kind      (req_kind[1:0]),
    .req_die       (req_die[3:0]),
    .req_plane     (req_plane[1:0]),
    .req_line      (req_line[7:0]),
    .req_last      (req_last[7:0]),
    .req_deadline  (req_deadline[23:0]),
    .req_index     (req_index[7:0]),
    .event_valid   (event_valid[0]),
    .event_ready   (event_ready[0]),
    .event_kind    (event_kind[1:0]),
    .event_code    (event_code[3:0]),
    .event_die     (event_die[3:0]),
    .event_plane   (event_plane[1:0]),
    .event_index   (event_index[7:0]),
    .unit_valid    (unit_valid[0]),
    .unit_data     (unit_data[127:0]),
    .unit_slot     (unit_slot[6:0]),
    .unit_word     (unit_word[1:0]),
    .unit_index    (unit_index[7:0]),
    .unit_segment  (unit_segment[7:0]),
    .slot_line_free(slot_line_free[0]),
    .slot_page_free(slot_page_free[0]),
    .cfg_enable    (cfg_enable[0])
  );

  cts_channel u_channel1 (
    .clk_core      (clk_root),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (),
    .phy_clk       (phy1_clk),
    .phy_rst_n     (phy1_rst_n),
    .phy_cmd_valid (phy1_cmd_valid),
    .phy_cmd_die   (phy1_cmd_die),
    .phy_cmd_plane (phy1_cmd_plane),
    .phy_cmd_line  (phy1_cmd_line),
    .phy_cmd_ready (phy1_cmd_ready),
    .phy_rd_valid  (phy1_rd_valid),
    .phy_rd_data   (phy1_rd_data),
    .req_valid     (req_valid[1]),
    .req_ready     (req_ready[1]),
    .req_kind      (req_kind[3:2]),
    .req_die       (req_die[7:4]),
    .req_plane     (req_plane[3:2]),
    .req_line      (req_line[15:8]),
    .req_last      (req_last[15:8]),
    .req_deadline  (req_deadline[47:24]),
    .req_index     (req_index[15:8]),
    .event_valid   (event_valid[1]),
    .event_ready   (event_ready[1]),
    .event_kind    (event_kind[3:2]),
    .event_code    (event_code[7:4]),
    .event_die     (event_die[7:4]),
    .event_plane   (event_plane[3:2]),
    .event_index   (event_index[15:8]),
    .unit_valid    (unit_valid[1]),
    .unit_data     (unit_data[255:128]),
    .unit_slot     (unit_slot[13:7]),
    .unit_word     (unit_word[3:2]),
    .unit_index    (unit_index[15:8]),
    .unit_segment  (unit_segment[15:8]),
    .slot_line_free(slot_line_free[1]),
    .slot_page_free(slot_page_free[1]),
    .cfg_enable    (cfg_enable[1])
  );

  cts_channel u_channel2 (
    .clk_core      (clk_root),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (),
    .phy_clk       (phy2_clk),
    .phy_rst_n     (phy2_rst_n),
    .phy_cmd_valid (phy2_cmd_valid),
    .phy_cmd_die   (phy2_cmd_die),
    .phy_cmd_plane (phy2_cmd_plane),
    .phy_cmd_line  (phy2_cmd_line),
    .phy_cmd_ready (phy2_cmd_ready),
    .phy_rd_valid  (phy2_rd_valid),
    .phy_rd_data   (phy2_rd_data),
    .req_valid     (req_valid[2]),
    .req_ready     (req_ready[2]),
    .req_kind      (req_kind[5:4]),
    .req_die       (req_die[11:8]),
    .req_plane     (req_plane[5:4]),
    .req_line      (req_line[23:16]),
    .req_last      (req_last[23:16]),
    .req_deadline  (req_deadline[71:48]),
    .req_index     (req_index[23:16]),
    .event_valid   (event_valid[2]),
    .event_ready   (event_ready[2]),
    .event_kind    (event_kind[5:4]),
    .event_code    (event_code[11:8]),
    .event_die     (event_die[11:8]),
    .event_plane   (event_plane[5:4]),
    .event_index   (event_index[23:16]),
    .unit_valid    (unit_valid[2]),
    .unit_data     (unit_data[383:256]),
    .unit_slot     (unit_slot[20:14]),
    .unit_word     (unit_word[5:4]),
    .unit_index    (unit_index[23:16]),
    .unit_segment  (unit_segment[23:16]),
    .slot_line_free(slot_line_free[2]),
    .slot_page_free(slot_page_free[2]),
    .cfg_enable    (cfg_enable[2])
  );

  cts_channel u_channel3 (
    .clk_core      (clk_root),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (),
    .phy_clk       (phy3_clk),
    .phy_rst_n     (phy3_rst_n),
    .phy_cmd_valid (phy3_cmd_valid),
    .phy_cmd_die   (phy3_cmd_die),
    .phy_cmd_plane (phy3_cmd_plane),
    .phy_cmd_line  (phy3_cmd_line),
    .phy_cmd_ready (phy3_cmd_ready),
    .phy_rd_valid  (phy3_rd_valid),
    .phy_rd_data   (phy3_rd_data),
    .req_valid     (req_valid[3]),
    .req_ready     (req_ready[3]),
    .req_kind      (req_kind[7:6]),
    .req_die       (req_die[15:12]),
    .req_plane     (req_plane[7:6]),
    .req_line      (req_line[31:24]),
    .req_last      (req_last[31:24]),
    .req_deadline  (req_deadline[95:72]),
    .req_index     (req_index[31:24]),
    .event_valid   (event_valid[3]),
    .event_ready   (event_ready[3]),
    .event_kind    (event_kind[7:6]),
    .event_code    (event_code[15:12]),
    .event_die     (event_die[15:12]),
    .event_plane   (event_plane[7:6]),
    .event_index   (event_index[31:24]),
    .unit_valid    (unit_valid[3]),
    .unit_data     (unit_data[511:384]),
    .unit_slot     (unit_slot[27:21]),
    .unit_word     (unit_word[7:6]),
    .unit_index    (unit_index[31:24]),
    .unit_segment  (unit_segment[31:24]),
    .slot_line_free(slot_line_free[3]),
    .slot_page_free(slot_page_free[3]),
    .cfg_enable    (cfg_enable[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
