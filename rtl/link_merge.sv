module link_merge
  import stub_router_pkg::*;
#(
  parameter int PIPELINES = 4,
  parameter int PIPELINE = 0,
  localparam int LINK_COUNT = pipeline_link_count(PIPELINES, PIPELINE),
  localparam int FIRST_LINK = pipeline_first_link(PIPELINES, PIPELINE)
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  input  logic [11:0]                 window_frame_in,
  input  logic                        window_open_in,
  output logic [11:0]                 window_frame,
  output logic                        window_open,
  output logic                        window_moved,

  input  logic [LINK_COUNT-1:0]       request_candidate,
  input  logic [LINK_COUNT-1:0]       request_valid,
  input  logic [LINK_COUNT-1:0]       request_marker,
  input  logic [LINK_COUNT-1:0][11:0] request_frame,
  input  logic [LINK_COUNT-1:0][31:0] request_stub,
  input  logic [LINK_COUNT-1:0]       request_in_window,
  input  logic [LINK_COUNT-1:0]       request_below,
  output logic [LINK_COUNT-1:0]       grant,
  output logic [LINK_COUNT-1:0]       drop,

  input  logic [1:0]                  credit_return,
  input  logic                        nosector,

  input  logic                        slot_valid,
  input  logic [1:0]                  slot_op,
  input  logic [8:0]                  slot_address,
  input  logic [63:0]                 slot_data,

  output logic                        merge_valid,
  output logic                        merge_marker,
  output logic [11:0]                 merge_frame,
  output logic [8:0]                  merge_address,
  output logic [31:0]                 merge_stub,
  output logic                        merge_table_write,
  output logic                        merge_table_read,
  output logic                        merge_boundary_write,
  output logic [63:0]                 merge_data
);

  localparam int INDEX_BITS = (LINK_COUNT > 2) ? 2 : 1;

  // local copy of the window, with a flag in the first cycle of a new F
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_frame <= 12'd0;
      window_open <= 1'b0;
      window_moved <= 1'b0;
    end else begin
      window_frame <= window_frame_in;
      window_open <= window_open_in;
      window_moved <= window_frame_in != window_frame;
    end
  end

  // configuration slot, registered here so that it stops the links from a
  // local flop; address and data are still held by config_decoder
  logic       slot_pending;
  logic [1:0] slot_kind;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_pending <= 1'b0;
    end else begin
      slot_pending <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      slot_kind <= slot_op;
    end
  end

  // credits
  logic [CREDIT_BITS-1:0] credit;
  logic [1:0]             credit_returned;
  logic                   credit_available;

  assign credit_available = credit != '0;

  // round robin over the links
  logic [LINK_COUNT-1:0] eligible;
  logic [LINK_COUNT-1:0] choice;
  logic [INDEX_BITS-1:0] choice_index;
  logic [INDEX_BITS-1:0] pointer;
  logic                  admit;

  // window gate: F and F + 1 compete for the slot, later frames wait, and
  // earlier ones are dropped; a link acts on grant or drop only with its
  // request_valid, which settles later than the candidate
  assign eligible = request_candidate & request_in_window & {LINK_COUNT{window_open & credit_available & ~slot_pending}};

  always_comb begin
    logic found;
    found = 1'b0;
    choice = '0;
    choice_index = '0;
    for (int offset = 0; offset < LINK_COUNT; offset++) begin
      for (int n = 0; n < LINK_COUNT; n++) begin
        if (!found && eligible[n] && (n == (int'(pointer) + offset) % LINK_COUNT)) begin
          found = 1'b1;
          choice[n] = 1'b1;
          choice_index = INDEX_BITS'(n);
        end
      end
    end
  end

  assign grant = choice;
  assign drop = request_below & {LINK_COUNT{window_open}};
  assign admit = |(choice & request_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= '0;
    end else if (admit) begin
      pointer <= (int'(choice_index) == LINK_COUNT - 1) ? '0 : choice_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= CREDIT_BITS'(OB_ENTRIES);
      credit_returned <= 2'd0;
    end else begin
      credit <= credit + CREDIT_BITS'(credit_returned) + CREDIT_BITS'(nosector) - CREDIT_BITS'(admit);
      credit_returned <= credit_return;
    end
  end

  // selected item
  logic        chosen_marker;
  logic [11:0] chosen_frame;
  logic [31:0] chosen_stub;
  logic [2:0]  chosen_link;

  always_comb begin
    chosen_marker = 1'b0;
    chosen_frame = '0;
    chosen_stub = '0;
    for (int n = 0; n < LINK_COUNT; n++) begin
      chosen_marker = chosen_marker | choice[n] & request_marker[n];
      chosen_frame = chosen_frame | {12{choice[n]}} & request_frame[n];
      chosen_stub = chosen_stub | {32{choice[n]}} & request_stub[n];
    end
  end

  assign chosen_link = 3'(FIRST_LINK) + 3'(choice_index);

  // merge register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
      merge_table_write <= 1'b0;
      merge_table_read <= 1'b0;
      merge_boundary_write <= 1'b0;
    end else begin
      merge_valid <= admit;
      merge_table_write <= slot_pending & (slot_kind == SLOT_TABLE_WRITE);
      merge_table_read <= slot_pending & (slot_kind == SLOT_TABLE_READ);
      merge_boundary_write <= slot_pending & (slot_kind == SLOT_BOUNDARY);
    end
  end

  always_ff @(posedge clk) begin
    merge_marker <= chosen_marker;
    merge_frame <= chosen_frame;
    merge_stub <= chosen_stub;
    merge_address <= slot_pending ? slot_address : {chosen_link, chosen_stub[31:26]};
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(slot_pending),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    merge_data <= slot_data;
  end

endmodule
