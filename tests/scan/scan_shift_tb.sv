`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LONGEST = 4096;
  localparam int CYCLES = 2 * LONGEST + 320;

  logic clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // everything but the scan ports stands idle
  stub_router dut (
    .clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .rx0_data('0), .rx0_frame(1'b0), .rx0_valid(1'b0),
    .rx1_data('0), .rx1_frame(1'b0), .rx1_valid(1'b0),
    .rx2_data('0), .rx2_frame(1'b0), .rx2_valid(1'b0),
    .rx3_data('0), .rx3_frame(1'b0), .rx3_valid(1'b0),
    .rx4_data('0), .rx4_frame(1'b0), .rx4_valid(1'b0),
    .rx5_data('0), .rx5_frame(1'b0), .rx5_valid(1'b0),
    .rx6_data('0), .rx6_frame(1'b0), .rx6_valid(1'b0),
    .rx7_data('0), .rx7_frame(1'b0), .rx7_valid(1'b0),
    .tx0_ready(1'b0), .tx1_ready(1'b0), .tx2_ready(1'b0),
    .tx3_ready(1'b0), .tx4_ready(1'b0), .tx5_ready(1'b0)
  );

  // shift clock, 200 MHz
  always #2.5 clk = ~clk;

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int expected_length [CHAINS];
  int expected_inversion [CHAINS];

  // one 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1) per chain, each from its own seed
  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    string chains_file;
    int file;
    int chain;
    int length;
    int inversion;
    int failures;
    int longest;
    int pattern;
    int cycles;
    logic [15:0] state [CHAINS];

    // lengths and inversions walked in the database
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read %s", chains_file);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d", chain, length, inversion) != 3 || chain != i || length + 64 > LONGEST) begin
        $display("SCAN FAIL: line %0d of %s", i + 1, chains_file);
        $finish;
      end
      expected_length[i] = length;
      expected_inversion[i] = inversion;
    end
    $fclose(file);

    // the pattern is longer than every chain, and a chain may come out up to 64 flip-flops
    // longer than the database says
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (expected_length[i] > longest) begin
        longest = expected_length[i];
      end
    end
    pattern = longest + 256;
    cycles = pattern + longest + 64;

    // shift: the input changes after each falling edge, and the output is read just before
    // the next rising edge, so a chain of n flip-flops returns bit t as output t + n
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 16'hace1 + 16'h3b5 * i;
    end
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][t] = scan_out[i];
        sent[i][t] = state[i][0];
        scan_in[i] = state[i][0];
        state[i] = lfsr_step(state[i]);
      end
      if (t % 512 == 511) begin
        $display("shifted %0d of %0d cycles", t + 1, cycles);
      end
    end

    // each chain: the one delay and inversion under which the whole pattern comes back
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int found_length;
      int found_inversion;
      found_length = -1;
      found_inversion = -1;
      for (int delay = 1; delay <= cycles - pattern && found_length < 0; delay++) begin
        for (int flip = 0; flip < 2 && found_length < 0; flip++) begin
          bit match;
          match = 1;
          for (int t = 0; t < pattern && match; t++) begin
            if (seen[i][t + delay] !== (sent[i][t] ^ flip[0])) begin
              match = 0;
            end
          end
          if (match) begin
            found_length = delay;
            found_inversion = flip;
          end
        end
      end
      if (found_length < 0) begin
        $display("chain %0d: the pattern does not come back (expected %0d flip-flops)", i, expected_length[i]);
        failures++;
      end else begin
        $display("chain %0d: %0d flip-flops, %s (database: %0d, %s)", i, found_length,
                 found_inversion ? "inverting" : "not inverting", expected_length[i],
                 expected_inversion[i] ? "inverting" : "not inverting");
        if (found_length != expected_length[i] || found_inversion != expected_inversion[i]) begin
          failures++;
        end
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
