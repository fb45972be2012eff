module crossbar
  import stub_router_pkg::*;
#(
  parameter int PIPELINES = 4,
  localparam int OUTPUTS = 2 * PIPELINES
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  input  logic [OUTPUTS-1:0][5:0]     out_request,
  input  logic [OUTPUTS-1:0][2:0]     out_bin,
  input  logic [OUTPUTS-1:0][61:0]    out_stub,
  output logic [OUTPUTS-1:0][5:0]     out_grant,

  input  logic [5:0]                  readout_end,

  output logic [5:0]                  write_valid,
  output logic [5:0][6:0]             write_address,
  output logic [5:0][61:0]            write_stub,
  output logic [5:0]                  write_full,
  output logic [5:0][7:0][4:0]        bin_count
);

  localparam int BINS = 8;
  localparam int PLACE_BITS = $clog2(BIN_DEPTH);

  logic [PORTS-1:0][OUTPUTS-1:0] port_grant;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [OUTPUTS-1:0] request;
    logic [OUTPUTS-1:0] priority_mask;
    logic [OUTPUTS-1:0] masked;
    logic [OUTPUTS-1:0] masked_first;
    logic [OUTPUTS-1:0] request_first;
    logic [OUTPUTS-1:0] grant;

    always_comb begin
      for (int r = 0; r < OUTPUTS; r++) begin
        request[r] = out_request[r][p];
      end
    end

    // round robin: the lowest request at or above the pointer, else the
    // lowest of all; both are found in parallel to shorten the grant path
    assign masked = request & priority_mask;
    assign masked_first = masked & ~(masked - 1'b1);
    assign request_first = request & ~(request - 1'b1);
    assign grant = (masked != '0) ? masked_first : request_first;
    assign port_grant[p] = grant;

    // the pointer moves past the winner's pipeline, so that the round robin
    // is one over pipelines whichever output carries the sector
    logic [OUTPUTS-1:0] winner_pipeline;
    logic [OUTPUTS-1:0] winner_last;

    assign winner_pipeline = grant | (grant & {PIPELINES{2'b01}}) << 1;
    assign winner_last = winner_pipeline & {PIPELINES{2'b10}};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        priority_mask <= '1;
      end else if (request != '0) begin
        priority_mask <= ~((winner_last << 1) - 1'b1);
      end
    end

    // bin pointers, read for every output in parallel with the arbiter
    logic [BINS-1:0][PLACE_BITS:0]    pointer;
    logic [OUTPUTS-1:0][PLACE_BITS:0] place;
    logic [OUTPUTS-1:0]               full;
    logic [BINS-1:0]                  advance;

    always_comb begin
      for (int r = 0; r < OUTPUTS; r++) begin
        place[r] = pointer[out_bin[r]];
        full[r] = place[r][PLACE_BITS];
      end
      for (int b = 0; b < BINS; b++) begin
        advance[b] = 1'b0;
        for (int r = 0; r < OUTPUTS; r++) begin
          advance[b] = advance[b] | grant[r] & (out_bin[r] == 3'(b));
        end
      end
    end

    // a full bin keeps its pointer at sixteen, so its stub is dropped
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pointer <= '0;
      end else if (readout_end[p]) begin
        pointer <= '0;
      end else begin
        for (int b = 0; b < BINS; b++) begin
          if (advance[b] & ~pointer[b][PLACE_BITS]) begin
            pointer[b] <= pointer[b] + 1'b1;
          end
        end
      end
    end

    assign bin_count[p] = pointer;

    // write to the port, registered here at edge 9
    logic [6:0]  address_next;
    logic [61:0] stub_next;
    logic        full_next;
    logic        stub_clk;
    logic        valid_q;
    logic        full_q;
    logic [6:0]  address_q;
    logic [61:0] stub_q;

    always_comb begin
      address_next = '0;
      stub_next = '0;
      full_next = 1'b0;
      for (int r = 0; r < OUTPUTS; r++) begin
        address_next = address_next | {7{grant[r]}} & {out_bin[r], place[r][PLACE_BITS-1:0]};
        stub_next = stub_next | {62{grant[r]}} & out_stub[r];
        full_next = full_next | grant[r] & full[r];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
        full_q <= 1'b0;
      end else begin
        valid_q <= (request != '0) & ~full_next;
        full_q <= full_next;
      end
    end

    clock_gate u_stub_gate (
      .clk(clk),
      .enable(request != '0),
      .scan_en(scan_en),
      .gated_clk(stub_clk)
    );

    always_ff @(posedge stub_clk) begin
      address_q <= address_next;
      stub_q <= stub_next;
    end

    assign write_valid[p] = valid_q;
    assign write_full[p] = full_q;
    assign write_address[p] = address_q;
    assign write_stub[p] = stub_q;
  end

  // grants back to the outputs, which pop their heads at this edge
  always_comb begin
    for (int r = 0; r < OUTPUTS; r++) begin
      for (int p = 0; p < PORTS; p++) begin
        out_grant[r][p] = port_grant[p][r];
      end
    end
  end

endmodule
