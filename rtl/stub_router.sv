module stub_router
  import stub_router_pkg::*;
#(
  parameter int PIPELINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic        err,

  input  logic [31:0] rx0_data,
  input  logic        rx0_frame,
  input  logic        rx0_valid,
  output logic        rx0_ready,

  input  logic [31:0] rx1_data,
  input  logic        rx1_frame,
  input  logic        rx1_valid,
  output logic        rx1_ready,

  input  logic [31:0] rx2_data,
  input  logic        rx2_frame,
  input  logic        rx2_valid,
  output logic        rx2_ready,

  input  logic [31:0] rx3_data,
  input  logic        rx3_frame,
  input  logic        rx3_valid,
  output logic        rx3_ready,

  input  logic [31:0] rx4_data,
  input  logic        rx4_frame,
  input  logic        rx4_valid,
  output logic        rx4_ready,

  input  logic [31:0] rx5_data,
  input  logic        rx5_frame,
  input  logic        rx5_valid,
  output logic        rx5_ready,

  input  logic [31:0] rx6_data,
  input  logic        rx6_frame,
  input  logic        rx6_valid,
  output logic        rx6_ready,

  input  logic [31:0] rx7_data,
  input  logic        rx7_frame,
  input  logic        rx7_valid,
  output logic        rx7_ready,

  output logic [63:0] tx0_data,
  output logic        tx0_last,
  output logic        tx0_valid,
  input  logic        tx0_ready,

  output logic [63:0] tx1_data,
  output logic        tx1_last,
  output logic        tx1_valid,
  input  logic        tx1_ready,

  output logic [63:0] tx2_data,
  output logic        tx2_last,
  output logic        tx2_valid,
  input  logic        tx2_ready,

  output logic [63:0] tx3_data,
  output logic        tx3_last,
  output logic        tx3_valid,
  input  logic        tx3_ready,

  output logic [63:0] tx4_data,
  output logic        tx4_last,
  output logic        tx4_valid,
  input  logic        tx4_ready,

  output logic [63:0] tx5_data,
  output logic        tx5_last,
  output logic        tx5_valid,
  input  logic        tx5_ready
);

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // link pins
  logic [LINKS-1:0][31:0] rx_data;
  logic [LINKS-1:0]       rx_frame;
  logic [LINKS-1:0]       rx_valid;
  logic [LINKS-1:0]       rx_ready;
  logic [PORTS-1:0][63:0] tx_data;
  logic [PORTS-1:0]       tx_last;
  logic [PORTS-1:0]       tx_valid;
  logic [PORTS-1:0]       tx_ready;

  assign rx_data[0] = rx0_data;
  assign rx_frame[0] = rx0_frame;
  assign rx_valid[0] = rx0_valid;
  assign rx0_ready = rx_ready[0];
  assign rx_data[1] = rx1_data;
  assign rx_frame[1] = rx1_frame;
  assign rx_valid[1] = rx1_valid;
  assign rx1_ready = rx_ready[1];
  assign rx_data[2] = rx2_data;
  assign rx_frame[2] = rx2_frame;
  assign rx_valid[2] = rx2_valid;
  assign rx2_ready = rx_ready[2];
  assign rx_data[3] = rx3_data;
  assign rx_frame[3] = rx3_frame;
  assign rx_valid[3] = rx3_valid;
  assign rx3_ready = rx_ready[3];
  assign rx_data[4] = rx4_data;
  assign rx_frame[4] = rx4_frame;
  assign rx_valid[4] = rx4_valid;
  assign rx4_ready = rx_ready[4];
  assign rx_data[5] = rx5_data;
  assign rx_frame[5] = rx5_frame;
  assign rx_valid[5] = rx5_valid;
  assign rx5_ready = rx_ready[5];
  assign rx_data[6] = rx6_data;
  assign rx_frame[6] = rx6_frame;
  assign rx_valid[6] = rx6_valid;
  assign rx6_ready = rx_ready[6];
  assign rx_data[7] = rx7_data;
  assign rx_frame[7] = rx7_frame;
  assign rx_valid[7] = rx7_valid;
  assign rx7_ready = rx_ready[7];

  assign tx0_data = tx_data[0];
  assign tx0_last = tx_last[0];
  assign tx0_valid = tx_valid[0];
  assign tx_ready[0] = tx0_ready;
  assign tx1_data = tx_data[1];
  assign tx1_last = tx_last[1];
  assign tx1_valid = tx_valid[1];
  assign tx_ready[1] = tx1_ready;
  assign tx2_data = tx_data[2];
  assign tx2_last = tx_last[2];
  assign tx2_valid = tx_valid[2];
  assign tx_ready[2] = tx2_ready;
  assign tx3_data = tx_data[3];
  assign tx3_last = tx_last[3];
  assign tx3_valid = tx_valid[3];
  assign tx_ready[3] = tx3_ready;
  assign tx4_data = tx_data[4];
  assign tx4_last = tx_last[4];
  assign tx4_valid = tx_valid[4];
  assign tx_ready[4] = tx4_ready;
  assign tx5_data = tx_data[5];
  assign tx5_last = tx_last[5];
  assign tx5_valid = tx_valid[5];
  assign tx_ready[5] = tx5_ready;

  // reset pin register; every unit takes one more register of its own
  logic reset_pin_q;

  always_ff @(posedge clk) begin
    reset_pin_q <= rst_n;
  end

  // links to merges
  logic [LINKS-1:0]       request_candidate;
  logic [LINKS-1:0]       request_valid;
  logic [LINKS-1:0]       request_marker;
  logic [LINKS-1:0][11:0] request_frame;
  logic [LINKS-1:0][31:0] request_stub;
  logic [LINKS-1:0]       request_in_window;
  logic [LINKS-1:0]       request_below;
  logic [LINKS-1:0]       link_grant;
  logic [LINKS-1:0]       link_drop;

  // links to configuration and frame control
  logic [LINKS-1:0]       config_valid;
  logic [LINKS-1:0][31:0] config_word;
  logic [LINKS-1:0]       config_item;
  logic                   config_ready;
  logic [LINKS-1:0][15:0] link_counter;
  logic [LINKS-1:0]       report_valid;
  logic [LINKS-1:0][11:0] report_frame;
  logic [LINKS-1:0]       error_timeout;
  logic [LINKS-1:0]       error_protocol;

  // configuration registers and slots
  logic [LINKS-1:0]       link_enable;
  logic [15:0]            timeout;
  logic [1:0]             link_counter_select;
  logic [PIPELINES-1:0]   slot_valid;
  logic [1:0]             slot_op;
  logic [8:0]             slot_address;
  logic [63:0]            slot_data;
  logic [PIPELINES-1:0]   read_valid;
  logic [PIPELINES-1:0][63:0] read_data;
  logic [PIPELINES-1:0]   nosector;
  logic                   reply_valid;
  logic [63:0]            reply_data;
  logic                   reply_last;

  // window, kept by frame_control and copied by every merge
  logic [11:0]                window_frame;
  logic                       window_open;
  logic [PIPELINES-1:0][11:0] merge_window_frame;
  logic [PIPELINES-1:0]       merge_window_open;
  logic [PIPELINES-1:0]       merge_window_moved;

  // transform tables
  logic [TABLES-1:0]       table_ce;
  logic [TABLES-1:0]       table_we;
  logic [TABLES-1:0][6:0]  table_address;
  logic [TABLES-1:0][63:0] table_write_data;
  logic [TABLES-1:0][63:0] table_read_data;

  // output buffers to the crossbar and frame control
  logic [2*PIPELINES-1:0][5:0]  buffer_request;
  logic [2*PIPELINES-1:0][2:0]  buffer_bin;
  logic [2*PIPELINES-1:0][61:0] buffer_stub;
  logic [2*PIPELINES-1:0][5:0]  buffer_grant;
  logic [PIPELINES-1:0][2:0]      marker_valid;
  logic [PIPELINES-1:0][2:0][2:0] marker_link;
  logic [PIPELINES-1:0][2:0]      marker_slot;

  // crossbar and frame control to the ports
  logic [PORTS-1:0]            readout_start;
  logic [PORTS-1:0]            readout_end;
  logic [PORTS-1:0]            write_valid;
  logic [PORTS-1:0][6:0]       write_address;
  logic [PORTS-1:0][61:0]      write_stub;
  logic [PORTS-1:0]            write_full;
  logic [PORTS-1:0][7:0][4:0]  bin_count;
  logic [PORTS-1:0]            read_done;
  logic [PORTS-1:0]            reply_ready;
  logic [PORTS-1:0][15:0]      port_written;
  logic [PORTS-1:0][15:0]      port_full;

  // link inputs
  for (genvar i = 0; i < LINKS; i++) begin : g_link
    localparam int PIPELINE = link_pipeline(PIPELINES, i);

    logic link_reset_q;

    always_ff @(posedge clk) begin
      link_reset_q <= reset_pin_q;
    end

    link_input #(
      .LINK(i)
    ) u_link_input (
      .clk(clk),
      .reset_n(link_reset_q),
      .reset_pin_n(reset_pin_q),
      .scan_en(scan_en),
      .rx_data(rx_data[i]),
      .rx_frame(rx_frame[i]),
      .rx_valid(rx_valid[i]),
      .rx_ready(rx_ready[i]),
      .request_candidate(request_candidate[i]),
      .request_valid(request_valid[i]),
      .request_marker(request_marker[i]),
      .request_frame(request_frame[i]),
      .request_stub(request_stub[i]),
      .request_in_window(request_in_window[i]),
      .request_below(request_below[i]),
      .grant(link_grant[i]),
      .drop(link_drop[i]),
      .window_frame(merge_window_frame[PIPELINE]),
      .window_open(merge_window_open[PIPELINE]),
      .window_moved(merge_window_moved[PIPELINE]),
      .link_enable(link_enable[i]),
      .timeout(timeout),
      .config_ready((i == 0) ? config_ready : 1'b0),
      .config_valid(config_valid[i]),
      .config_word(config_word[i]),
      .config_item(config_item[i]),
      .counter_select(link_counter_select),
      .counter_value(link_counter[i]),
      .report_valid(report_valid[i]),
      .report_frame(report_frame[i]),
      .error_timeout(error_timeout[i]),
      .error_protocol(error_protocol[i])
    );
  end

  // pipelines: merge, transform and output buffer
  for (genvar k = 0; k < PIPELINES; k++) begin : g_pipeline
    localparam int LINK_COUNT = pipeline_link_count(PIPELINES, k);
    localparam int FIRST_LINK = pipeline_first_link(PIPELINES, k);
    localparam int TABLE_COUNT = pipeline_table_count(PIPELINES, k);
    localparam int FIRST_TABLE = pipeline_first_table(PIPELINES, k);

    logic merge_reset_q;
    logic transform_reset_q;
    logic buffer_reset_q;

    always_ff @(posedge clk) begin
      merge_reset_q <= reset_pin_q;
      transform_reset_q <= reset_pin_q;
      buffer_reset_q <= reset_pin_q;
    end

    logic [1:0]  credit_return;
    logic        merge_valid;
    logic        merge_marker;
    logic [11:0] merge_frame;
    logic [8:0]  merge_address;
    logic [31:0] merge_stub;
    logic        merge_table_write;
    logic        merge_table_read;
    logic        merge_boundary_write;
    logic [63:0] merge_data;

    link_merge #(
      .PIPELINES(PIPELINES),
      .PIPELINE(k)
    ) u_link_merge (
      .clk(clk),
      .reset_n(merge_reset_q),
      .scan_en(scan_en),
      .window_frame_in(window_frame),
      .window_open_in(window_open),
      .window_frame(merge_window_frame[k]),
      .window_open(merge_window_open[k]),
      .window_moved(merge_window_moved[k]),
      .request_candidate(request_candidate[FIRST_LINK +: LINK_COUNT]),
      .request_valid(request_valid[FIRST_LINK +: LINK_COUNT]),
      .request_marker(request_marker[FIRST_LINK +: LINK_COUNT]),
      .request_frame(request_frame[FIRST_LINK +: LINK_COUNT]),
      .request_stub(request_stub[FIRST_LINK +: LINK_COUNT]),
      .request_in_window(request_in_window[FIRST_LINK +: LINK_COUNT]),
      .request_below(request_below[FIRST_LINK +: LINK_COUNT]),
      .grant(link_grant[FIRST_LINK +: LINK_COUNT]),
      .drop(link_drop[FIRST_LINK +: LINK_COUNT]),
      .credit_return(credit_return),
      .nosector(nosector[k]),
      .slot_valid(slot_valid[k]),
      .slot_op(slot_op),
      .slot_address(slot_address),
      .slot_data(slot_data),
      .merge_valid(merge_valid),
      .merge_marker(merge_marker),
      .merge_frame(merge_frame),
      .merge_address(merge_address),
      .merge_stub(merge_stub),
      .merge_table_write(merge_table_write),
      .merge_table_read(merge_table_read),
      .merge_boundary_write(merge_boundary_write),
      .merge_data(merge_data)
    );

    // tables of this pipeline, by the package's mapping
    logic [TABLE_COUNT-1:0]       local_ce;
    logic [TABLE_COUNT-1:0]       local_we;
    logic [6:0]                   local_address;
    logic [63:0]                  local_write_data;
    logic [TABLE_COUNT-1:0][63:0] local_read_data;

    for (genvar t = 0; t < TABLE_COUNT; t++) begin : g_local_table
      assign table_ce[FIRST_TABLE + t] = local_ce[t];
      assign table_we[FIRST_TABLE + t] = local_we[t];
      assign table_address[FIRST_TABLE + t] = local_address;
      assign table_write_data[FIRST_TABLE + t] = local_write_data;
      assign local_read_data[t] = table_read_data[FIRST_TABLE + t];
    end

    logic        item_valid;
    logic        item_marker;
    logic [2:0]  item_link;
    logic [11:0] item_frame;
    logic [2:0]  item_bin;
    logic [2:0]  item_sectors;
    logic [63:0] item_stub;

    transform_pipeline #(
      .PIPELINES(PIPELINES),
      .PIPELINE(k)
    ) u_transform_pipeline (
      .clk(clk),
      .reset_n(transform_reset_q),
      .scan_en(scan_en),
      .merge_valid(merge_valid),
      .merge_marker(merge_marker),
      .merge_frame(merge_frame),
      .merge_address(merge_address),
      .merge_stub(merge_stub),
      .merge_table_write(merge_table_write),
      .merge_table_read(merge_table_read),
      .merge_boundary_write(merge_boundary_write),
      .merge_data(merge_data),
      .table_ce(local_ce),
      .table_we(local_we),
      .table_address(local_address),
      .table_write_data(local_write_data),
      .table_read_data(local_read_data),
      .read_valid(read_valid[k]),
      .read_data(read_data[k]),
      .nosector(nosector[k]),
      .item_valid(item_valid),
      .item_marker(item_marker),
      .item_link(item_link),
      .item_frame(item_frame),
      .item_bin(item_bin),
      .item_sectors(item_sectors),
      .item_stub(item_stub)
    );

    output_buffer u_output_buffer (
      .clk(clk),
      .reset_n(buffer_reset_q),
      .scan_en(scan_en),
      .item_valid(item_valid),
      .item_marker(item_marker),
      .item_link(item_link),
      .item_frame(item_frame),
      .item_bin(item_bin),
      .item_sectors(item_sectors),
      .item_stub(item_stub),
      .out_request(buffer_request[2 * k +: 2]),
      .out_bin(buffer_bin[2 * k +: 2]),
      .out_stub(buffer_stub[2 * k +: 2]),
      .out_grant(buffer_grant[2 * k +: 2]),
      .marker_valid(marker_valid[k]),
      .marker_link(marker_link[k]),
      .marker_slot(marker_slot[k]),
      .credit_return(credit_return)
    );
  end

  for (genvar j = 0; j < TABLES; j++) begin : g_table
    table_ram u_table_ram (
      .clk(clk),
      .ce_in(table_ce[j]),
      .we_in(table_we[j]),
      .addr_in(table_address[j]),
      .wd_in(table_write_data[j]),
      .rd_out(table_read_data[j])
    );
  end

  // crossbar
  logic crossbar_reset_q;

  always_ff @(posedge clk) begin
    crossbar_reset_q <= reset_pin_q;
  end

  crossbar #(
    .PIPELINES(PIPELINES)
  ) u_crossbar (
    .clk(clk),
    .reset_n(crossbar_reset_q),
    .scan_en(scan_en),
    .out_request(buffer_request),
    .out_bin(buffer_bin),
    .out_stub(buffer_stub),
    .out_grant(buffer_grant),
    .readout_end(readout_end),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_stub(write_stub),
    .write_full(write_full),
    .bin_count(bin_count)
  );

  // frame control
  logic frame_reset_q;

  always_ff @(posedge clk) begin
    frame_reset_q <= reset_pin_q;
  end

  frame_control #(
    .PIPELINES(PIPELINES)
  ) u_frame_control (
    .clk(clk),
    .reset_n(frame_reset_q),
    .report_valid(report_valid),
    .report_frame(report_frame),
    .link_enable(link_enable),
    .timeout(timeout),
    .marker_valid(marker_valid),
    .marker_link(marker_link),
    .marker_slot(marker_slot),
    .read_done(read_done),
    .window_frame(window_frame),
    .window_open(window_open),
    .readout_start(readout_start),
    .readout_end(readout_end)
  );

  // reorder ports; port 0 also carries the configuration replies
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic port_reset_q;

    always_ff @(posedge clk) begin
      port_reset_q <= reset_pin_q;
    end

    reorder_port #(
      .REPLIES(p == 0)
    ) u_reorder_port (
      .clk(clk),
      .reset_n(port_reset_q),
      .reset_pin_n(reset_pin_q),
      .scan_en(scan_en),
      .write_valid(write_valid[p]),
      .write_address(write_address[p]),
      .write_stub(write_stub[p]),
      .write_full(write_full[p]),
      .bin_count(bin_count[p]),
      .readout_start(readout_start[p]),
      .window_frame(window_frame),
      .read_done(read_done[p]),
      .reply_valid((p == 0) ? reply_valid : 1'b0),
      .reply_data((p == 0) ? reply_data : 64'd0),
      .reply_last((p == 0) ? reply_last : 1'b0),
      .reply_ready(reply_ready[p]),
      .tx_data(tx_data[p]),
      .tx_valid(tx_valid[p]),
      .tx_last(tx_last[p]),
      .tx_ready(tx_ready[p]),
      .written_count(port_written[p]),
      .full_count(port_full[p])
    );
  end

  // configuration
  logic config_reset_q;

  always_ff @(posedge clk) begin
    config_reset_q <= reset_pin_q;
  end

  config_decoder #(
    .PIPELINES(PIPELINES)
  ) u_config_decoder (
    .clk(clk),
    .reset_n(config_reset_q),
    .scan_en(scan_en),
    .config_valid(config_valid[0]),
    .config_word(config_word[0]),
    .config_item(config_item[0]),
    .config_ready(config_ready),
    .slot_valid(slot_valid),
    .slot_op(slot_op),
    .slot_address(slot_address),
    .slot_data(slot_data),
    .read_valid(read_valid),
    .read_data(read_data),
    .nosector(nosector),
    .link_enable(link_enable),
    .timeout(timeout),
    .window_frame(window_frame),
    .error_timeout(error_timeout),
    .error_protocol(error_protocol),
    .link_counter_select(link_counter_select),
    .link_counter(link_counter),
    .port_written(port_written),
    .port_full(port_full),
    .reply_valid(reply_valid),
    .reply_data(reply_data),
    .reply_last(reply_last),
    .reply_ready(reply_ready[0]),
    .err(err)
  );

endmodule
