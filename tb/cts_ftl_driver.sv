// FTL side of the link: request packets in order, response ready by mode
`timescale 1ns / 1ps

module cts_ftl_driver (
  input  logic         clk_core,
  input  logic         rst_n,
  output logic         ftl_req_valid,
  output logic [127:0] ftl_req_data,
  input  logic         ftl_req_ready,
  input  logic         ftl_rsp_valid,
  input  logic [31:0]  ftl_rsp_data,
  output logic         ftl_rsp_ready
);

  logic [127:0] pending [$];
  longint accepted;
  bit flush_request;

  // response ready: 0 always, 1 held low, 2 random
  int response_mode;
  int response_percent = 50;

  initial begin
    ftl_req_valid = 1'b0;
    ftl_req_data = '0;
    ftl_rsp_ready = 1'b1;
  end

  // The packet stays on the link until it is taken.
  always @(posedge clk_core) begin
    if (ftl_req_valid && ftl_req_ready && rst_n) begin
      void'(pending.pop_front());
      accepted++;
    end
    if (flush_request) begin
      pending.delete();
      flush_request = 1'b0;
    end
    ftl_req_valid <= pending.size() > 0;
    ftl_req_data <= pending.size() > 0 ? pending[0] : '0;

    case (response_mode)
      0: ftl_rsp_ready <= 1'b1;
      1: ftl_rsp_ready <= 1'b0;
      default: ftl_rsp_ready <= ($urandom % 100) < response_percent;
    endcase
  end

  function void push(logic [127:0] packet);
    pending.push_back(packet);
  endfunction

  function int waiting();
    return pending.size();
  endfunction

  // everything the FTL had not sent is lost with rst_n
  task automatic flush();
    flush_request = 1'b1;
    @(posedge clk_core);
  endtask

  task automatic wait_empty();
    while (pending.size() > 0 || ftl_req_valid) @(posedge clk_core);
  endtask

endmodule
