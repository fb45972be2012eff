module reorder_port
  import stub_router_pkg::*;
#(
  parameter bit REPLIES = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             reset_pin_n,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [6:0]       write_address,
  input  logic [61:0]      write_stub,
  input  logic             write_full,
  input  logic [7:0][4:0]  bin_count,

  input  logic             readout_start,
  input  logic [11:0]      window_frame,
  output logic             read_done,

  input  logic             reply_valid,
  input  logic [63:0]      reply_data,
  input  logic             reply_last,
  output logic             reply_ready,

  output logic [63:0]      tx_data,
  output logic             tx_valid,
  output logic             tx_last,
  input  logic             tx_ready,

  output logic [15:0]      written_count,
  output logic [15:0]      full_count
);

  localparam int BINS = 8;

  typedef enum logic [1:0] {
    PHASE_IDLE = 2'd0,
    PHASE_READ = 2'd1,
    PHASE_TRAILER = 2'd2,
    PHASE_REPLY = 2'd3
  } phase_t;

  // write at the port, edge 10; the buffer captures it at edge 11
  logic        port_valid;
  logic        port_full;
  logic [6:0]  port_address;
  logic [61:0] port_stub;
  logic        port_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_full <= 1'b0;
    end else begin
      port_valid <= write_valid;
      port_full <= write_full;
    end
  end

  clock_gate u_port_gate (
    .clk(clk),
    .enable(write_valid),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_address <= write_address;
    port_stub <= write_stub;
  end

  // reorder buffer, address {bin, place}
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;

  reorder_ram u_reorder_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wen_in(port_valid),
    .waddr_in(port_address),
    .wdata_in({WORD_STUB, port_stub})
  );

  // port counters and the counts of the frame being written
  logic [7:0] frame_written;
  logic [7:0] frame_drops;
  logic       begin_frame;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_count <= 16'd0;
      full_count <= 16'd0;
      frame_written <= 8'd0;
      frame_drops <= 8'd0;
    end else begin
      written_count <= written_count + 16'(port_valid);
      full_count <= full_count + 16'(port_full);
      if (begin_frame) begin
        frame_written <= 8'd0;
        frame_drops <= 8'd0;
      end else begin
        frame_written <= frame_written + 8'(port_valid);
        frame_drops <= frame_drops + 8'(port_full & (frame_drops != 8'hFF));
      end
    end
  end

  // bin counts follow the crossbar pointers and are held from the start of a
  // readout to its last read, so the first address comes from local registers
  // in the cycle of the start, and the clear at the window advance is not seen
  phase_t     phase;
  logic       start_pending;
  logic       counts_hold;
  logic       counts_clk;
  logic [7:0][4:0] count;

  assign counts_hold = readout_start | start_pending | (phase == PHASE_READ);

  clock_gate u_counts_gate (
    .clk(clk),
    .enable(~counts_hold),
    .scan_en(scan_en),
    .gated_clk(counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    count <= bin_count;
  end

  logic [BINS-1:0] nonempty;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      nonempty[b] = count[b] != 5'd0;
    end
  end

  // upstream word: the buffer's read data or the word register, moved into
  // the output stage when its spare entry is empty
  logic        upstream_valid;
  logic        upstream_from_ram;
  logic [63:0] word_data;
  logic        word_last;
  logic [63:0] upstream_data;
  logic        upstream_last;
  logic        upstream_move;
  logic        issue_ok;
  logic        spare_valid;

  assign upstream_move = upstream_valid & ~spare_valid;
  assign issue_ok = ~upstream_valid | ~spare_valid;
  assign upstream_data = upstream_from_ram ? read_data : word_data;
  assign upstream_last = upstream_valid & ~upstream_from_ram & word_last;

  // a reply waits for the port to be between frames; a readout waits for a
  // reply that is pending when it would begin
  logic reply_pending;

  assign reply_pending = REPLIES & (reply_valid | (phase == PHASE_REPLY));
  assign begin_frame = (phase == PHASE_IDLE) & (readout_start | start_pending) & ~reply_pending;

  // read cursor; the first read is issued in the cycle the readout begins
  logic [2:0]      read_bin;
  logic [3:0]      read_place;
  logic [2:0]      first_bin;
  logic [2:0]      cursor_bin;
  logic [3:0]      cursor_place;
  logic            cursor_valid;
  logic            last_in_bin;
  logic [BINS-1:0] later;
  logic [2:0]      later_bin;
  logic            issue_read;

  always_comb begin
    first_bin = 3'd0;
    for (int b = BINS - 1; b >= 0; b--) begin
      if (nonempty[b]) begin
        first_bin = 3'(b);
      end
    end
  end

  assign cursor_bin = begin_frame ? first_bin : read_bin;
  assign cursor_place = begin_frame ? 4'd0 : read_place;
  assign cursor_valid = begin_frame ? (nonempty != '0) : (phase == PHASE_READ);
  assign last_in_bin = {1'b0, cursor_place} + 5'd1 == count[cursor_bin];

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      later[b] = nonempty[b] & (3'(b) > cursor_bin);
    end
    later_bin = 3'd0;
    for (int b = BINS - 1; b >= 0; b--) begin
      if (later[b]) begin
        later_bin = 3'(b);
      end
    end
  end

  assign issue_read = cursor_valid & issue_ok;
  assign read_enable = issue_read;
  assign read_address = {cursor_bin, cursor_place};

  // the last read of the frame, or the start of an empty one, releases the window
  logic last_read;
  logic empty_frame;

  assign last_read = issue_read & last_in_bin & (later == '0);
  assign empty_frame = begin_frame & (nonempty == '0);

  // trailer fields, taken when the readout begins
  logic [11:0] trailer_frame;
  logic [7:0]  trailer_written;
  logic [7:0]  trailer_drops;
  logic [63:0] trailer_word;
  logic        issue_trailer;

  always_ff @(posedge clk) begin
    if (begin_frame) begin
      trailer_frame <= window_frame;
      trailer_written <= frame_written;
      trailer_drops <= frame_drops;
    end
  end

  assign trailer_word = begin_frame ? {WORD_TRAILER, window_frame, frame_written, frame_drops, 34'd0}
                                    : {WORD_TRAILER, trailer_frame, trailer_written, trailer_drops, 34'd0};
  assign issue_trailer = issue_ok & ((phase == PHASE_TRAILER) | empty_frame);

  // replies of port 0, held in one register so that reply_ready is a flop
  logic        reply_held;
  logic [63:0] reply_hold_data;
  logic        reply_hold_last;
  logic        reply_take;
  logic        issue_reply;
  logic        reply_end;

  assign reply_take = reply_valid & reply_ready;
  assign issue_reply = (phase == PHASE_REPLY) & reply_held & issue_ok;
  assign reply_end = issue_reply & reply_hold_last;

  // the reply phase holds in the next cycle; reply_ready is derived from this
  // rather than from the full phase decode, which waits on the read cursor
  logic reply_stays;

  assign reply_stays = REPLIES & ((phase == PHASE_IDLE) & reply_pending | (phase == PHASE_REPLY) & ~reply_end);

  // phase
  phase_t phase_next;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (reply_pending) begin
          phase_next = PHASE_REPLY;
        end else if (begin_frame & ~issue_trailer) begin
          phase_next = empty_frame ? PHASE_TRAILER : (last_read ? PHASE_TRAILER : PHASE_READ);
        end
      end
      PHASE_READ: begin
        if (last_read) begin
          phase_next = PHASE_TRAILER;
        end
      end
      PHASE_TRAILER: begin
        if (issue_trailer) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        if (reply_end) begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      start_pending <= 1'b0;
      read_done <= 1'b0;
      reply_held <= 1'b0;
      reply_ready <= 1'b0;
    end else begin
      phase <= phase_next;
      start_pending <= (start_pending | readout_start) & ~begin_frame;
      read_done <= last_read | empty_frame;
      reply_held <= reply_take | reply_held & ~issue_reply;
      reply_ready <= reply_stays & ~reply_take & ~(reply_held & ~issue_reply);
    end
  end

  always_ff @(posedge clk) begin
    if (reply_take) begin
      reply_hold_data <= reply_data;
      reply_hold_last <= reply_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      if (~last_in_bin) begin
        read_bin <= cursor_bin;
        read_place <= cursor_place + 4'd1;
      end else begin
        read_bin <= later_bin;
        read_place <= 4'd0;
      end
    end else if (begin_frame) begin
      read_bin <= first_bin;
      read_place <= 4'd0;
    end
  end

  // word register and upstream state
  logic issue_word;

  assign issue_word = issue_trailer | issue_reply;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upstream_valid <= 1'b0;
      upstream_from_ram <= 1'b0;
    end else begin
      upstream_valid <= issue_read | issue_word | upstream_valid & ~upstream_move;
      if (issue_read | issue_word) begin
        upstream_from_ram <= issue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_trailer) begin
      word_data <= trailer_word;
      word_last <= 1'b1;
    end else if (issue_reply) begin
      word_data <= reply_hold_data;
      word_last <= reply_hold_last;
    end
  end

  // output stage: txN_ready drives only the output register's enable and
  // the spare entry's valid bit; everything above sees spare_valid, a register
  logic        output_load;
  logic [63:0] spare_data;
  logic        spare_last;

  assign output_load = ~tx_valid | tx_ready;

  always_ff @(posedge clk) begin
    if (!reset_pin_n | !reset_n) begin
      tx_valid <= 1'b0;
    end else if (output_load) begin
      tx_valid <= spare_valid | upstream_move;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= ~output_load & (spare_valid | upstream_move);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_pin_n | !reset_n) begin
      tx_last <= 1'b0;
    end else if (output_load) begin
      tx_last <= spare_valid ? spare_last : upstream_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      tx_data <= spare_valid ? spare_data : upstream_data;
    end
  end

  always_ff @(posedge clk) begin
    if (upstream_move) begin
      spare_data <= upstream_data;
      spare_last <= upstream_last;
    end
  end

endmodule
