module transform_pipeline
  import stub_router_pkg::*;
#(
  parameter int PIPELINES = 4,
  parameter int PIPELINE = 0,
  localparam int TABLE_COUNT = pipeline_table_count(PIPELINES, PIPELINE)
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic                         merge_valid,
  input  logic                         merge_marker,
  input  logic [11:0]                  merge_frame,
  input  logic [8:0]                   merge_address,
  input  logic [31:0]                  merge_stub,
  input  logic                         merge_table_write,
  input  logic                         merge_table_read,
  input  logic                         merge_boundary_write,
  input  logic [63:0]                  merge_data,

  output logic [TABLE_COUNT-1:0]       table_ce,
  output logic [TABLE_COUNT-1:0]       table_we,
  output logic [6:0]                   table_address,
  output logic [63:0]                  table_write_data,
  input  logic [TABLE_COUNT-1:0][63:0] table_read_data,

  output logic                         read_valid,
  output logic [63:0]                  read_data,
  output logic                         nosector,

  output logic                         item_valid,
  output logic                         item_marker,
  output logic [2:0]                   item_link,
  output logic [11:0]                  item_frame,
  output logic [2:0]                   item_bin,
  output logic [2:0]                   item_sectors,
  output logic [63:0]                  item_stub
);

  // table access, captured by the macro at edge 3; both tables of a
  // two-table pipeline are read and the link picks one at edge 4
  logic table_read_stub;

  assign table_read_stub = merge_valid & ~merge_marker;

  always_comb begin
    for (int t = 0; t < TABLE_COUNT; t++) begin
      logic selected;
      selected = (TABLE_COUNT == 1) || (merge_address[7] == t[0]);
      table_ce[t] = table_read_stub | merge_table_read | merge_table_write & selected;
      table_we[t] = merge_table_write & selected & ~scan_en;
    end
  end

  assign table_address = merge_address[6:0];
  assign table_write_data = merge_data;

  // edge 3
  logic        s3_valid;
  logic        s3_marker;
  logic        s3_read;
  logic        s3_boundary;
  logic        s3_select;
  logic [11:0] s3_frame;
  logic [2:0]  s3_link;
  logic [31:0] s3_stub;
  logic        s3_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
      s3_marker <= 1'b0;
      s3_read <= 1'b0;
      s3_boundary <= 1'b0;
    end else begin
      s3_valid <= merge_valid;
      s3_marker <= merge_marker;
      s3_read <= merge_table_read;
      s3_boundary <= merge_boundary_write;
    end
  end

  clock_gate u_s3_gate (
    .clk(clk),
    .enable(merge_valid | merge_table_read),
    .scan_en(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_select <= merge_address[7];
    s3_frame <= merge_frame;
    s3_link <= merge_address[8:6];
    s3_stub <= merge_stub;
  end

  // boundary write waiting for its slot to reach the sector compare;
  // config_decoder spaces boundary slots by more than the four stages
  logic [2:0]  boundary_index;
  logic [13:0] boundary_value;

  always_ff @(posedge clk) begin
    if (merge_boundary_write) begin
      boundary_index <= merge_address[2:0];
      boundary_value <= merge_data[13:0];
    end
  end

  // edge 4, table data register
  logic        s4_valid;
  logic        s4_marker;
  logic        s4_read;
  logic        s4_boundary;
  logic [11:0] s4_frame;
  logic [2:0]  s4_link;
  logic [31:0] s4_stub;
  logic [63:0] s4_entry;
  logic [63:0] selected_entry;
  logic        s4_clk;

  assign selected_entry = table_read_data[(TABLE_COUNT == 1) ? 0 : s3_select];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
      s4_marker <= 1'b0;
      s4_read <= 1'b0;
      s4_boundary <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_marker <= s3_marker;
      s4_read <= s3_read;
      s4_boundary <= s3_boundary;
    end
  end

  clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid | s3_read),
    .scan_en(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_frame <= s3_frame;
    s4_link <= s3_link;
    s4_stub <= s3_stub;
    s4_entry <= selected_entry;
  end

  assign read_valid = s4_read;
  assign read_data = s4_entry;

  // entry and stub fields
  logic [13:0] phi_offset;
  logic [11:0] radius;
  logic [12:0] z_offset;
  logic [9:0]  phi_pitch;
  logic [7:0]  z_pitch;
  logic [6:0]  bend_gain;
  logic [7:0]  strip;
  logic [4:0]  column;
  logic [6:0]  bend_in;

  assign phi_offset = s4_entry[63:50];
  assign radius = s4_entry[49:38];
  assign z_offset = s4_entry[37:25];
  assign phi_pitch = s4_entry[24:15];
  assign z_pitch = s4_entry[14:7];
  assign bend_gain = s4_entry[6:0];
  assign strip = s4_stub[19:12];
  assign column = s4_stub[11:7];
  assign bend_in = s4_stub[6:0];

  // edge 5, partial products over the low and high parts of each factor
  logic        s5_valid;
  logic        s5_marker;
  logic        s5_boundary;
  logic [11:0] s5_frame;
  logic [2:0]  s5_link;
  logic [5:0]  s5_module;
  logic [5:0]  s5_crossing;
  logic [13:0] s5_phi_offset;
  logic [11:0] s5_radius;
  logic [12:0] s5_z_offset;
  logic signed [13:0] s5_phi_low;
  logic signed [13:0] s5_phi_high;
  logic signed [10:0] s5_z_low;
  logic signed [9:0]  s5_z_high;
  logic signed [10:0] s5_bend_low;
  logic signed [9:0]  s5_bend_high;
  logic        s5_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s5_valid <= 1'b0;
      s5_marker <= 1'b0;
      s5_boundary <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_marker <= s4_marker;
      s5_boundary <= s4_boundary;
    end
  end

  clock_gate u_s5_gate (
    .clk(clk),
    .enable(s4_valid),
    .scan_en(scan_en),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_frame <= s4_frame;
    s5_link <= s4_link;
    s5_module <= s4_stub[31:26];
    s5_crossing <= s4_stub[25:20];
    s5_phi_offset <= phi_offset;
    s5_radius <= radius;
    s5_z_offset <= z_offset;
    s5_phi_low <= 14'($signed(phi_pitch) * $signed({1'b0, strip[3:0]}));
    s5_phi_high <= 14'($signed(phi_pitch) * $signed({1'b0, strip[7:4]}));
    s5_z_low <= 11'($signed(z_pitch) * $signed({1'b0, column[2:0]}));
    s5_z_high <= 10'($signed(z_pitch) * $signed({1'b0, column[4:3]}));
    s5_bend_low <= 11'($signed(bend_gain) * $signed({1'b0, bend_in[3:0]}));
    s5_bend_high <= 10'($signed(bend_gain) * $signed(bend_in[6:4]));
  end

  // edge 6, products summed and rounded half up; phi takes its offset here
  // as well, scaled by 128 so that the floor is unchanged, which leaves
  // edge 7 free for the sector compare
  logic signed [20:0] phi_sum;
  logic signed [12:0] z_product;
  logic signed [13:0] bend_product;
  logic [13:0]        phi_global;
  logic signed [9:0]  z_rounded;
  logic signed [9:0]  bend_rounded;

  assign phi_sum = 21'(s5_phi_low) + (21'(s5_phi_high) <<< 4) + $signed({s5_phi_offset, 7'd64});
  assign z_product = 13'(s5_z_low) + (13'(s5_z_high) <<< 3);
  assign bend_product = 14'(s5_bend_low) + (14'(s5_bend_high) <<< 4);
  assign phi_global = phi_sum[20:7];
  assign z_rounded = 10'((z_product + 13'sd4) >>> 3);
  assign bend_rounded = 10'((bend_product + 14'sd8) >>> 4);

  logic        s6_valid;
  logic        s6_marker;
  logic        s6_boundary;
  logic [11:0] s6_frame;
  logic [2:0]  s6_link;
  logic [5:0]  s6_module;
  logic [5:0]  s6_crossing;
  logic [13:0] s6_phi;
  logic [11:0] s6_radius;
  logic [12:0] s6_z_offset;
  logic signed [9:0]  s6_z_delta;
  logic signed [9:0]  s6_bend;
  logic        s6_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s6_valid <= 1'b0;
      s6_marker <= 1'b0;
      s6_boundary <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_marker <= s5_marker;
      s6_boundary <= s5_boundary;
    end
  end

  clock_gate u_s6_gate (
    .clk(clk),
    .enable(s5_valid),
    .scan_en(scan_en),
    .gated_clk(s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_frame <= s5_frame;
    s6_link <= s5_link;
    s6_module <= s5_module;
    s6_crossing <= s5_crossing;
    s6_phi <= phi_global;
    s6_radius <= s5_radius;
    s6_z_offset <= s5_z_offset;
    s6_z_delta <= z_rounded;
    s6_bend <= bend_rounded;
  end

  // edge 7, offsets, bend saturation, the global stub and the sector compare
  logic [12:0] z;
  logic [7:0]  bend;

  assign z = s6_z_offset + 13'(s6_z_delta);

  always_comb begin
    if (s6_bend > 10'sd127) begin
      bend = 8'd127;
    end else if (s6_bend < -10'sd128) begin
      bend = 8'h80;
    end else begin
      bend = s6_bend[7:0];
    end
  end

  // sector boundaries of this pipeline, lo0 hi0 lo1 hi1 lo2 hi2; a boundary
  // slot writes them as it leaves edge 6, behind the stubs admitted before it
  logic [5:0][13:0] boundary;
  logic [2:0]       sectors;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      boundary <= BOUNDARY_RESET;
    end else if (s6_boundary & (boundary_index < 3'd6)) begin
      boundary[boundary_index] <= boundary_value;
    end
  end

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      sectors[s] = (s6_phi >= boundary[2 * s]) && (s6_phi <= boundary[2 * s + 1]);
    end
  end

  logic        s7_valid;
  logic        s7_marker;
  logic [2:0]  s7_sectors;
  logic [11:0] s7_frame;
  logic [2:0]  s7_link;
  logic [63:0] s7_stub;
  logic        s7_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s7_valid <= 1'b0;
      s7_marker <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
      s7_marker <= s6_marker;
    end
  end

  clock_gate u_s7_gate (
    .clk(clk),
    .enable(s6_valid),
    .scan_en(scan_en),
    .gated_clk(s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_frame <= s6_frame;
    s7_link <= s6_link;
    s7_stub <= {WORD_STUB, s6_crossing, s6_phi, s6_radius, z, bend, s6_link, s6_module};
    s7_sectors <= sectors;
  end

  // item for the output buffer write at edge 8
  assign item_valid = s7_valid & (s7_marker | (s7_sectors != 3'd0));
  assign item_marker = s7_marker;
  assign item_link = s7_link;
  assign item_frame = s7_frame;
  assign item_bin = s7_marker ? 3'd0 : s7_stub[58:56];
  assign item_sectors = s7_marker ? 3'd0 : s7_sectors;
  assign item_stub = s7_stub;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nosector <= 1'b0;
    end else begin
      nosector <= s7_valid & ~s7_marker & (s7_sectors == 3'd0);
    end
  end

endmodule
