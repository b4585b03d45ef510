// PHY slice model: three commands deep, first beat four cycles after acceptance
`timescale 1ns / 1ps

module cts_phy_model #(
  parameter int CHANNEL = 0
) (
  input  logic        rst_n,
  input  logic        phy_clk,
  input  logic        phy_rst_n,
  input  logic        cmd_valid,
  input  logic [3:0]  cmd_die,
  input  logic [1:0]  cmd_plane,
  input  logic [7:0]  cmd_line,
  output logic        cmd_ready,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  import cts_model_pkg::*;

  typedef struct {
    int die;
    int plane;
    int line;
    int unsigned page_generation;
    longint accept_edge;
  } command_t;

  command_t queue [$];
  int beat;
  longint edge_number;
  int reset_edges;

  initial begin
    cmd_ready = 1'b0;
    rd_valid = 1'b0;
    rd_data = '0;
  end

  // queue and beats
  always @(posedge phy_clk) begin
    edge_number++;
    if (!phy_rst_n) begin
      queue.delete();
      beat = 0;
      cmd_ready <= 1'b0;
      rd_valid <= 1'b0;
      rd_data <= {$urandom, $urandom};
    end else begin
      if (rd_valid) begin
        beat++;
        if (beat == 8) begin
          void'(queue.pop_front());
          beat = 0;
        end
      end

      if (cmd_valid && cmd_ready) begin
        command_t command;
        command.die = int'(cmd_die);
        command.plane = int'(cmd_plane);
        command.line = int'(cmd_line);
        command.page_generation = generation[CHANNEL][cmd_die][cmd_plane];
        command.accept_edge = edge_number;
        queue.push_back(command);
      end

      // A beat driven now is taken at the next edge, so the first one leaves after edge t + 3.
      if (queue.size() > 0 && edge_number + 1 >= queue[0].accept_edge + 4) begin
        rd_valid <= 1'b1;
        rd_data <= beat_data(CHANNEL, queue[0].die, queue[0].plane, queue[0].line, beat, queue[0].page_generation);
      end else begin
        rd_valid <= 1'b0;
        rd_data <= {$urandom, $urandom};
      end
      cmd_ready <= queue.size() < 3;
    end
  end

  // reset length after rst_n
  always @(posedge phy_clk or negedge rst_n) begin
    if (!rst_n) reset_edges <= 0;
    else if (!phy_rst_n) reset_edges <= reset_edges + 1;
  end

  // The state before the first release of phy_rst_n is not judged, because
  // the netlist runs start from random register values
  bit released = 0;

  always @(posedge phy_rst_n) begin
    if (rst_n && reset_edges < 8)
      model.fail($sformatf("phy%0d_rst_n rose after %0d phy%0d_clk cycles, at least 8 required", CHANNEL, reset_edges, CHANNEL));
    released = 1;
  end

  always @(posedge phy_clk) begin
    if (released && !phy_rst_n && cmd_valid)
      model.fail($sformatf("phy%0d_cmd_valid is 1 while phy%0d_rst_n is 0", CHANNEL, CHANNEL));
  end

endmodule
