module link_input
  import stub_router_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_pin_n,
  input  logic        scan_en,

  input  logic [31:0] rx_data,
  input  logic        rx_frame,
  input  logic        rx_valid,
  output logic        rx_ready,

  output logic        request_candidate,
  output logic        request_valid,
  output logic        request_marker,
  output logic [11:0] request_frame,
  output logic [31:0] request_stub,
  output logic        request_in_window,
  output logic        request_below,
  input  logic        grant,
  input  logic        drop,
  input  logic [11:0] window_frame,
  input  logic        window_open,
  input  logic        window_moved,

  input  logic        link_enable,
  input  logic [15:0] timeout,
  input  logic        config_ready,
  output logic        config_valid,
  output logic [31:0] config_word,
  output logic        config_item,
  input  logic [1:0]  counter_select,
  output logic [15:0] counter_value,

  output logic        report_valid,
  output logic [11:0] report_frame,
  output logic        error_timeout,
  output logic        error_protocol
);

  localparam bit CONFIG_LINK = (LINK == 0);

  // pin register
  logic        pin_valid;
  logic        pin_frame;
  logic [31:0] pin_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= rx_valid & rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_frame <= rx_frame;
    pin_data <= rx_data;
  end

  // skid buffer, entry 0 is the older
  logic [1:0]  skid_count;
  logic [1:0]  skid_frame;
  logic [31:0] skid_data [2];

  // ready covers the pin register, the skid buffer and the word that may
  // arrive at this edge, because the change reaches the sender one edge late
  logic [2:0] occupancy;
  logic       ready_next;

  assign occupancy = {1'b0, skid_count} + {2'b00, pin_valid} + {2'b00, rx_valid & rx_ready};
  assign ready_next = reset_pin_n & reset_n & (occupancy <= 3'd1);

  always_ff @(posedge clk) begin
    rx_ready <= ready_next;
  end

  // head of the link
  logic        head_from_skid;
  logic        head_valid;
  logic        head_control;
  logic [31:0] head_word;

  assign head_from_skid = skid_count != 2'd0;
  assign head_valid = head_from_skid | pin_valid;
  assign head_control = head_from_skid ? skid_frame[0] : pin_frame;
  assign head_word = head_from_skid ? skid_data[0] : pin_data;

  // head decode
  logic [3:0] control_type;
  logic       is_stub;
  logic       is_marker;
  logic       is_header;
  logic       is_continuation;
  logic       is_config;
  logic       is_bad_control;

  assign control_type = head_word[31:28];
  assign is_stub = head_valid & ~head_control;
  assign is_marker = head_valid & head_control & (control_type == CONTROL_MARKER);
  assign is_header = head_valid & head_control & (control_type == CONTROL_HEADER);
  assign is_continuation = head_valid & head_control & (control_type == CONTROL_CONTINUATION);
  assign is_config = CONFIG_LINK & (is_header | is_continuation);
  assign is_bad_control = head_valid & head_control & ~is_marker & ~is_config;

  // link state
  link_state_t state;
  logic [11:0] expected;
  logic        state_run;
  logic        state_skip;
  logic        state_sync;
  logic        state_off;
  logic        state_timed;

  assign state_run = state == LINK_RUN;
  assign state_skip = state == LINK_SKIP;
  assign state_sync = state == LINK_SYNC;
  assign state_off = state == LINK_OFF;
  assign state_timed = state_run | state_skip;

  // e against the window, kept as the registered difference e - F so that
  // no subtraction lies on the admission path; after F moves or e jumps the
  // difference is taken again and the link waits one cycle
  logic [11:0] window_difference;
  logic        relation_valid;
  logic        relation_fresh;
  logic        expected_at_window;
  logic        expected_above_window;
  logic        expected_below_window;

  assign relation_fresh = relation_valid & ~window_moved;
  assign expected_at_window = window_difference == 12'd0;
  assign expected_below_window = window_difference[11];
  assign expected_above_window = ~expected_below_window & ~expected_at_window;
  assign request_in_window = expected_at_window | (window_difference == 12'd1);
  assign request_below = expected_below_window;

  // the first fresh open cycle only realigns e, so that a report that raced
  // the opening of the window cannot leave the link above F
  logic window_seen;
  logic opening;
  logic fixup;
  logic enable_change;
  logic active;

  assign opening = window_open & ~window_seen;
  assign fixup = opening & relation_fresh;
  assign enable_change = link_enable == state_off;
  assign active = relation_fresh & ~opening & ~enable_change;

  // marker and stub against e
  logic [11:0] marker_difference;
  logic        marker_equal;
  logic        marker_behind;
  logic        marker_ahead;
  logic        marker_previous;
  logic        crossing_match;

  assign marker_difference = head_word[11:0] - expected;
  assign marker_equal = marker_difference == 12'd0;
  assign marker_behind = marker_difference[11];
  assign marker_ahead = ~marker_behind & ~marker_equal;
  assign marker_previous = marker_difference == 12'hFFF;
  assign crossing_match = head_word[25:23] == expected[2:0];

  // frame timer, with its comparison against the timeout registered
  logic [15:0] timer;
  logic        timer_done;
  logic        timer_active;
  logic        timer_expired;
  logic        timer_catch_up;

  assign timer_active = window_seen & state_timed & ~expected_above_window;
  assign timer_expired = relation_fresh & timer_active & timer_done;
  assign timer_catch_up = timer_expired & expected_below_window;

  // requests to the merge
  logic substitute_timeout;
  logic substitute_skipped;
  logic substitute_request;
  logic own_stub;
  logic own_marker;
  logic own_request;
  logic take;

  assign substitute_timeout = timer_expired & ~expected_below_window;
  assign substitute_skipped = is_marker & state_timed & marker_ahead;
  assign substitute_request = active & ~timer_catch_up & (state_off | substitute_timeout | substitute_skipped);
  assign own_stub = is_stub & state_run & crossing_match;
  assign own_marker = is_marker & state_timed & marker_equal;
  assign own_request = active & ~timer_expired & (own_stub | own_marker);

  assign request_candidate = active & ~timer_catch_up & (state_off | substitute_timeout | own_stub | (is_marker & state_timed));
  assign request_valid = substitute_request | own_request;
  assign request_marker = substitute_request | ~is_stub;
  assign request_frame = expected;
  assign request_stub = head_word;
  assign take = (grant | drop) & request_valid;

  // items consumed without the merge
  logic header_allowed;
  logic config_pass;
  logic drop_local;
  logic protocol_local;
  logic consume_local;
  logic consume;

  assign header_allowed = config_ready & ~config_valid;
  assign config_pass = is_config & (is_continuation | header_allowed);
  assign drop_local = state_off & (is_stub | is_marker)
                    | state_sync & (is_stub | is_marker)
                    | state_skip & (is_stub | is_marker & marker_behind)
                    | state_run & (is_stub & ~crossing_match | is_marker & marker_behind);
  assign protocol_local = ~state_off & is_bad_control
                        | state_run & (is_stub & ~crossing_match | is_marker & marker_behind);
  assign consume_local = active & ~timer_expired & (drop_local | is_bad_control | config_pass);
  assign consume = consume_local | own_request & take;

  // next e and state
  logic        step;
  logic        sync_report;
  logic        rejoin;
  logic        jump_to_window;
  logic [11:0] expected_base;
  logic [11:0] expected_next;
  logic [11:0] difference_base;
  logic [11:0] difference_next;
  link_state_t state_next;

  assign step = (substitute_request | own_request & is_marker) & take;
  assign sync_report = consume_local & state_sync & is_marker;
  assign rejoin = consume_local & state_skip & is_marker & marker_previous;

  assign jump_to_window = fixup & (~state_run | expected_above_window) | timer_catch_up;

  always_comb begin
    expected_base = expected;
    if (jump_to_window) begin
      expected_base = window_frame;
    end else if (sync_report) begin
      expected_base = head_word[11:0] + 12'd1;
    end
  end

  assign expected_next = step ? expected + 12'd1 : expected_base;

  always_comb begin
    difference_base = window_difference;
    if (~relation_fresh) begin
      difference_base = expected - window_frame;
    end else if (jump_to_window) begin
      difference_base = 12'd0;
    end
  end

  assign difference_next = step ? window_difference + 12'd1 : difference_base;

  always_comb begin
    state_next = state;
    if (fixup) begin
      if (state_sync | state_run & expected_above_window) begin
        state_next = LINK_SKIP;
      end
    end else if (enable_change) begin
      // enabled before the window opens, the link must report again
      state_next = ~link_enable ? LINK_OFF : window_seen ? LINK_SKIP : LINK_SYNC;
    end else if (substitute_timeout & take) begin
      state_next = LINK_SKIP;
    end else if (own_marker & own_request & take | sync_report | rejoin) begin
      state_next = LINK_RUN;
    end
  end

  // held items stop the timer, and every change of e restarts it
  logic        held;
  logic        timer_clear;
  logic        timer_count;
  logic        timer_reached;
  logic        timer_reached_next;
  logic [15:0] timer_next;
  logic        timer_done_next;

  assign held = request_valid & ~take | active & is_config & is_header & ~header_allowed;
  assign timer_clear = relation_fresh & (~timer_active | step | timer_catch_up);
  assign timer_count = relation_fresh & ~timer_clear & ~timer_done & ~held;
  assign timer_reached = timer >= timeout;
  assign timer_reached_next = {1'b0, timer} + 17'd1 >= {1'b0, timeout};

  always_comb begin
    timer_next = timer;
    timer_done_next = timer_reached;
    if (timer_clear) begin
      timer_next = 16'd0;
      timer_done_next = 1'b0;
    end else if (timer_count) begin
      timer_next = timer + 16'd1;
      timer_done_next = timer_reached_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= LINK_SYNC;
      expected <= 12'd0;
      timer <= 16'd0;
      timer_done <= 1'b0;
      window_seen <= 1'b0;
      window_difference <= 12'd0;
      relation_valid <= 1'b0;
    end else begin
      state <= state_next;
      expected <= expected_next;
      timer <= timer_next;
      timer_done <= timer_done_next;
      window_seen <= window_seen | fixup;
      window_difference <= difference_next;
      relation_valid <= ~sync_report;
    end
  end

  // skid buffer update
  logic skid_clk;
  logic skid_enable;
  logic skid_load_pin;
  logic skid_shift;

  assign skid_enable = pin_valid | head_from_skid;
  assign skid_load_pin = (skid_count == 2'd0) | (skid_count == 2'd1) & consume;
  assign skid_shift = (skid_count == 2'd2) & consume;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + {1'b0, pin_valid} - {1'b0, consume};
    end
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_load_pin) begin
      skid_frame[0] <= pin_frame;
      skid_data[0] <= pin_data;
    end else if (skid_shift) begin
      skid_frame[0] <= skid_frame[1];
      skid_data[0] <= skid_data[1];
    end
    if (head_from_skid & pin_valid) begin
      skid_frame[1] <= pin_frame;
      skid_data[1] <= pin_data;
    end
  end

  // counter increments, registered ahead of the counters
  logic accepted_increment;
  logic dropped_increment;
  logic substitute_increment;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted_increment <= 1'b0;
      dropped_increment <= 1'b0;
      substitute_increment <= 1'b0;
      report_valid <= 1'b0;
      error_timeout <= 1'b0;
      error_protocol <= 1'b0;
    end else begin
      accepted_increment <= own_request & is_stub & grant;
      dropped_increment <= consume_local & drop_local | own_request & drop & request_valid;
      substitute_increment <= substitute_request & take;
      report_valid <= sync_report;
      error_timeout <= substitute_request & ~state_off & take;
      error_protocol <= consume_local & protocol_local;
    end
  end

  always_ff @(posedge clk) begin
    if (sync_report) begin
      report_frame <= head_word[11:0];
    end
  end

  // link counters
  logic [15:0] accepted_count;
  logic [15:0] dropped_count;
  logic [15:0] substitute_count;
  logic        accepted_clk;
  logic        dropped_clk;
  logic        substitute_clk;

  clock_gate u_accepted_gate (
    .clk(clk),
    .enable(accepted_increment | ~reset_n),
    .scan_en(scan_en),
    .gated_clk(accepted_clk)
  );

  clock_gate u_dropped_gate (
    .clk(clk),
    .enable(dropped_increment | ~reset_n),
    .scan_en(scan_en),
    .gated_clk(dropped_clk)
  );

  clock_gate u_substitute_gate (
    .clk(clk),
    .enable(substitute_increment | ~reset_n),
    .scan_en(scan_en),
    .gated_clk(substitute_clk)
  );

  always_ff @(posedge accepted_clk) begin
    if (!reset_n) begin
      accepted_count <= 16'd0;
    end else begin
      accepted_count <= accepted_count + 16'd1;
    end
  end

  always_ff @(posedge dropped_clk) begin
    if (!reset_n) begin
      dropped_count <= 16'd0;
    end else begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  always_ff @(posedge substitute_clk) begin
    if (!reset_n) begin
      substitute_count <= 16'd0;
    end else begin
      substitute_count <= substitute_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    case (counter_select)
      COUNT_ACCEPTED: counter_value <= accepted_count;
      COUNT_DROPPED: counter_value <= dropped_count;
      default: counter_value <= substitute_count;
    endcase
  end

  // configuration words of link 0
  generate
    if (CONFIG_LINK) begin : g_config
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          config_valid <= 1'b0;
          config_item <= 1'b0;
        end else begin
          config_valid <= consume_local & config_pass;
          config_item <= consume & (is_stub | is_marker);
        end
      end

      always_ff @(posedge clk) begin
        if (config_pass) begin
          config_word <= head_word;
        end
      end
    end else begin : g_no_config
      assign config_valid = 1'b0;
      assign config_word = 32'd0;
      assign config_item = 1'b0;
    end
  endgenerate

endmodule
