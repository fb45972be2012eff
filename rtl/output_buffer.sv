module output_buffer
  import stub_router_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             item_valid,
  input  logic             item_marker,
  input  logic [2:0]       item_link,
  input  logic [11:0]      item_frame,
  input  logic [2:0]       item_bin,
  input  logic [2:0]       item_sectors,
  input  logic [63:0]      item_stub,

  output logic [1:0][5:0]  out_request,
  output logic [1:0][2:0]  out_bin,
  output logic [1:0][61:0] out_stub,
  input  logic [1:0][5:0]  out_grant,

  output logic [2:0]       marker_valid,
  output logic [2:0][2:0]  marker_link,
  output logic [2:0]       marker_slot,

  output logic [1:0]       credit_return
);

  localparam int INDEX_BITS = $clog2(OB_ENTRIES);
  localparam int COUNT_BITS = INDEX_BITS + 1;

  // an entry is {marker, slot, stub[61:0]}; the bin and link fields of the
  // stub are taken from item_bin and item_link, so a marker carries its link
  logic [63:0] item_entry;

  assign item_entry = {item_marker, item_frame[0], item_stub[61:59], item_bin, item_stub[55:9], item_link, item_stub[5:0]};

  // sectors that still hold each entry; an entry is free when none does
  logic [OB_ENTRIES-1:0][2:0] reference;
  logic [OB_ENTRIES-1:0]      entry_free;
  logic [OB_ENTRIES-1:0]      free_first;
  logic [OB_ENTRIES-1:0]      write_enable;
  logic [INDEX_BITS-1:0]      write_index;
  logic [2:0]                 item_mask;

  always_comb begin
    for (int e = 0; e < OB_ENTRIES; e++) begin
      entry_free[e] = reference[e] == 3'b000;
    end
  end

  // the lowest entry free at the start of the cycle takes the item
  assign free_first = entry_free & ~(entry_free - 1'b1);
  assign write_enable = free_first & {OB_ENTRIES{item_valid}};
  assign item_mask = item_marker ? 3'b111 : item_sectors;

  always_comb begin
    write_index = '0;
    for (int e = 0; e < OB_ENTRIES; e++) begin
      if (free_first[e]) begin
        write_index = INDEX_BITS'(e);
      end
    end
  end

  // shared stub storage
  logic [OB_ENTRIES-1:0][63:0] entry;

  for (genvar e = 0; e < OB_ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] value;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_enable[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= item_entry;
    end

    assign entry[e] = value;
  end

  // sector heads, prefetched so that the crossbar sees registers: the
  // fields that decide a grant and the entry index, by which the stub is
  // read in parallel with the arbitration
  logic [2:0]                 head_valid;
  logic [2:0][7:0]            head_control;
  logic [2:0][INDEX_BITS-1:0] head_index;
  logic [2:0]                 head_marker;
  logic [2:0]                 head_stub;

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      head_marker[s] = head_valid[s] & head_control[s][7];
      head_stub[s] = head_valid[s] & ~head_control[s][7];
    end
  end

  // grant fields of an entry: {marker, slot, bin, link}
  logic [OB_ENTRIES-1:0][7:0] entry_control;
  logic [7:0]                 item_control;

  always_comb begin
    for (int e = 0; e < OB_ENTRIES; e++) begin
      entry_control[e] = {entry[e][63:62], entry[e][58:56], entry[e][8:6]};
    end
  end

  assign item_control = {item_marker, item_frame[0], item_bin, item_link};

  // a grant pops the head of the sector that its port serves
  logic [2:0] pop;
  logic [2:0] head_leaves;
  logic [2:0] head_load;

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      pop[s] = |out_grant[0][2 * s +: 2] | |out_grant[1][2 * s +: 2];
    end
  end

  // a marker leaves its head in the cycle after it arrives, without a grant
  assign head_leaves = head_marker | head_stub & pop;
  assign head_load = head_leaves | ~head_valid;

  // index queues behind the heads, with the front index kept in a register
  logic [2:0][OB_ENTRIES-1:0][INDEX_BITS-1:0] queue_index;
  logic [2:0][INDEX_BITS-1:0]                 queue_read;
  logic [2:0][INDEX_BITS-1:0]                 queue_write;
  logic [2:0][COUNT_BITS-1:0]                 queue_count;
  logic [2:0][INDEX_BITS-1:0]                 queue_front;
  logic [2:0][INDEX_BITS-1:0]                 queue_second;
  logic [2:0]                                 queue_empty;
  logic [2:0]                                 queue_single;
  logic [2:0]                                 item_to;
  logic [2:0]                                 from_queue;
  logic [2:0]                                 bypass;
  logic [2:0]                                 push;

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      queue_empty[s] = queue_count[s] == '0;
      queue_single[s] = queue_count[s] == COUNT_BITS'(1);
      queue_second[s] = queue_index[s][queue_read[s] + 1'b1];
      item_to[s] = item_valid & item_mask[s];
      from_queue[s] = head_load[s] & ~queue_empty[s];
      bypass[s] = head_load[s] & queue_empty[s] & item_to[s];
      push[s] = item_to[s] & ~bypass[s];
    end
  end

  // next head: the queue front, else the item arriving now
  logic [2:0][7:0]            candidate_control;
  logic [2:0][INDEX_BITS-1:0] candidate_index;
  logic [2:0]                 candidate_valid;

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      candidate_control[s] = queue_empty[s] ? item_control : entry_control[queue_front[s]];
      candidate_index[s] = queue_empty[s] ? write_index : queue_front[s];
      candidate_valid[s] = ~queue_empty[s] | item_to[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 3'b000;
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      for (int s = 0; s < SECTORS; s++) begin
        if (head_load[s]) begin
          head_valid[s] <= candidate_valid[s];
        end
        if (from_queue[s]) begin
          queue_read[s] <= queue_read[s] + 1'b1;
        end
        if (push[s]) begin
          queue_write[s] <= queue_write[s] + 1'b1;
        end
        queue_count[s] <= queue_count[s] + COUNT_BITS'(push[s]) - COUNT_BITS'(from_queue[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SECTORS; s++) begin
      if (head_load[s]) begin
        head_control[s] <= candidate_control[s];
        head_index[s] <= candidate_index[s];
      end
      if (from_queue[s]) begin
        queue_front[s] <= queue_single[s] ? write_index : queue_second[s];
      end else if (queue_empty[s]) begin
        queue_front[s] <= write_index;
      end
      if (item_to[s]) begin
        queue_index[s][queue_write[s]] <= write_index;
      end
    end
  end

  // references: set by the write, cleared as each head leaves
  logic [OB_ENTRIES-1:0][2:0] reference_clear;

  always_comb begin
    for (int e = 0; e < OB_ENTRIES; e++) begin
      for (int s = 0; s < SECTORS; s++) begin
        reference_clear[e][s] = head_leaves[s] & (head_index[s] == INDEX_BITS'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reference <= '0;
    end else begin
      for (int e = 0; e < OB_ENTRIES; e++) begin
        if (write_enable[e]) begin
          reference[e] <= item_mask;
        end else begin
          reference[e] <= reference[e] & ~reference_clear[e];
        end
      end
    end
  end

  // entries freed at this edge, each counted at the lowest sector that
  // releases it; only the head-leave bits arrive late, so they are applied last
  logic [2:0][2:0] same_entry;
  logic [2:0][2:0] held_by;
  logic [2:0]      freed;
  logic [1:0]      freed_count;

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      held_by[s] = reference[head_index[s]];
      for (int other = 0; other < SECTORS; other++) begin
        same_entry[s][other] = head_valid[other] & (head_index[other] == head_index[s]);
      end
    end
    for (int s = 0; s < SECTORS; s++) begin
      freed[s] = head_leaves[s] & ((held_by[s] & ~(head_leaves & same_entry[s])) == 3'b000);
      for (int lower = 0; lower < s; lower++) begin
        freed[s] = freed[s] & ~(head_leaves[lower] & same_entry[s][lower]);
      end
    end
  end

  assign freed_count = {1'b0, freed[0]} + {1'b0, freed[1]} + {1'b0, freed[2]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= 2'd0;
    end else begin
      credit_return <= freed_count;
    end
  end

  // markers at a head are reported as they leave
  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      marker_valid[s] = head_marker[s];
      marker_link[s] = head_control[s][2:0];
      marker_slot[s] = head_control[s][6];
    end
  end

  // heads seen by the crossbar in the next cycle; when all three are stubs
  // one sector is left out, and the one left out rotates every cycle
  logic [2:0] left_out;
  logic [2:0] left_out_next;
  logic [2:0] next_stub;
  logic [2:0] next_slot;
  logic [2:0] presented;

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      next_stub[s] = head_load[s] ? candidate_valid[s] & ~candidate_control[s][7] : head_stub[s];
      next_slot[s] = head_load[s] ? candidate_control[s][6] : head_control[s][6];
    end
  end

  assign left_out_next = (&head_stub) ? {left_out[1:0], left_out[2]} : left_out;
  assign presented = next_stub & ~({3{&next_stub}} & left_out_next);

  // output 0 carries sector 0, else sector 1; output 1 carries sector 2,
  // else sector 1 when output 0 is taken by sector 0
  logic [1:0] carries_middle;
  logic [1:0] carries_middle_next;
  logic [2:0][1:0] sector_request;
  logic [1:0][5:0] request_next;

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      sector_request[s] = {presented[s] & next_slot[s], presented[s] & ~next_slot[s]};
    end
  end

  assign carries_middle_next[0] = ~presented[0];
  assign carries_middle_next[1] = ~presented[2];
  assign request_next[0] = {2'b00, presented[0] ? 2'b00 : sector_request[1], sector_request[0]};
  assign request_next[1] = {sector_request[2], presented[2] | ~presented[0] ? 2'b00 : sector_request[1], 2'b00};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      left_out <= 3'b001;
      carries_middle <= 2'b00;
      out_request <= '0;
    end else begin
      left_out <= left_out_next;
      carries_middle <= carries_middle_next;
      out_request <= request_next;
    end
  end

  // stubs of the two outputs, read from the storage by the head index
  logic [1:0][INDEX_BITS-1:0] out_index;

  assign out_index[0] = carries_middle[0] ? head_index[1] : head_index[0];
  assign out_index[1] = carries_middle[1] ? head_index[1] : head_index[2];
  assign out_bin[0] = carries_middle[0] ? head_control[1][5:3] : head_control[0][5:3];
  assign out_bin[1] = carries_middle[1] ? head_control[1][5:3] : head_control[2][5:3];
  assign out_stub[0] = entry[out_index[0]][61:0];
  assign out_stub[1] = entry[out_index[1]][61:0];

endmodule
