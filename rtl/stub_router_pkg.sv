package stub_router_pkg;

  // sizes
  localparam int LINKS = 8;
  localparam int PORTS = 6;
  localparam int SECTORS = 3;
  localparam int TABLES = 4;
  localparam int OB_ENTRIES = 16;
  localparam int BIN_DEPTH = 16;
  localparam int FRAME_BITS = 12;
  localparam int TIMER_BITS = 16;
  localparam int COUNTER_BITS = 16;
  localparam int CREDIT_BITS = 5;

  // link states
  typedef enum logic [1:0] {
    LINK_SYNC = 2'd0,
    LINK_RUN = 2'd1,
    LINK_SKIP = 2'd2,
    LINK_OFF = 2'd3
  } link_state_t;

  // control word types, bits 31:28
  localparam logic [3:0] CONTROL_MARKER = 4'd1;
  localparam logic [3:0] CONTROL_HEADER = 4'd2;
  localparam logic [3:0] CONTROL_CONTINUATION = 4'd3;

  // packet opcodes, header bits 27:24
  localparam logic [3:0] OPCODE_TABLE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_TABLE_READ = 4'd2;
  localparam logic [3:0] OPCODE_REGISTER_WRITE = 4'd3;
  localparam logic [3:0] OPCODE_REGISTER_READ = 4'd4;

  // configuration slot kinds
  localparam logic [1:0] SLOT_TABLE_WRITE = 2'd1;
  localparam logic [1:0] SLOT_TABLE_READ = 2'd2;
  localparam logic [1:0] SLOT_BOUNDARY = 2'd3;

  // transmit word types, bits 63:62
  localparam logic [1:0] WORD_STUB = 2'd0;
  localparam logic [1:0] WORD_TRAILER = 2'd1;
  localparam logic [1:0] WORD_REPLY = 2'd2;

  // register addresses
  localparam logic [7:0] REGISTER_ERROR = 8'h00;
  localparam logic [7:0] REGISTER_LINK_ENABLE = 8'h01;
  localparam logic [7:0] REGISTER_TIMEOUT = 8'h02;
  localparam logic [7:0] REGISTER_WINDOW = 8'h03;
  localparam logic [7:0] REGISTER_LO0 = 8'h04;
  localparam logic [7:0] REGISTER_HI2 = 8'h09;
  localparam logic [7:0] REGISTER_ACCEPTED = 8'h10;
  localparam logic [7:0] REGISTER_DROPPED = 8'h18;
  localparam logic [7:0] REGISTER_SUBSTITUTE = 8'h20;
  localparam logic [7:0] REGISTER_WRITTEN = 8'h28;
  localparam logic [7:0] REGISTER_FULL = 8'h30;
  localparam logic [7:0] REGISTER_NOSECTOR = 8'h38;

  // error cause bits
  localparam int ERROR_TIMEOUT = 0;
  localparam int ERROR_PROTOCOL = 1;
  localparam int ERROR_CONFIGURATION = 2;
  localparam int ERROR_BOUNDARY = 3;

  // register values after reset
  localparam logic [7:0] LINK_ENABLE_RESET = 8'hFF;
  localparam logic [15:0] TIMEOUT_RESET = 16'd1024;
  localparam logic [6*14-1:0] BOUNDARY_RESET = {14'd16383, 14'd10240, 14'd11263, 14'd5120, 14'd6143, 14'd0};

  // link counter selects
  localparam logic [1:0] COUNT_ACCEPTED = 2'd0;
  localparam logic [1:0] COUNT_DROPPED = 2'd1;
  localparam logic [1:0] COUNT_SUBSTITUTE = 2'd2;

  // pipeline that serves a link
  function automatic int link_pipeline(int pipelines, int link);
    if (pipelines == 4) begin
      return link / 2;
    end
    if (pipelines == 2) begin
      return link / 4;
    end
    if (link < 4) begin
      return 0;
    end
    if (link < 6) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic int pipeline_first_link(int pipelines, int pipeline);
    if (pipelines == 4) begin
      return 2 * pipeline;
    end
    if (pipelines == 2) begin
      return 4 * pipeline;
    end
    if (pipeline == 0) begin
      return 0;
    end
    return 2 * pipeline + 2;
  endfunction

  function automatic int pipeline_link_count(int pipelines, int pipeline);
    if (pipelines == 4) begin
      return 2;
    end
    if (pipelines == 2) begin
      return 4;
    end
    if (pipeline == 0) begin
      return 4;
    end
    return 2;
  endfunction

  // table j holds links 2j and 2j + 1 whatever the pipeline count
  function automatic int link_table(int link);
    return link / 2;
  endfunction

  function automatic int pipeline_first_table(int pipelines, int pipeline);
    return pipeline_first_link(pipelines, pipeline) / 2;
  endfunction

  function automatic int pipeline_table_count(int pipelines, int pipeline);
    return pipeline_link_count(pipelines, pipeline) / 2;
  endfunction

  function automatic int table_pipeline(int pipelines, int table_index);
    return link_pipeline(pipelines, 2 * table_index);
  endfunction

  function automatic int table_local(int pipelines, int table_index);
    return table_index - pipeline_first_table(pipelines, table_pipeline(pipelines, table_index));
  endfunction

endpackage
