`timescale 1ns/1ps

module stub_router_tb;
  import stub_router_model::*;

  // design under test

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  wire err;
  logic [31:0] rx_data [LINKS];
  logic rx_frame [LINKS];
  logic rx_valid [LINKS];
  wire rx_ready [LINKS];
  wire [63:0] tx_data [PORTS];
  wire tx_last [PORTS];
  wire tx_valid [PORTS];
  logic tx_ready [PORTS];

  stub_router dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .err(err),
    .rx0_data(rx_data[0]), .rx0_frame(rx_frame[0]), .rx0_valid(rx_valid[0]), .rx0_ready(rx_ready[0]),
    .rx1_data(rx_data[1]), .rx1_frame(rx_frame[1]), .rx1_valid(rx_valid[1]), .rx1_ready(rx_ready[1]),
    .rx2_data(rx_data[2]), .rx2_frame(rx_frame[2]), .rx2_valid(rx_valid[2]), .rx2_ready(rx_ready[2]),
    .rx3_data(rx_data[3]), .rx3_frame(rx_frame[3]), .rx3_valid(rx_valid[3]), .rx3_ready(rx_ready[3]),
    .rx4_data(rx_data[4]), .rx4_frame(rx_frame[4]), .rx4_valid(rx_valid[4]), .rx4_ready(rx_ready[4]),
    .rx5_data(rx_data[5]), .rx5_frame(rx_frame[5]), .rx5_valid(rx_valid[5]), .rx5_ready(rx_ready[5]),
    .rx6_data(rx_data[6]), .rx6_frame(rx_frame[6]), .rx6_valid(rx_valid[6]), .rx6_ready(rx_ready[6]),
    .rx7_data(rx_data[7]), .rx7_frame(rx_frame[7]), .rx7_valid(rx_valid[7]), .rx7_ready(rx_ready[7]),
    .tx0_data(tx_data[0]), .tx0_last(tx_last[0]), .tx0_valid(tx_valid[0]), .tx0_ready(tx_ready[0]),
    .tx1_data(tx_data[1]), .tx1_last(tx_last[1]), .tx1_valid(tx_valid[1]), .tx1_ready(tx_ready[1]),
    .tx2_data(tx_data[2]), .tx2_last(tx_last[2]), .tx2_valid(tx_valid[2]), .tx2_ready(tx_ready[2]),
    .tx3_data(tx_data[3]), .tx3_last(tx_last[3]), .tx3_valid(tx_valid[3]), .tx3_ready(tx_ready[3]),
    .tx4_data(tx_data[4]), .tx4_last(tx_last[4]), .tx4_valid(tx_valid[4]), .tx4_ready(tx_ready[4]),
    .tx5_data(tx_data[5]), .tx5_last(tx_last[5]), .tx5_valid(tx_valid[5]), .tx5_ready(tx_ready[5])
  );

  // clock and edge count

  real period_ns;
  int edge_count;

  initial begin
    clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  `include "stub_router_bench.svh"

  stub_router_bench bench;

  task automatic drive_pins();
    for (int l = 0; l < LINKS; l++) begin
      rx_data[l] = bench.in_rx_data[l];
      rx_frame[l] = bench.in_rx_frame[l];
      rx_valid[l] = bench.in_rx_valid[l];
    end
    for (int p = 0; p < PORTS; p++) tx_ready[p] = bench.in_tx_ready[p];
    rst_n = bench.in_rst_n;
  endtask

  // the bench sees the pins at each falling edge and drives them for the next rising edge; a falling edge
  // before the first rising one comes only from a random start of clk and is ignored
  always @(negedge clk) begin
    if (bench != null && edge_count > 0) begin
      bench.edge_count = edge_count;
      for (int l = 0; l < LINKS; l++) bench.out_rx_ready[l] = rx_ready[l] === 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        bench.out_tx_valid[p] = tx_valid[p] === 1'b1;
        bench.out_tx_data[p] = tx_data[p];
        bench.out_tx_last[p] = tx_last[p] === 1'b1;
      end
      bench.out_err = err === 1'b1;
      if (bench.engine_on) bench.engine_step();
      drive_pins();
      ->bench.step_done;
    end
  end

  initial begin
    edge_count = 0;
    scan_en = 1'b0;
    scan_in = '0;
    bench = new;
    bench.setup();
    drive_pins();
    bench.main();
  end

endmodule