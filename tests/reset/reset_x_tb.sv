`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_EDGES = 3;
  localparam int CHECKED_CYCLES = 500;

  logic clk = 0;
  logic rst_n = 0;
  wire [7:0] rx_ready;
  wire [5:0] tx_valid;
  wire [5:0] tx_last;
  wire err;
  wire [7:0] scan_out;

  // links idle and boards ready, with every flip-flop and memory unknown at the start
  stub_router dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in(8'b0), .scan_out(scan_out), .err(err),
    .rx0_data('0), .rx0_frame(1'b0), .rx0_valid(1'b0), .rx0_ready(rx_ready[0]),
    .rx1_data('0), .rx1_frame(1'b0), .rx1_valid(1'b0), .rx1_ready(rx_ready[1]),
    .rx2_data('0), .rx2_frame(1'b0), .rx2_valid(1'b0), .rx2_ready(rx_ready[2]),
    .rx3_data('0), .rx3_frame(1'b0), .rx3_valid(1'b0), .rx3_ready(rx_ready[3]),
    .rx4_data('0), .rx4_frame(1'b0), .rx4_valid(1'b0), .rx4_ready(rx_ready[4]),
    .rx5_data('0), .rx5_frame(1'b0), .rx5_valid(1'b0), .rx5_ready(rx_ready[5]),
    .rx6_data('0), .rx6_frame(1'b0), .rx6_valid(1'b0), .rx6_ready(rx_ready[6]),
    .rx7_data('0), .rx7_frame(1'b0), .rx7_valid(1'b0), .rx7_ready(rx_ready[7]),
    .tx0_data(), .tx0_valid(tx_valid[0]), .tx0_last(tx_last[0]), .tx0_ready(1'b1),
    .tx1_data(), .tx1_valid(tx_valid[1]), .tx1_last(tx_last[1]), .tx1_ready(1'b1),
    .tx2_data(), .tx2_valid(tx_valid[2]), .tx2_last(tx_last[2]), .tx2_ready(1'b1),
    .tx3_data(), .tx3_valid(tx_valid[3]), .tx3_last(tx_last[3]), .tx3_ready(1'b1),
    .tx4_data(), .tx4_valid(tx_valid[4]), .tx4_last(tx_last[4]), .tx4_ready(1'b1),
    .tx5_data(), .tx5_valid(tx_valid[5]), .tx5_last(tx_last[5]), .tx5_ready(1'b1)
  );

  always #0.5 clk = ~clk;

  function automatic bit known(logic [7:0] value);
    return ^value !== 1'bx;
  endfunction

  // rst_n is low from the start, so edge R is the first rising edge
  initial begin
    int failures;
    failures = 0;
    for (int edge_index = 0; edge_index < 2 + CHECKED_CYCLES; edge_index++) begin
      @(posedge clk);
      if (edge_index == RESET_EDGES - 1) begin
        rst_n <= 1;
      end
      #0.25;
      if (edge_index >= 2 && (!known(rx_ready) || !known(tx_valid) || !known(tx_last) || !known(err) || !known(scan_out))) begin
        if (failures < 10) begin
          $display("edge R+%0d: rx ready %b, tx valid %b, tx last %b, err %b, scan_out %b",
                   edge_index, rx_ready, tx_valid, tx_last, err, scan_out);
        end
        failures++;
      end
    end
    if (failures == 0) begin
      $display("every control output is 0 or 1 after edges R+2 to R+%0d, rst_n low at %0d edges",
               CHECKED_CYCLES + 1, RESET_EDGES);
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d cycles with an unknown control output", failures);
    end
    $finish;
  end

endmodule
