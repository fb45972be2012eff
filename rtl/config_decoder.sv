module config_decoder
  import stub_router_pkg::*;
#(
  parameter int PIPELINES = 4
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  input  logic                       config_valid,
  input  logic [31:0]                config_word,
  input  logic                       config_item,
  output logic                       config_ready,

  output logic [PIPELINES-1:0]       slot_valid,
  output logic [1:0]                 slot_op,
  output logic [8:0]                 slot_address,
  output logic [63:0]                slot_data,
  input  logic [PIPELINES-1:0]       read_valid,
  input  logic [PIPELINES-1:0][63:0] read_data,
  input  logic [PIPELINES-1:0]       nosector,

  output logic [7:0]                 link_enable,
  output logic [15:0]                timeout,
  input  logic [11:0]                window_frame,
  input  logic [7:0]                 error_timeout,
  input  logic [7:0]                 error_protocol,

  output logic [1:0]                 link_counter_select,
  input  logic [7:0][15:0]           link_counter,
  input  logic [5:0][15:0]           port_written,
  input  logic [5:0][15:0]           port_full,

  output logic                       reply_valid,
  output logic [63:0]                reply_data,
  output logic                       reply_last,
  input  logic                       reply_ready,

  output logic                       err
);

  typedef enum logic [2:0] {
    PHASE_IDLE = 3'd0,
    PHASE_EXECUTE = 3'd1,
    PHASE_WAIT_READ = 3'd2,
    PHASE_WAIT_COUNTER = 3'd3,
    PHASE_REPLY = 3'd4,
    PHASE_SETTLE = 3'd5,
    PHASE_CHECK = 3'd6
  } phase_t;

  // boundary slots must be further apart than the five pipeline stages
  // that carry a boundary write to the sector compare
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  // incoming words
  logic [3:0] word_type;
  logic       word_header;
  logic       word_continuation;
  logic [3:0] word_opcode;
  logic       opcode_known;
  logic       opcode_read;
  logic [1:0] word_index;

  assign word_type = config_word[31:28];
  assign word_header = config_valid & (word_type == CONTROL_HEADER);
  assign word_continuation = config_valid & (word_type == CONTROL_CONTINUATION);
  assign word_opcode = config_word[27:24];
  assign opcode_known = (word_opcode >= OPCODE_TABLE_WRITE) && (word_opcode <= OPCODE_REGISTER_READ);
  assign opcode_read = (word_opcode == OPCODE_TABLE_READ) || (word_opcode == OPCODE_REGISTER_READ);
  assign word_index = config_word[17:16];

  // packet assembly
  logic        seen_header;
  logic        packet_open;
  logic [3:0]  packet_opcode;
  logic [8:0]  packet_address;
  logic [1:0]  packet_index;
  logic [63:0] packet_data;
  logic        packet_complete;
  logic        packet_error;
  logic        continuation_accepted;
  logic        continuation_last;

  assign continuation_accepted = word_continuation & seen_header & packet_open & (word_index == packet_index);
  assign continuation_last = (packet_opcode == OPCODE_REGISTER_WRITE) | (packet_index == 2'd3);

  always_comb begin
    packet_complete = 1'b0;
    packet_error = 1'b0;
    if (word_header) begin
      packet_error = packet_open | ~opcode_known;
      packet_complete = opcode_known & opcode_read;
    end else if (word_continuation) begin
      packet_error = seen_header & ~continuation_accepted;
      packet_complete = continuation_accepted & continuation_last;
    end else if (config_item) begin
      packet_error = packet_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seen_header <= 1'b0;
      packet_open <= 1'b0;
      packet_index <= 2'd0;
    end else begin
      if (word_header) begin
        seen_header <= 1'b1;
        packet_open <= opcode_known & ~opcode_read;
        packet_index <= 2'd0;
      end else if (continuation_accepted) begin
        packet_open <= ~continuation_last;
        packet_index <= packet_index + 2'd1;
      end else if (packet_error) begin
        packet_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_header) begin
      packet_opcode <= word_opcode;
      packet_address <= config_word[8:0];
    end
  end

  // request phase
  phase_t     phase;
  phase_t     phase_next;
  logic [2:0] settle_count;
  logic       counter_wait;

  // pipeline of the addressed link
  logic [PIPELINES-1:0] request_pipeline;

  always_comb begin
    request_pipeline = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (packet_address[8:6] == link[2:0]) begin
        request_pipeline[link_pipeline(PIPELINES, link)] = 1'b1;
      end
    end
  end

  // register address decode
  logic [7:0] register_address;
  logic       address_boundary;
  logic       address_link_counter;
  logic       address_port_counter;
  logic       address_readable;
  logic       address_writable;
  logic [2:0] boundary_index;

  assign register_address = packet_address[7:0];
  assign address_boundary = (register_address >= REGISTER_LO0) && (register_address <= REGISTER_HI2);
  assign address_link_counter = (register_address >= REGISTER_ACCEPTED) && (register_address < REGISTER_WRITTEN);
  assign address_port_counter = ((register_address[7:3] == REGISTER_WRITTEN[7:3]) || (register_address[7:3] == REGISTER_FULL[7:3]))
                              && (register_address[2:0] < 3'(PORTS));
  assign address_writable = (register_address <= REGISTER_TIMEOUT) || address_boundary;
  assign address_readable = (register_address <= REGISTER_HI2) || address_link_counter || address_port_counter
                          || (register_address == REGISTER_NOSECTOR);
  assign boundary_index = 3'(register_address[3:0] - REGISTER_LO0[3:0]);

  // boundary set with the written value, refused when a point lies in all
  // three sectors, which is every lo at or below every hi
  logic [5:0][13:0] boundary;
  logic [5:0][13:0] boundary_candidate;
  logic             boundary_overlap;
  logic             boundary_refused;

  always_comb begin
    boundary_candidate = boundary;
    boundary_candidate[boundary_index] = packet_data[13:0];
    boundary_overlap = 1'b1;
    for (int lo = 0; lo < SECTORS; lo++) begin
      for (int hi = 0; hi < SECTORS; hi++) begin
        boundary_overlap = boundary_overlap & (boundary_candidate[2 * lo] <= boundary_candidate[2 * hi + 1]);
      end
    end
  end

  // the check phase gives the comparison a cycle of its own
  always_ff @(posedge clk) begin
    boundary_refused <= boundary_overlap;
  end

  // register writes
  logic execute;
  logic register_write;
  logic register_read;
  logic write_error;
  logic write_link_enable;
  logic write_timeout;
  logic write_boundary;
  logic clear_error;
  logic refused;
  logic read_unknown;

  assign execute = phase == PHASE_EXECUTE;
  assign register_write = execute & (packet_opcode == OPCODE_REGISTER_WRITE);
  assign register_read = execute & (packet_opcode == OPCODE_REGISTER_READ);
  assign clear_error = register_write & (register_address == REGISTER_ERROR);
  assign write_link_enable = register_write & (register_address == REGISTER_LINK_ENABLE);
  assign write_timeout = register_write & (register_address == REGISTER_TIMEOUT) & (packet_data[15:0] != 16'd0);
  assign write_boundary = register_write & address_boundary & ~boundary_refused;
  assign refused = register_write & (register_address == REGISTER_TIMEOUT) & (packet_data[15:0] == 16'd0)
                 | register_write & address_boundary & boundary_refused;
  assign write_error = register_write & ~address_writable;
  assign read_unknown = register_read & ~address_readable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_enable <= LINK_ENABLE_RESET;
      timeout <= TIMEOUT_RESET;
      boundary <= BOUNDARY_RESET;
    end else begin
      if (write_link_enable) begin
        link_enable <= packet_data[7:0];
      end
      if (write_timeout) begin
        timeout <= packet_data[15:0];
      end
      if (write_boundary) begin
        boundary[boundary_index] <= packet_data[13:0];
      end
    end
  end

  // error causes, a set in the cycle of a clear wins
  logic [3:0] error_cause;
  logic [3:0] error_set;
  logic [3:0] error_next;

  assign error_set[ERROR_TIMEOUT] = |error_timeout;
  assign error_set[ERROR_PROTOCOL] = |error_protocol;
  assign error_set[ERROR_CONFIGURATION] = packet_error | write_error | read_unknown;
  assign error_set[ERROR_BOUNDARY] = refused;
  assign error_next = error_cause & ~({4{clear_error}} & packet_data[3:0]) | error_set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_cause <= 4'd0;
      err <= 1'b0;
    end else begin
      error_cause <= error_next;
      err <= |error_next;
    end
  end

  // stubs in no sector, all pipelines
  logic [15:0] nosector_count;
  logic [2:0]  nosector_sum;

  always_comb begin
    nosector_sum = 3'd0;
    for (int k = 0; k < PIPELINES; k++) begin
      nosector_sum = nosector_sum + 3'(nosector[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nosector_count <= 16'd0;
    end else begin
      nosector_count <= nosector_count + 16'(nosector_sum);
    end
  end

  // register read value
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    if (register_address == REGISTER_ERROR) begin
      read_value = 16'(error_cause);
    end else if (register_address == REGISTER_LINK_ENABLE) begin
      read_value = 16'(link_enable);
    end else if (register_address == REGISTER_TIMEOUT) begin
      read_value = timeout;
    end else if (register_address == REGISTER_WINDOW) begin
      read_value = 16'(window_frame);
    end else if (address_boundary) begin
      read_value = 16'(boundary[boundary_index]);
    end else if (address_link_counter) begin
      read_value = link_counter[register_address[2:0]];
    end else if (address_port_counter && (register_address[7:3] == REGISTER_WRITTEN[7:3])) begin
      read_value = port_written[register_address[2:0]];
    end else if (address_port_counter) begin
      read_value = port_full[register_address[2:0]];
    end else if (register_address == REGISTER_NOSECTOR) begin
      read_value = nosector_count;
    end
  end

  // table read data from the addressed pipeline
  logic        table_data_valid;
  logic [63:0] table_data;

  always_comb begin
    table_data_valid = 1'b0;
    table_data = '0;
    for (int k = 0; k < PIPELINES; k++) begin
      table_data_valid = table_data_valid | request_pipeline[k] & read_valid[k];
      table_data = table_data | {64{request_pipeline[k]}} & read_data[k];
    end
  end

  // phase sequence
  logic reply_taken;
  logic reply_first;
  logic reply_second;

  assign reply_taken = reply_valid & reply_ready;
  assign reply_first = (phase == PHASE_WAIT_READ) & table_data_valid | (phase == PHASE_WAIT_COUNTER) & counter_wait;
  assign reply_second = reply_taken & ~reply_last;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (packet_complete) begin
          phase_next = PHASE_CHECK;
        end
      end
      PHASE_CHECK: begin
        phase_next = PHASE_EXECUTE;
      end
      PHASE_EXECUTE: begin
        if (packet_opcode == OPCODE_TABLE_READ) begin
          phase_next = PHASE_WAIT_READ;
        end else if (packet_opcode == OPCODE_REGISTER_READ) begin
          phase_next = PHASE_WAIT_COUNTER;
        end else if ((packet_opcode == OPCODE_TABLE_WRITE) | write_boundary) begin
          phase_next = PHASE_SETTLE;
        end else begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_WAIT_READ: begin
        if (table_data_valid) begin
          phase_next = PHASE_REPLY;
        end
      end
      PHASE_WAIT_COUNTER: begin
        if (counter_wait) begin
          phase_next = PHASE_REPLY;
        end
      end
      PHASE_REPLY: begin
        if (reply_taken & reply_last) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        if (settle_count == 3'd0) begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      settle_count <= 3'd0;
      counter_wait <= 1'b0;
      config_ready <= 1'b0;
    end else begin
      phase <= phase_next;
      settle_count <= execute ? SETTLE_CYCLES : settle_count - 3'(settle_count != 3'd0);
      counter_wait <= phase == PHASE_WAIT_COUNTER;
      config_ready <= phase_next == PHASE_IDLE;
    end
  end

  // configuration slots
  logic slot_issue;
  logic slot_clk;

  assign slot_issue = execute & ((packet_opcode == OPCODE_TABLE_WRITE) | (packet_opcode == OPCODE_TABLE_READ))
                    | write_boundary;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else if (write_boundary) begin
      slot_valid <= '1;
    end else if (slot_issue) begin
      slot_valid <= request_pipeline;
    end else begin
      slot_valid <= '0;
    end
  end

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(execute),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (packet_opcode == OPCODE_TABLE_WRITE) begin
      slot_op <= SLOT_TABLE_WRITE;
      slot_address <= packet_address;
      slot_data <= packet_data;
    end else if (packet_opcode == OPCODE_TABLE_READ) begin
      slot_op <= SLOT_TABLE_READ;
      slot_address <= packet_address;
      slot_data <= packet_data;
    end else begin
      slot_op <= SLOT_BOUNDARY;
      slot_address <= 9'(boundary_index);
      slot_data <= 64'(packet_data[13:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (register_read) begin
      link_counter_select <= 2'(register_address[5:3] - 3'd2);
    end
  end

  // packet data, also the store of the value a read returns
  logic packet_clk;
  logic packet_load;

  assign packet_load = continuation_accepted | reply_first;

  clock_gate u_packet_gate (
    .clk(clk),
    .enable(packet_load),
    .scan_en(scan_en),
    .gated_clk(packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (reply_first) begin
      packet_data <= (phase == PHASE_WAIT_READ) ? table_data : 64'(read_value);
    end else if (packet_opcode == OPCODE_REGISTER_WRITE) begin
      packet_data[15:0] <= config_word[15:0];
    end else begin
      case (packet_index)
        2'd0: packet_data[63:48] <= config_word[15:0];
        2'd1: packet_data[47:32] <= config_word[15:0];
        2'd2: packet_data[31:16] <= config_word[15:0];
        default: packet_data[15:0] <= config_word[15:0];
      endcase
    end
  end

  // replies to port 0
  logic [9:0] reply_address;
  logic       table_reply;
  logic       reply_clk;

  assign table_reply = packet_opcode == OPCODE_TABLE_READ;
  assign reply_address = table_reply ? {1'b0, packet_address} : {2'b00, packet_address[7:0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reply_valid <= 1'b0;
      reply_last <= 1'b0;
    end else if (reply_first) begin
      reply_valid <= 1'b1;
      reply_last <= ~table_reply;
    end else if (reply_second) begin
      reply_last <= 1'b1;
    end else if (reply_taken) begin
      reply_valid <= 1'b0;
      reply_last <= 1'b0;
    end
  end

  clock_gate u_reply_gate (
    .clk(clk),
    .enable(reply_first | reply_second),
    .scan_en(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (reply_first & table_reply) begin
      reply_data <= {WORD_REPLY, packet_opcode, reply_address, 8'd0, 8'd0, table_data[63:32]};
    end else if (reply_first) begin
      reply_data <= {WORD_REPLY, packet_opcode, reply_address, 8'd0, 8'd0, 16'd0, read_value};
    end else begin
      reply_data <= {WORD_REPLY, packet_opcode, reply_address, 8'd1, 8'd0, packet_data[31:0]};
    end
  end

endmodule
