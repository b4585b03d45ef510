// Die tracker of one channel. It judges every request from the top against the
// plane state and the die's queues, answers through a small event FIFO, and
// keeps each die's line window and page head in flops with the rest of both
// queues in SRAM rings. A grant from the arbiter is turned into an issue one
// cycle later, and the freed window position or page head is refilled from
// the ring two cycles after that.
module cts_die_tracker #(
  parameter DIES = 16
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,

  input  wire                   req_valid,
  output wire                   req_ready,
  input  wire [1:0]             req_kind,
  input  wire [3:0]             req_die,
  input  wire [1:0]             req_plane,
  input  wire [7:0]             req_line,
  input  wire [7:0]             req_last,
  input  wire [23:0]            req_deadline,
  input  wire [7:0]             req_index,

  output wire                   event_valid,
  input  wire                   event_ready,
  output wire [1:0]             event_kind,
  output wire [3:0]             event_code,
  output wire [3:0]             event_die,
  output wire [1:0]             event_plane,
  output wire [7:0]             event_index,

  output wire [DIES*4-1:0]      window_valid,
  output wire [DIES*4*24-1:0]   window_deadline,
  output wire [DIES-1:0]        page_valid,
  output wire [DIES*24-1:0]     page_deadline,

  input  wire                   grant_valid,
  input  wire [3:0]             grant_die,
  input  wire [2:0]             grant_entry,

  output wire                   issue_valid,
  output wire [3:0]             issue_die,
  output wire [1:0]             issue_plane,
  output wire [7:0]             issue_line,
  output wire [7:0]             issue_index,
  output wire [7:0]             issue_segment,
  output wire                   issue_page,
  output wire                   issue_last,

  input  wire                   done_valid,
  input  wire [3:0]             done_die,
  input  wire [1:0]             done_plane,
  input  wire                   done_last
);

  localparam PLANES = DIES * 4;

  // Line entry {line, plane, index, deadline}, page entry {segment, last, line,
  // plane, index, deadline}. A queue row holds a page entry without its segment.
  localparam LINE_BITS = 42;
  localparam PAGE_BITS = 58;

  localparam [1:0] KIND_LOAD   = 2'd0;
  localparam [1:0] KIND_UNLOAD = 2'd1;
  localparam [1:0] KIND_PAGE   = 2'd3;

  localparam [1:0] EVENT_RELEASE = 2'd0;
  localparam [1:0] EVENT_REJECT  = 2'd1;
  localparam [1:0] EVENT_ERROR   = 2'd2;

  localparam [3:0] REJECT_NOT_LOADED = 4'd1;
  localparam [3:0] REJECT_NO_DIE     = 4'd2;
  localparam [3:0] REJECT_FULL       = 4'd3;
  localparam [3:0] REJECT_RANGE      = 4'd4;
  localparam [3:0] ERROR_NO_DIE      = 4'd2;
  localparam [3:0] ERROR_LOADED      = 4'd3;
  localparam [3:0] ERROR_NOT_LOADED  = 4'd4;

  localparam [1:0] PLANE_IDLE      = 2'd0;
  localparam [1:0] PLANE_LOADED    = 2'd1;
  localparam [1:0] PLANE_UNLOADING = 2'd2;

  integer d;
  integer p;

  // Forward declarations of state read across sections
  reg  [PLANES*2-1:0]        plane_state;
  reg  [PLANES*5-1:0]        plane_count;
  reg  [DIES*4-1:0]          line_ring_count;
  reg  [DIES*3-1:0]          line_ring_head;
  reg  [DIES*4-1:0]          page_ring_count;
  reg  [DIES*3-1:0]          page_ring_head;
  wire [DIES*4-1:0]          window_valid_all;
  wire [DIES*4*LINE_BITS-1:0] window_entry_all;
  wire [DIES-1:0]            head_valid_all;
  wire [DIES*PAGE_BITS-1:0]  head_entry_all;
  reg  [2:0]                 event_count;
  reg                        refill_valid;
  reg                        refill_page;
  reg  [3:0]                 refill_die;

  // request register
  reg        request_valid;
  reg [1:0]  request_kind;
  reg [3:0]  request_die;
  reg [1:0]  request_plane;
  reg [7:0]  request_line;
  reg [7:0]  request_last;
  reg [23:0] request_deadline;
  reg [7:0]  request_index;

  // The cycle of a grant is kept free of new requests, so the refill read that
  // may follow it never meets a queue write on the single SRAM port. The event
  // FIFO keeps room for the request being judged, the one taken now and a
  // release in each cycle.
  wire [2:0] events_reserved = event_count + {2'd0, request_valid};
  assign req_ready = rst_n & ~grant_valid & (events_reserved <= 3'd2);

  wire request_take = req_valid & req_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_take;
    end
  end

  always @(posedge clk) begin
    if (request_take) begin
      request_kind     <= req_kind;
      request_die      <= req_die;
      request_plane    <= req_plane;
      request_line     <= req_line;
      request_last     <= req_last;
      request_deadline <= req_deadline;
      request_index    <= req_index;
    end
  end

  // state of the request's die and plane
  reg [1:0] state_now;
  reg [4:0] count_now;
  reg [3:0] line_count_now;
  reg [2:0] line_head_now;
  reg [3:0] page_count_now;
  reg [2:0] page_head_now;
  reg       window_full_now;
  reg       head_valid_now;

  always @* begin
    state_now = PLANE_IDLE;
    count_now = 5'd0;
    for (p = 0; p < PLANES; p = p + 1) begin
      if ({request_die, request_plane} == p[5:0]) begin
        state_now = plane_state[p*2 +: 2];
        count_now = plane_count[p*5 +: 5];
      end
    end
  end

  always @* begin
    line_count_now  = 4'd0;
    line_head_now   = 3'd0;
    page_count_now  = 4'd0;
    page_head_now   = 3'd0;
    window_full_now = 1'b0;
    head_valid_now  = 1'b0;
    for (d = 0; d < DIES; d = d + 1) begin
      if (request_die == d[3:0]) begin
        line_count_now  = line_ring_count[d*4 +: 4];
        line_head_now   = line_ring_head[d*3 +: 3];
        page_count_now  = page_ring_count[d*4 +: 4];
        page_head_now   = page_ring_head[d*3 +: 3];
        window_full_now = window_valid_all[d*4+3];
        head_valid_now  = head_valid_all[d];
      end
    end
  end

  wire die_ok;

  generate
    if (DIES >= 16) begin : g_all_dies
      assign die_ok = 1'b1;
    end else begin : g_some_dies
      localparam [4:0] DIE_LIMIT = DIES[4:0];
      assign die_ok = {1'b0, request_die} < DIE_LIMIT;
    end
  endgenerate

  // judge the request
  wire       is_page      = request_kind == KIND_PAGE;
  wire       run_over     = ({1'b0, request_line} + {1'b0, request_last}) > 9'd255;
  wire       range_bad    = is_page ? run_over : (request_last != 8'd0);
  wire       state_idle   = state_now == PLANE_IDLE;
  wire       state_loaded = state_now == PLANE_LOADED;

  // A window or head that is about to take a refill counts as occupied, so a
  // request arriving in that cycle goes behind the refilled entry.
  wire       refill_here  = refill_valid & (refill_die == request_die) & (refill_page == is_page);
  wire       queue_busy   = is_page ? (head_valid_now | refill_here) : (window_full_now | refill_here);
  wire [3:0] ring_count   = is_page ? page_count_now : line_count_now;
  wire [2:0] ring_head    = is_page ? page_head_now : line_head_now;
  wire       queue_full   = queue_busy & ring_count[3];
  wire       queue_direct = ~queue_busy & (ring_count == 4'd0);

  reg       outcome_event;
  reg [1:0] outcome_kind;
  reg [3:0] outcome_code;
  reg       outcome_load;
  reg       outcome_unload;
  reg       outcome_release;
  reg       outcome_accept;

  always @* begin
    outcome_event   = 1'b1;
    outcome_kind    = EVENT_ERROR;
    outcome_code    = 4'd0;
    outcome_load    = 1'b0;
    outcome_unload  = 1'b0;
    outcome_release = 1'b0;
    outcome_accept  = 1'b0;
    case (request_kind)
      KIND_LOAD: begin
        if (!die_ok) begin
          outcome_code = ERROR_NO_DIE;
        end else if (!state_idle) begin
          outcome_code = ERROR_LOADED;
        end else begin
          outcome_event = 1'b0;
          outcome_load  = 1'b1;
        end
      end
      KIND_UNLOAD: begin
        if (!die_ok) begin
          outcome_code = ERROR_NO_DIE;
        end else if (!state_loaded) begin
          outcome_code = ERROR_NOT_LOADED;
        end else if (count_now == 5'd0) begin
          outcome_kind    = EVENT_RELEASE;
          outcome_release = 1'b1;
        end else begin
          outcome_event  = 1'b0;
          outcome_unload = 1'b1;
        end
      end
      default: begin
        outcome_kind = EVENT_REJECT;
        if (range_bad) begin
          outcome_code = REJECT_RANGE;
        end else if (!die_ok) begin
          outcome_code = REJECT_NO_DIE;
        end else if (!state_loaded) begin
          outcome_code = REJECT_NOT_LOADED;
        end else if (queue_full) begin
          outcome_code = REJECT_FULL;
        end else begin
          outcome_event  = 1'b0;
          outcome_accept = 1'b1;
        end
      end
    endcase
  end

  wire request_event = request_valid & outcome_event;
  wire accept        = request_valid & outcome_accept;
  wire ring_push     = accept & ~queue_direct;
  wire line_direct   = accept & queue_direct & ~is_page;
  wire page_direct   = accept & queue_direct & is_page;

  wire [2:0]  ring_tail   = ring_head + ring_count[2:0];
  wire [6:0]  write_row   = {request_die[3:1], is_page, ring_tail};
  wire [63:0] request_row = {14'd0, request_last, request_line, request_plane, request_index, request_deadline};

  // release scan
  reg [PLANES-1:0] release_candidate;
  reg              release_any;
  reg [5:0]        release_plane;

  always @* begin
    for (p = 0; p < PLANES; p = p + 1) begin
      release_candidate[p] = (plane_state[p*2 +: 2] == PLANE_UNLOADING) & (plane_count[p*5 +: 5] == 5'd0);
    end
  end

  always @* begin
    release_any   = 1'b0;
    release_plane = 6'd0;
    for (p = PLANES - 1; p >= 0; p = p - 1) begin
      if (release_candidate[p]) begin
        release_any   = 1'b1;
        release_plane = p[5:0];
      end
    end
  end

  wire [2:0] events_after_request = event_count + {2'd0, request_event};
  wire       release_fire         = release_any & (events_after_request <= 3'd3);

  // plane state and outstanding requests
  wire       done_hit = done_valid & done_last;
  wire [5:0] request_plane_index = {request_die, request_plane};
  wire [5:0] done_plane_index    = {done_die, done_plane};

  always @(posedge clk) begin
    if (!rst_n) begin
      plane_state <= {PLANES*2{1'b0}};
      plane_count <= {PLANES*5{1'b0}};
    end else begin
      for (p = 0; p < PLANES; p = p + 1) begin
        if (request_valid && request_plane_index == p[5:0]) begin
          if (outcome_load) begin
            plane_state[p*2 +: 2] <= PLANE_LOADED;
          end
          if (outcome_unload) begin
            plane_state[p*2 +: 2] <= PLANE_UNLOADING;
          end
          if (outcome_release) begin
            plane_state[p*2 +: 2] <= PLANE_IDLE;
          end
        end
        if (release_fire && release_plane == p[5:0]) begin
          plane_state[p*2 +: 2] <= PLANE_IDLE;
        end

        if (accept && request_plane_index == p[5:0]) begin
          if (!(done_hit && done_plane_index == p[5:0])) begin
            plane_count[p*5 +: 5] <= plane_count[p*5 +: 5] + 5'd1;
          end
        end else if (done_hit && done_plane_index == p[5:0]) begin
          plane_count[p*5 +: 5] <= plane_count[p*5 +: 5] - 5'd1;
        end
      end
    end
  end

  // event FIFO, up to two writes a cycle
  reg [19:0] event_fifo [0:3];
  reg [1:0]  event_read;

  wire [19:0] request_word = {outcome_kind, outcome_code, request_die, request_plane, (outcome_kind == EVENT_REJECT) ? request_index : 8'd0};
  wire [19:0] release_word = {EVENT_RELEASE, 4'd0, release_plane, 8'd0};
  wire        first_write  = request_event | release_fire;
  wire        second_write = request_event & release_fire;
  wire [19:0] first_word   = request_event ? request_word : release_word;
  wire [1:0]  first_slot   = event_read + event_count[1:0];
  wire [1:0]  second_slot  = first_slot + 2'd1;

  assign event_valid = rst_n & (event_count != 3'd0);

  wire event_pop = event_valid & event_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      event_read  <= 2'd0;
      event_count <= 3'd0;
    end else begin
      event_read  <= event_read + {1'b0, event_pop};
      event_count <= event_count + {2'd0, first_write} + {2'd0, second_write} - {2'd0, event_pop};
    end
  end

  always @(posedge clk) begin
    if (first_write) begin
      event_fifo[first_slot] <= first_word;
    end
    if (second_write) begin
      event_fifo[second_slot] <= release_word;
    end
  end

  assign {event_kind, event_code, event_die, event_plane, event_index} = event_fifo[event_read];

  // granted entry, without its deadline
  wire                    grant_page = grant_entry[2];
  reg  [LINE_BITS-25:0]   granted_line;
  reg  [PAGE_BITS-25:0]   granted_head;
  reg                     granted_present;

  always @* begin
    granted_line    = {LINE_BITS-24{1'b0}};
    granted_head    = {PAGE_BITS-24{1'b0}};
    granted_present = 1'b0;
    for (d = 0; d < DIES; d = d + 1) begin
      if (grant_die == d[3:0]) begin
        granted_head = head_entry_all[d*PAGE_BITS+24 +: PAGE_BITS-24];
        if (grant_page) begin
          granted_present = head_valid_all[d];
        end
        for (p = 0; p < 4; p = p + 1) begin
          if (grant_entry[1:0] == p[1:0]) begin
            granted_line = window_entry_all[(d*4+p)*LINE_BITS+24 +: LINE_BITS-24];
            if (!grant_page) begin
              granted_present = window_valid_all[d*4+p];
            end
          end
        end
      end
    end
  end

  wire [7:0] head_segment      = granted_head[33:26];
  wire [7:0] head_last         = granted_head[25:18];
  wire [7:0] head_line         = granted_head[17:10];
  wire       head_last_segment = head_segment == head_last;
  wire [7:0] next_segment      = head_segment + 8'd1;

  // issue
  reg       issue_valid_q;
  reg [3:0] issue_die_q;
  reg [1:0] issue_plane_q;
  reg [7:0] issue_line_q;
  reg [7:0] issue_index_q;
  reg [7:0] issue_segment_q;
  reg       issue_page_q;
  reg       issue_last_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= grant_valid;
    end
  end

  always @(posedge clk) begin
    if (grant_valid) begin
      issue_die_q     <= grant_die;
      issue_page_q    <= grant_page;
      issue_plane_q   <= grant_page ? granted_head[9:8] : granted_line[9:8];
      issue_index_q   <= grant_page ? granted_head[7:0] : granted_line[7:0];
      issue_line_q    <= grant_page ? head_line + head_segment : granted_line[17:10];
      issue_segment_q <= grant_page ? head_segment : 8'd0;
      issue_last_q    <= ~grant_page | head_last_segment;
    end
  end

  assign issue_valid   = issue_valid_q;
  assign issue_die     = issue_die_q;
  assign issue_plane   = issue_plane_q;
  assign issue_line    = issue_line_q;
  assign issue_index   = issue_index_q;
  assign issue_segment = issue_segment_q;
  assign issue_page    = issue_page_q;
  assign issue_last    = issue_last_q;

  // refill check, one cycle after the grant
  reg       refill_check;
  reg       refill_check_page;
  reg [3:0] refill_check_die;

  always @(posedge clk) begin
    if (!rst_n) begin
      refill_check <= 1'b0;
    end else begin
      refill_check <= grant_valid & (~grant_page | head_last_segment);
    end
  end

  always @(posedge clk) begin
    refill_check_page <= grant_page;
    refill_check_die  <= grant_die;
  end

  reg [3:0] refill_ring_count;
  reg [2:0] refill_ring_head;

  always @* begin
    refill_ring_count = 4'd0;
    refill_ring_head  = 3'd0;
    for (d = 0; d < DIES; d = d + 1) begin
      if (refill_check_die == d[3:0]) begin
        refill_ring_count = refill_check_page ? page_ring_count[d*4 +: 4] : line_ring_count[d*4 +: 4];
        refill_ring_head  = refill_check_page ? page_ring_head[d*3 +: 3] : line_ring_head[d*3 +: 3];
      end
    end
  end

  wire       refill_read = refill_check & (refill_ring_count != 4'd0);
  wire [6:0] read_row    = {refill_check_die[3:1], refill_check_page, refill_ring_head};

  always @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= refill_read;
    end
  end

  always @(posedge clk) begin
    refill_page <= refill_check_page;
    refill_die  <= refill_check_die;
  end

  // ring pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      line_ring_count <= {DIES*4{1'b0}};
      line_ring_head  <= {DIES*3{1'b0}};
      page_ring_count <= {DIES*4{1'b0}};
      page_ring_head  <= {DIES*3{1'b0}};
    end else begin
      for (d = 0; d < DIES; d = d + 1) begin
        if (ring_push && !is_page && request_die == d[3:0]) begin
          line_ring_count[d*4 +: 4] <= line_ring_count[d*4 +: 4] + 4'd1;
        end
        if (ring_push && is_page && request_die == d[3:0]) begin
          page_ring_count[d*4 +: 4] <= page_ring_count[d*4 +: 4] + 4'd1;
        end
        if (refill_read && !refill_check_page && refill_check_die == d[3:0]) begin
          line_ring_count[d*4 +: 4] <= line_ring_count[d*4 +: 4] - 4'd1;
          line_ring_head[d*3 +: 3]  <= line_ring_head[d*3 +: 3] + 3'd1;
        end
        if (refill_read && refill_check_page && refill_check_die == d[3:0]) begin
          page_ring_count[d*4 +: 4] <= page_ring_count[d*4 +: 4] - 4'd1;
          page_ring_head[d*3 +: 3]  <= page_ring_head[d*3 +: 3] + 3'd1;
        end
      end
    end
  end

  // queue SRAMs, even dies and odd dies
  // The rows carry 50 bits, the top 14 are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] even_rdata;
  wire [63:0] odd_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [6:0]  queue_row = ring_push ? write_row : read_row;

  cts_sram_128x64 u_queue_even (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     ((ring_push & ~request_die[0]) | (refill_read & ~refill_check_die[0])),
    .we     (ring_push),
    .addr   (queue_row),
    .wdata  (request_row),
    .rdata  (even_rdata)
  );

  cts_sram_128x64 u_queue_odd (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     ((ring_push & request_die[0]) | (refill_read & refill_check_die[0])),
    .we     (ring_push),
    .addr   (queue_row),
    .wdata  (request_row),
    .rdata  (odd_rdata)
  );

  wire [49:0] refill_row = refill_die[0] ? odd_rdata[49:0] : even_rdata[49:0];

  // entries offered to the dies
  wire [LINE_BITS-1:0] request_line_entry = request_row[LINE_BITS-1:0];
  wire [PAGE_BITS-1:0] request_head_entry = {8'd0, request_row[49:0]};
  wire [LINE_BITS-1:0] refill_line_entry  = refill_row[LINE_BITS-1:0];
  wire [PAGE_BITS-1:0] refill_head_entry  = {8'd0, refill_row[49:0]};
  wire                 refill_line        = refill_valid & ~refill_page;
  wire                 refill_head        = refill_valid & refill_page;
  wire                 grant_line_apply   = grant_valid & ~grant_page;
  wire                 grant_head_apply   = grant_valid & grant_page;

  genvar die;

  generate
    for (die = 0; die < DIES; die = die + 1) begin : g_die
      // line window, compacted toward position 0
      wire                 remove       = grant_line_apply & (grant_die == die);
      wire                 refill_hit   = refill_line & (refill_die == die);
      wire                 insert       = refill_hit | (line_direct & (request_die == die));
      wire [LINE_BITS-1:0] insert_entry = refill_hit ? refill_line_entry : request_line_entry;
      wire                 window_write = remove | insert | ~rst_n;
      wire                 window_clk;

      reg  [3:0]           window_valid_q;
      reg  [LINE_BITS-1:0] window_entry_q [0:3];
      reg  [3:0]           kept_valid;
      reg  [LINE_BITS-1:0] kept_entry [0:3];
      reg  [3:0]           insert_here;
      integer              position;

      always @* begin
        for (position = 0; position < 4; position = position + 1) begin
          if (remove && position >= grant_entry[1:0] && position < 3) begin
            kept_valid[position] = window_valid_q[position+1];
            kept_entry[position] = window_entry_q[position+1];
          end else if (remove && position == 3) begin
            kept_valid[position] = 1'b0;
            kept_entry[position] = window_entry_q[position];
          end else begin
            kept_valid[position] = window_valid_q[position];
            kept_entry[position] = window_entry_q[position];
          end
        end
        insert_here[0] = insert & ~kept_valid[0];
        for (position = 1; position < 4; position = position + 1) begin
          insert_here[position] = insert & ~kept_valid[position] & kept_valid[position-1];
        end
      end

      cts_clock_gate u_window_gate (
        .clk        (clk),
        .enable     (window_write),
        .test_enable(scan_en),
        .gated_clk  (window_clk)
      );

      always @(posedge window_clk) begin
        if (!rst_n) begin
          window_valid_q <= 4'd0;
        end else begin
          window_valid_q <= kept_valid | insert_here;
        end
      end

      always @(posedge window_clk) begin
        for (position = 0; position < 4; position = position + 1) begin
          window_entry_q[position] <= insert_here[position] ? insert_entry : kept_entry[position];
        end
      end

      // page head
      wire                 head_refill_hit = refill_head & (refill_die == die);
      wire                 head_insert     = head_refill_hit | (page_direct & (request_die == die));
      wire                 head_advance    = grant_head_apply & (grant_die == die);
      wire [PAGE_BITS-1:0] head_new_entry  = head_refill_hit ? refill_head_entry : request_head_entry;
      wire                 head_write      = head_insert | head_advance | ~rst_n;
      wire                 head_clk;

      reg                  head_valid_q;
      reg  [PAGE_BITS-1:0] head_entry_q;

      cts_clock_gate u_head_gate (
        .clk        (clk),
        .enable     (head_write),
        .test_enable(scan_en),
        .gated_clk  (head_clk)
      );

      always @(posedge head_clk) begin
        if (!rst_n) begin
          head_valid_q <= 1'b0;
        end else if (head_insert) begin
          head_valid_q <= 1'b1;
        end else if (head_advance) begin
          head_valid_q <= ~head_last_segment;
        end
      end

      always @(posedge head_clk) begin
        if (head_insert) begin
          head_entry_q <= head_new_entry;
        end else if (head_advance) begin
          head_entry_q[57:50] <= next_segment;
        end
      end

      // candidates to the arbiter
      for (genvar slot = 0; slot < 4; slot = slot + 1) begin : g_slot
        assign window_valid_all[die*4+slot]                                  = window_valid_q[slot];
        assign window_entry_all[(die*4+slot)*LINE_BITS +: LINE_BITS]         = window_entry_q[slot];
        assign window_deadline[(die*4+slot)*24 +: 24]                        = window_entry_q[slot][23:0];
      end

      assign head_valid_all[die]                           = head_valid_q;
      assign head_entry_all[die*PAGE_BITS +: PAGE_BITS]    = head_entry_q;
      assign page_deadline[die*24 +: 24]                   = head_entry_q[23:0];
    end
  endgenerate

  assign window_valid = window_valid_all;
  assign page_valid   = head_valid_all;

  // Checks start at the first reset, because a random start state is not
  // judged
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // checks
  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(ring_push && refill_read));
      assert (!(grant_valid && !granted_present));
      assert (!(grant_valid && grant_entry > 3'd4));
      assert (event_count + {2'd0, first_write} + {2'd0, second_write} <= 3'd4 + {2'd0, event_pop});
      assert (!(done_hit && plane_count[done_plane_index*5 +: 5] == 5'd0));
      assert (!(accept && count_now == 5'd31));
    end
  end

endmodule
