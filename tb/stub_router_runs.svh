  // power-up reset of `edges` rising edges, from whatever state the design starts in
  task automatic power_up(int edges);
    for (int i = 1; i < edges; i++) reset_pattern.push_back(0);
    reset_pattern.push_back(1);
    wait_reset_done();
  endtask

  // after a reset every link resynchronizes at its first marker, so items queued behind the reset are
  // judged again: the window opens one past the highest first marker
  function automatic int retarget_after_reset();
    int highest;
    bit any;
    highest = 0;
    any = 0;
    for (int l = 0; l < LINKS; l++) begin
      foreach (rx_queue[l][i]) begin
        if (rx_queue[l][i].kind == KIND_MARKER) begin
          if (!any || frame_diff(rx_queue[l][i].frame, highest) > 0) highest = rx_queue[l][i].frame;
          any = 1;
          break;
        end
      end
    end
    if (!any) return -1;
    begin
      string firsts;
      firsts = "";
      for (int l = 0; l < LINKS; l++) begin
        foreach (rx_queue[l][i]) begin
          if (rx_queue[l][i].kind == KIND_MARKER) begin
            firsts = {firsts, $sformatf(" %0d", rx_queue[l][i].frame)};
            break;
          end
        end
      end
      note($sformatf("first markers after the reset:%s", firsts));
    end
    for (int l = 0; l < LINKS; l++) begin
      bit reported;
      reported = 0;
      foreach (rx_queue[l][i]) begin
        if (rx_queue[l][i].kind == KIND_MARKER) begin
          if (!reported) rx_queue[l][i].count = COUNT_FREE;
          else if (frame_diff(rx_queue[l][i].frame, highest) <= 0) rx_queue[l][i].count = COUNT_ONE;
          else rx_queue[l][i].count = COUNT_NONE;
          reported = 1;
        end else if (rx_queue[l][i].kind == KIND_STUB && rx_queue[l][i].id >= 0) begin
          int id;
          id = rx_queue[l][i].id;
          if (!reported || frame_diff(stubs[id].frame, highest) <= 0) begin
            stubs[id].fate = FATE_DROP;
            stubs[id].count = COUNT_ONE;
          end
        end
      end
    end
    set_start_frame(frame_add(highest, 1));
    return highest;
  endfunction

  // earliest edge at which a port of the frame's slot took a word of that frame
  function automatic int first_readout(int frame);
    int earliest;
    earliest = -1;
    for (int p = frame & 1; p < PORTS; p += 2) begin
      if (first_word_edge.exists(frame * 8 + p) && (earliest < 0 || first_word_edge[frame * 8 + p] < earliest))
        earliest = first_word_edge[frame * 8 + p];
    end
    return earliest;
  endfunction

  function automatic void tag_last(int l, int tag);
    rx_queue[l][rx_queue[l].size() - 1].tag = tag;
  endfunction

  task automatic settle();

    wait_queues_empty(8000);
    wait_edges(20);
  endtask

  // workload: one stub per link every five cycles, a fifth of them in an overlap, twelve per sector and crossing

  task automatic run_workload(bit sector_order);

    int first;
    int frames;
    first = 4093;
    frames = 8;
    power_up(4);
    start_run(first, RESET_TIMEOUT);
    settle();
    err_low_required = 1;
    for (int i = 0; i < frames; i++)
      push_workload_frame(frame_add(first, i), sector_order, (i == 0) ? edge_count + 10 : 0, TAG_WORKLOAD);
    wait_frame_done(frame_add(first, frames - 1), 20000);
    wait_queues_empty(200);
    figure_link_rate = workload_rate();
    figure_drops = workload_missing(TAG_WORKLOAD);
    if (sector_order) show_sector_order = 1;
    else show_workload = 1;
    if (figure_link_rate < 0.19999) fail($sformatf("links were throttled to %0.4f stubs per cycle", figure_link_rate));
    if (figure_drops != 0) fail($sformatf("%0d stubs of the workload were dropped", figure_drops));
    check_counters_plain();
  endtask

  // burst: sector-0 stubs of one frame, 128 for port 0, sent as fast as the links may.
  // The first stub transferred at t0 is granted at t0 + 8 and written at t0 + 10 (Pipeline and latency). From
  // then on the port must write in every cycle in which a stub waits at a FIFO head. A marker leaves its FIFO
  // the cycle after it reaches the head, without a grant, so a marker that is the only item left at the heads
  // takes one cycle, and the first readout word is taken 4 edges after the last marker leaves. rx6 and rx7,
  // which share a pipeline whatever PIPELINES is, send the longest runs and end together, so the cycles
  // after their last stubs hold exactly their two markers. rx4 and rx5 send their markers before the burst and
  // rx0 to rx3 end long before rx6 and rx7, so their markers pass while stubs of rx6 and rx7 still wait.
  // The port's writes then span T - t0 - 13 edges, T being the edge of the first readout word.

  function automatic real burst_rate(int frame, int port, int tag, int markers, output int written, output int span);
    int start;
    start = -1;
    foreach (stubs[id]) begin
      if (stubs[id].tag == tag && stubs[id].frame == frame && stubs[id].transfer_edge >= 0
          && (start < 0 || stubs[id].transfer_edge < start))
        start = stubs[id].transfer_edge;
    end
    written = trailer_written.exists(frame * 8 + port) ? trailer_written[frame * 8 + port] : 0;
    span = first_word_edge.exists(frame * 8 + port) ? first_word_edge[frame * 8 + port] - start - 11 - markers : 0;
    note($sformatf("burst of frame %0d on port %0d: first stub at edge %0d, first readout word at edge %0d, %0d writes in %0d edges",
                   frame, port, start, first_word_edge.exists(frame * 8 + port) ? first_word_edge[frame * 8 + port] : -1,
                   written, span));
    return (span > 0) ? real'(written) / real'(span) : 0.0;
  endfunction

  task automatic run_burst();
    int first;
    int span;
    int written;
    real mixed;
    first = 10;
    power_up(4);
    start_run(first, RESET_TIMEOUT);
    settle();
    err_low_required = 1;

    // measured burst, alone in its frame
    push_marker(4, first, COUNT_NONE, 0);
    push_marker(5, first, COUNT_NONE, 0);
    wait_queues_empty(200);
    wait_edges(30);
    begin
      int counts [LINKS];
      int sent;
      counts = '{12, 12, 12, 12, 0, 0, 40, 40};
      sent = 0;
      for (int l = 0; l < LINKS; l++) begin
        if (counts[l] == 0) continue;
        for (int i = 0; i < counts[l]; i++) begin
          push_stub(l, new_stub(l, first, sent % BINS, 1, FATE_MUST), 0, 2, TAG_BURST);
          sent++;
        end
        push_marker(l, first, COUNT_NONE, 0);
      end
    end
    wait_frame_done(first, 8000);
    figure_write_rate = burst_rate(first, 0, TAG_BURST, 2, written, span);
    show_burst = 1;
    if (written != 128) fail($sformatf("port 0 wrote %0d stubs of the burst, expected 128", written));
    if (span < written) fail($sformatf("bench: %0d writes in %0d edges, so the markers of rx6 and rx7 did not end the burst", written, span));

    // overlap burst for ports 3 and 5
    for (int l = 0; l < LINKS; l++) begin
      for (int j = 0; j < 12; j++) push_stub(l, new_stub(l, first + 1, (l * 12 + j) % BINS, 6, FATE_MUST), 0, 2, 0);
      push_marker(l, first + 1, COUNT_NONE, 0);
    end
    wait_frame_done(first + 1, 8000);

    // burst on port 2 while sectors 0 and 2 also hold stubs in every pipeline
    for (int l = 0; l < LINKS; l++) begin
      for (int j = 0; j < 24; j++) begin
        int mask;
        mask = (j % 3 == 0) ? 1 : ((j % 3 == 1) ? 2 : 4);
        if (mask == 2) push_stub(l, new_stub(l, first + 2, (j / 3) % BINS, 2, FATE_MUST), 0, 2, TAG_BURST);
        else push_stub(l, new_stub(l, first + 2, (j / 3) % BINS, mask, FATE_MUST), 0, 2, 0);
      end
      push_marker(l, first + 2, COUNT_NONE, 0);
    end
    wait_frame_done(first + 2, 8000);
    mixed = burst_rate(first + 2, 2, TAG_BURST, 1, written, span);
    note($sformatf("port 2 wrote %0.4f stubs per cycle with the other sectors busy", mixed));

    // overlap stubs whose sector-1 copies leave long before their sector-2 copies
    for (int l = 0; l < LINKS; l++) begin
      for (int j = 0; j < 12; j++) push_stub(l, new_stub(l, first + 3, (l * 12 + j) % BINS, (j % 3 == 2) ? 4 : 6, FATE_MUST), 0, 2, 0);
      push_marker(l, first + 3, COUNT_NONE, 0);
    end
    push_light_frame(first + 4, 6, 3, 8'hFF, FATE_MUST);
    wait_frame_done(first + 4, 8000);

    // port 3 oversubscribed by stubs that also hold sector 0 or 2, so that
    // the three sector heads of each pipeline compete for its two outputs
    for (int l = 0; l < LINKS; l++) begin
      for (int j = 0; j < 12; j++) push_stub(l, new_stub(l, first + 5, j % BINS, (j % 2 == 0) ? 3 : 6, FATE_MUST), 0, 2, TAG_BURST);
      push_marker(l, first + 5, COUNT_NONE, 0);
    end
    wait_frame_done(first + 5, 8000);
    mixed = burst_rate(first + 5, 3, TAG_BURST, 1, written, span);
    note($sformatf("port 3 wrote %0.4f stubs per cycle with sectors 0 and 2 oversubscribed too", mixed));
    if (written != 96) fail($sformatf("port 3 wrote %0d stubs of the three-sector burst, expected 96", written));
    if (mixed < 0.95) fail($sformatf("port 3 wrote %0.4f stubs per cycle with sectors 0 and 2 oversubscribed too, below one write per cycle", mixed));

    // stubs in the overlap of sectors 0 and 1 from one pair of links, which share a pipeline whatever PIPELINES
    // is: the pipeline presents sector 0 on one output and sector 1 on the other, so both ports of the slot
    // write in every cycle. Links 0 and 1 send in one frame, links 6 and 7 in the next.
    for (int k = 0; k < 2; k++) begin
      int frame;
      frame = first + 6 + k;
      for (int l = 0; l < LINKS; l++) begin
        if (l / 2 == 3 * k) begin
          for (int j = 0; j < 24; j++) push_stub(l, new_stub(l, frame, j % BINS, 3, FATE_MUST), 0, 2, TAG_BURST);
        end
        push_marker(l, frame, COUNT_NONE, 0);
      end
      wait_frame_done(frame, 8000);
      for (int p = frame & 1; p < 4; p += 2) begin
        mixed = burst_rate(frame, p, TAG_BURST, 2, written, span);
        if (written != 48) fail($sformatf("port %0d wrote %0d stubs of the overlap burst, expected 48", p, written));
        if (mixed < 0.95)
          fail($sformatf("port %0d wrote %0.4f stubs per cycle from one pipeline's stubs in sectors 0 and 1, below one write per cycle", p, mixed));
      end
    end
    check_counters_plain();
  endtask

  // latency: one stub in an otherwise empty frame, its marker two cycles behind it

  task automatic run_latency();

    int first;
    first = 20;
    power_up(4);
    start_run(first, RESET_TIMEOUT);
    settle();
    err_low_required = 1;
    figure_latency = 0;
    for (int i = 0; i < LINKS; i++) begin
      int f;
      int latency;
      f = frame_add(first, i);
      if (i > 0) wait_frame_done(frame_add(f, -1), 4000);
      wait_edges(8);
      for (int l = 0; l < LINKS; l++) begin
        if (l != i) push_marker(l, f, COUNT_NONE, 0);
      end
      wait_edges(20);
      latency_edge = -1;
      latency_id = new_stub(i, f, i, 1 << (i % 3), FATE_MUST);
      push_stub(i, latency_id, 0, 2, TAG_LATENCY);
      push_marker(i, f, COUNT_NONE, 2);
      wait_frame_done(f, 4000);
      latency = latency_edge - stubs[latency_id].transfer_edge - 3;
      note($sformatf("latency of rx%0d to port %0d: stub at edge %0d, word taken at edge %0d, %0d cycles", i,
                     port_of(i % 3, f), stubs[latency_id].transfer_edge, latency_edge, latency));
      if (latency_edge < 0 || latency != 11)
        fail($sformatf("rx%0d: latency %0d cycles, the pipeline gives 11", i, latency));
      if (latency > figure_latency) figure_latency = latency;
    end
    show_latency = 1;
    check_counters_plain();
  endtask

  // back-pressure: random, toggling and bursty txN_ready; tx0 held low in a readout and behind replies

  task automatic run_backpressure();

    int first;
    int f;
    int t;
    first = 300;
    power_up(4);
    start_run(first, 400);
    settle();
    err_low_required = 1;

    for (int p = 0; p < PORTS; p++) ready_mode[p] = READY_RANDOM;
    for (int i = 0; i < 3; i++) push_workload_frame(first + i, 0, (i == 0) ? edge_count + 10 : 0, 0);
    wait_frame_done(first + 2, 20000);
    for (int p = 0; p < PORTS; p++) ready_mode[p] = READY_TOGGLE;
    for (int i = 3; i < 6; i++) push_workload_frame(first + i, 0, 0, 0);
    wait_frame_done(first + 5, 20000);
    for (int p = 0; p < PORTS; p++) ready_mode[p] = READY_BURSTY;
    for (int i = 6; i < 9; i++) push_workload_frame(first + i, 0, 0, 0);
    wait_frame_done(first + 8, 20000);

    // tx0 low for longer than the frame timeout in the middle of a readout
    for (int p = 0; p < PORTS; p++) ready_mode[p] = READY_HIGH;
    for (int i = 9; i < 13; i++) push_workload_frame(first + i, 0, 0, 0);
    f = first + 10;
    while (!(next_frame[0] == f && in_readout[0] && readout_stubs[0] >= 10)) begin
      step();
      if (frame_done(f)) begin
        fail("bench: the readout of port 0 was missed");
        break;
      end
    end
    ready_mode[0] = READY_LOW;
    wait_edges(900);
    ready_mode[0] = READY_HIGH;
    wait_frame_done(first + 12, 20000);
    wait_queues_empty(1000);

    // rx0 held by a request whose reply waits for tx0, while its own frame is the oldest
    f = first + 13;
    push_light_frame(f, 8, 4, 8'hFE, FATE_MUST);
    ready_mode[0] = READY_LOW;
    t = config_read(REG_WINDOW, CHECK_EXACT, f, f);
    for (int i = 0; i < 3; i++) begin
      t = config_read(REG_LINK_EN, CHECK_MODEL, 0, 0);
      t = config_read(REG_TIMEOUT, CHECK_MODEL, 0, 0);
      t = config_read(REG_ERROR, CHECK_EXACT, 0, 0);
    end
    push_light_frame(f, 8, 4, 8'h01, FATE_MUST);
    begin
      int held;
      held = held_edges[0];
      wait_edges(900);
      held = held_edges[0] - held;
      note($sformatf("rx0 held for %0d of 900 edges behind replies that wait for tx0", held));
      if (held <= reg_timeout) fail("bench: rx0 was not held for longer than the frame timeout");
    end
    ready_mode[0] = READY_HIGH;
    wait_frame_done(f, 4000);

    // an empty frame starts on port 2 while the last one, two or three stubs of the frame before and its
    // trailer still wait, so that with three the trailer also waits behind the output register and spare entry
    f = f + 1;
    for (int left = 1; left <= 3; left++) begin
      if (left > 1) begin
        push_light_frame(f + 3, 6, 4, 8'hFF, FATE_MUST);
        f = f + 4;
      end
      push_light_frame(f, 6, 4, 8'hFF, FATE_MUST);
      push_light_frame(f + 1, 6, 4, 8'hFF, FATE_MUST);
      for (int l = 0; l < LINKS; l++) begin
        for (int i = 0; i < 4; i++) push_stub(l, new_stub(l, f + 2, rand_below(BINS), 1, FATE_MUST), 0, 4, 0);
        push_marker(l, f + 2, COUNT_NONE, 0);
      end
      begin
        int total;
        total = 0;
        while (!(next_frame[2] == f && in_readout[2] && readout_stubs[2] >= total - left)) begin
          step();
          total = 0;
          for (int b = 0; b < BINS; b++) begin
            if (bin_must.exists((f * 8 + 2) * 8 + b)) total += bin_must[(f * 8 + 2) * 8 + b];
          end
          if (frame_done(f)) begin
            fail("bench: the end of the readout on port 2 was missed");
            break;
          end
        end
      end
      ready_mode[2] = READY_LOW;
      wait_frame_done(f + 1, 4000);
      wait_edges(60);
      ready_mode[2] = READY_HIGH;
      wait_frame_done(f + 2, 4000);
    end

    // a one-word reply that becomes valid while tx0 holds the last words of a frame must follow its trailer;
    // tx0 falls with 1 to 4 stubs still to be taken, so that in some frame every read has been issued and
    // only the trailer waits behind the held words
    for (int remaining = 1; remaining <= 4; remaining++) begin
      int even;
      int total;
      even = f + 2 * remaining + 2;
      push_light_frame(even - 1, 4, 4, 8'hFF, FATE_MUST);
      push_light_frame(even, 8, 4, 8'hFF, FATE_MUST);
      total = 0;
      while (!(next_frame[0] == even && in_readout[0] && readout_stubs[0] >= total - remaining)) begin
        step();
        total = 0;
        for (int b = 0; b < BINS; b++) begin
          if (bin_must.exists((even * 8) * 8 + b)) total += bin_must[(even * 8) * 8 + b];
        end
        if (frame_done(even)) begin
          fail($sformatf("bench: the end of the readout of frame %0d on port 0 was missed", even));
          break;
        end
      end
      if (total <= remaining) fail($sformatf("bench: frame %0d has only %0d stubs for port 0", even, total));
      ready_mode[0] = READY_LOW;
      t = config_read(REG_TIMEOUT, CHECK_MODEL, 0, 0);
      wait_edges(60);
      ready_mode[0] = READY_HIGH;
      wait_ticket(t, 2000);
      wait_frame_done(even, 4000);
    end
    f = f + 8;
    config_write(REG_TIMEOUT, 65535);
    push_light_frame(f + 3, 6, 4, 8'hFF, FATE_MUST);
    wait_frame_done(f + 3, 4000);
    wait_replies(4000);
    check_counters_plain();
  endtask

  // reset: skewed links cut by a reset inside a packet, then a reset after which link 7 is silent

  task automatic run_reset();

    int first;
    int key;
    int ticket;
    int highest;
    int exit_edge;
    logic [63:0] bad_entry;
    first = 4094;
    power_up(4);
    start_run(first, RESET_TIMEOUT);
    settle();
    err_low_required = 1;
    for (int i = 0; i < 3; i++) push_light_frame(frame_add(first, i), 8, 3, 8'hFF, FATE_MUST);

    // even links run a frame ahead of odd links; rx0 carries a table write that the reset will cut
    key = table_address(2, link_modules[2][1]);
    bad_entry = ~table_plan[key];
    for (int f = 1; f <= 4; f++) begin
      for (int l = 0; l < LINKS; l++) begin
        for (int i = 0; i < 8; i++) begin
          push_stub(l, new_stub(l, f, rand_below(BINS), MASK_SOME, FATE_MUST), 0, (l % 2 == 0) ? 2 : 30, 0);
          if (l == 0 && f == 2 && i == 3) begin
            rx_item_t it;
            push_plain_config(header_word(OP_TABLE_WRITE, key));
            push_plain_config(continuation_word(0, int'(bad_entry[63:48])));
            rx_queue[0][rx_queue[0].size() - 1].tag = 101;
            push_plain_config(continuation_word(1, 16'h1003));
            rx_queue[0][rx_queue[0].size() - 1].hold = 1;
            push_plain_config(continuation_word(2, 16'h2301));
            push_plain_config(continuation_word(3, 16'h0000));
            push_plain_config(continuation_word(0, 16'h0000));
            ticket = config_read(REG_LINK_EN, CHECK_MODEL, 0, 0);
            ticket = config_table_read(2, link_modules[2][1]);
          end
        end
        push_marker(l, f, COUNT_NONE, 0);
      end
    end
    wait_tag(101, 8000);
    note("reset inside the table write on rx0");
    reset_pattern.push_back(0);
    reset_pattern.push_back(0);
    reset_pattern.push_back(0);
    reset_pattern.push_back(1);
    while (reset_pattern.size() > 0 || edge_count < latest_exit() + 1) step();
    foreach (rx_queue[0][i]) rx_queue[0][i].hold = 0;
    highest = retarget_after_reset();
    note($sformatf("links report up to frame %0d after the reset, %0d offered words were cut by resets", highest,
                   probe_transfers));
    if (highest < 0) fail("bench: no marker queued after the reset");
    wait_frame_done(4, 20000);
    wait_queues_empty(2000);
    wait_replies(2000);
    if (!reply_data.exists(ticket + 1)) fail("the table read behind the cut packet was not answered");

    // rx7 silent after a reset, the others report frame 4
    pulse_reset(2);
    exit_edge = latest_exit();
    for (int l = 0; l < LINKS - 1; l++) begin
      for (int i = 0; i < 3; i++) push_stub(l, new_stub(l, 4, rand_below(BINS), MASK_SOME, FATE_DROP), 0, 3, 0);
      push_marker(l, 4, COUNT_FREE, 0);
    end
    begin
      int early;
      int late;
      early = config_read(REG_WINDOW, CHECK_EXACT, 0, 0);
      for (int l = 0; l < LINKS - 1; l++) begin
        for (int i = 0; i < 6; i++) push_stub(l, new_stub(l, 5, rand_below(BINS), MASK_SOME, FATE_MUST), 0, 3, 0);
        push_marker(l, 5, COUNT_NONE, 0);
      end
      late = config_read(REG_WINDOW, CHECK_EXACT, 5, 5);
      push_light_frame(6, 6, 3, 8'h7F, FATE_MUST);
      set_start_frame(5);
      wait_ticket(early, 3000);
      if (reply_edge.exists(early) && reply_edge[early] > exit_edge + RESET_TIMEOUT - 50)
        fail("configuration did not get through before the window opened");
      wait_ticket(late, 3000);
      if (reply_edge.exists(late)) begin
        note($sformatf("window opened: reply at edge %0d, reset ended at edge %0d", reply_edge[late], exit_edge));
        if (reply_edge[late] < exit_edge + RESET_TIMEOUT)
          fail("the window opened before the frame timeout had counted from the end of reset");
        if (reply_edge[late] > exit_edge + RESET_TIMEOUT + 300)
          fail("the window did not open when the frame timeout had counted from the end of reset");
      end
    end
    wait_edges(50);
    for (int i = 0; i < 3; i++) push_stub(7, new_stub(7, 5, rand_below(BINS), MASK_SOME, FATE_DROP), 0, 3, 0);
    push_marker(7, 5, COUNT_NONE, 0);
    for (int i = 0; i < 6; i++) push_stub(7, new_stub(7, 6, rand_below(BINS), MASK_SOME, FATE_MUST), 0, 3, 0);
    push_marker(7, 6, COUNT_NONE, 0);
    wait_frame_done(6, 4000);
    wait_queues_empty(1000);
    check_counters_plain();

    // rx1 lags a frame at the reset and then falls silent: the window opens at 101 with rx1 at e = 100. Its
    // timer moves e to F after one timeout and closes frame 101 with a substitute marker after a second one,
    // and then closes 102 and 103 in the same way.
    pulse_reset(2);
    begin
      int reported;
      int opened;
      int seen;
      int lo [LINKS];
      int hi [LINKS];
      push_marker(1, 99, COUNT_FREE, 0);
      tag_last(1, 301);
      for (int l = 0; l < LINKS; l++) begin
        if (l == 1) continue;
        push_marker(l, 100, COUNT_FREE, 0);
        tag_last(l, 300 + l);
      end
      ticket = config_read(REG_WINDOW, CHECK_EXACT, 101, 101);
      rx_queue[0][rx_queue[0].size() - 1].gap = 40;
      set_start_frame(101);
      for (int f = 101; f <= 103; f++) push_light_frame(f, 6, 3, 8'hFD, FATE_MUST);
      err_low_required = 0;
      expected_error |= ERROR_TIMEOUT;
      reported = 0;
      for (int l = 0; l < LINKS; l++) begin
        wait_tag(300 + l, 200);
        if (tag_edge.exists(300 + l) && tag_edge[300 + l] > reported) reported = tag_edge[300 + l];
      end
      wait_frame_done(101, 2 * RESET_TIMEOUT + 400);
      seen = first_readout(101);
      note($sformatf("rx1 silent at e = 100: reports ended at edge %0d, frame 101 read out from edge %0d", reported, seen));
      if (seen >= 0 && seen < reported + 2 * RESET_TIMEOUT)
        fail("frame 101 completed before rx1 had timed out once below F and once at F");
      if (seen > reported + 2 * RESET_TIMEOUT + 300)
        fail("frame 101 did not complete soon after rx1 timed out once below F and once at F");
      opened = edge_count;
      wait_frame_done(103, 2 * RESET_TIMEOUT + 600);
      note($sformatf("frames 102 and 103 completed %0d edges after frame 101", edge_count - opened));

      // rx1 rejoins at its marker for 103 and sends frame 104 with the others
      config_write(REG_TIMEOUT, 65535);
      push_marker(1, 103, COUNT_FREE, 0);
      push_light_frame(104, 6, 3, 8'hFF, FATE_MUST);
      wait_frame_done(104, 2000);
      wait_queues_empty(1000);
      for (int l = 0; l < LINKS; l++) begin
        lo[l] = 0;
        hi[l] = 0;
      end
      lo[1] = 3;
      hi[1] = 3;
      check_counters(lo, hi);
    end
  endtask

  // minimum resets: at power-up from any state, in mid-traffic, and two in a row

  task automatic run_reset_min();

    int first;
    int ticket;
    int highest;
    first = 700;
    ticket = config_read(REG_TIMEOUT, CHECK_MODEL, 0, 0);
    for (int l = 1; l < LINKS; l++) push_marker(l, first - 1, COUNT_FREE, 0);
    power_up(1);
    plan_tables();
    wait_queue_empty(0, 8000);
    push_marker(0, first - 1, COUNT_FREE, 0);
    set_start_frame(first);
    wait_ticket(ticket, 100);
    ticket = config_table_read(3, link_modules[3][2]);
    wait_ticket(ticket + 1, 200);
    settle();
    err_low_required = 1;

    for (int p = 0; p < PORTS; p++) ready_mode[p] = READY_RANDOM;
    for (int i = 0; i < 4; i++) begin
      push_light_frame(first + i, 10, 9, 8'h55, FATE_MUST);
      push_light_frame(first + i, 10, 2, 8'hAA, FATE_MUST);
    end
    while (!(readout_stubs[first & 1] >= 5 && readout_stubs[2 + (first & 1)] >= 5 && readout_stubs[4 + (first & 1)] >= 5))
      step();
    note("minimum reset in the readout of the first frame");
    reset_pattern.push_back(0);
    reset_pattern.push_back(1);
    step();
    step();
    begin
      rx_item_t it;
      it = blank_item();
      it.data = header_word(OP_REGISTER_READ, REG_TIMEOUT);
      it.control = 1;
      it.kind = KIND_CONFIG;
      it.action = ACT_REG_READ;
      it.address = REG_TIMEOUT;
      it.id = next_ticket;
      it.check = CHECK_MODEL;
      it.tag = 201;
      ticket = next_ticket;
      next_ticket++;
      rx_queue[0].push_front(it);
    end
    while (reset_pattern.size() > 0 || edge_count < latest_exit() + 1) step();
    highest = retarget_after_reset();
    note($sformatf("links report up to frame %0d after the reset", highest));
    wait_frame_done(first + 3, 20000);
    wait_ticket(ticket, 100);
    if (tag_edge.exists(201))
      note($sformatf("the request offered from edge %0d after a reset ending at edge %0d was taken at edge %0d",
                     latest_exit() + 3, latest_exit(), tag_edge[201]));
    wait_queues_empty(1000);

    // two minimum resets one edge apart
    settle();
    reset_pattern.push_back(0);
    reset_pattern.push_back(1);
    reset_pattern.push_back(0);
    reset_pattern.push_back(1);
    wait_reset_done();
    for (int p = 0; p < PORTS; p++) ready_mode[p] = READY_HIGH;
    ticket = config_table_read(3, link_modules[3][2]);
    for (int l = 0; l < LINKS; l++) push_marker(l, first + 19, COUNT_FREE, 0);
    set_start_frame(first + 20);
    for (int i = 20; i < 22; i++) push_light_frame(first + i, 8, 3, 8'hFF, FATE_MUST);
    wait_frame_done(first + 21, 8000);
    wait_queues_empty(1000);
    check_counters_plain();

    // a minimum reset while a register read's reply waits for port 0 to end a readout: tx0_ready is low and tx0
    // holds a stub of frame first + 22, so the port is inside the readout and has not taken the reply. Reset
    // clears the valid bits, so no word of that reply may reach tx0 after the reset; the first word there is the
    // reply to the next request.
    settle();
    ready_mode[0] = READY_LOW;
    push_light_frame(first + 22, 8, 3, 8'hFF, FATE_MUST);
    begin
      int start;
      start = edge_count;
      while (!(out_tx_valid[0] === 1'b1 && out_tx_data[0][63:62] == 2'(WORD_STUB)) && edge_count - start < 2000)
        step();
      if (!(out_tx_valid[0] === 1'b1 && out_tx_data[0][63:62] == 2'(WORD_STUB)))
        fail($sformatf("bench: port 0 did not offer a stub of frame %0d", first + 22));
    end
    wait_queues_empty(1000);
    ticket = config_read(REG_TIMEOUT, CHECK_MODEL, 0, 0);
    tag_last(0, 202);
    wait_tag(202, 200);
    // 40 edges are more than the 16 cycles in which a register read is served from the start of its packet
    wait_edges(40);
    if (!(out_tx_valid[0] === 1'b1 && out_tx_data[0][63:62] == 2'(WORD_STUB)))
      fail("bench: tx0 no longer holds a stub of the readout when the reset begins");
    note($sformatf("minimum reset with the reply to the read taken at edge %0d waiting behind a readout on tx0",
                   tag_edge[202]));
    reset_pattern.push_back(0);
    reset_pattern.push_back(1);
    wait_reset_done();
    ready_mode[0] = READY_HIGH;
    // any reply word here is unexpected: the scoreboard emptied its replies at the reset
    wait_edges(200);
    ticket = config_read(REG_TIMEOUT, CHECK_MODEL, 0, 0);
    wait_ticket(ticket, 200);
  endtask

  // silent link: rx3 pauses before its frame-0 marker for eight frames, rx5 skips a marker,
  // rx6 repeats one

  task automatic run_silent_link();

    int old_stubs [3];
    int lo [LINKS];
    int hi [LINKS];
    power_up(4);
    start_run(0, 200);
    settle();
    err_low_required = 1;
    push_light_frame(0, 6, 5, 8'hF7, FATE_MUST);
    for (int i = 0; i < 3; i++) push_stub(3, new_stub(3, 0, rand_below(BINS), MASK_SOME, FATE_MUST), 0, 5, 0);
    for (int i = 0; i < 3; i++) old_stubs[i] = new_stub(3, 0, rand_below(BINS), MASK_SOME, FATE_DROP);
    for (int f = 1; f <= 9; f++) push_light_frame(f, 6, 5, 8'hF7, FATE_MUST);
    err_low_required = 0;
    expected_error |= ERROR_TIMEOUT;
    wait_frame_done(7, 20000);
    note($sformatf("rx3 resumes with frame 8 open (window %0d)", bench_window));

    for (int i = 0; i < 3; i++) push_stub(3, old_stubs[i], 0, 2, 0);
    push_marker(3, 0, COUNT_ONE, 0);
    for (int i = 0; i < 2; i++) push_stub(3, new_stub(3, 8, rand_below(BINS), MASK_SOME, FATE_DROP), 0, 2, 0);
    push_marker(3, 8, COUNT_NONE, 0);
    push_light_frame(9, 6, 5, 8'h08, FATE_MUST);

    push_light_frame(10, 6, 5, 8'hDF, FATE_MUST);
    for (int i = 0; i < 6; i++) push_stub(5, new_stub(5, 10, rand_below(BINS), MASK_SOME, FATE_MUST), 0, 5, 0);
    push_marker(5, 11, COUNT_NONE, 0);
    push_light_frame(11, 6, 5, 8'hDF, FATE_MUST);
    push_marker(6, 11, COUNT_FREE, 0);
    expected_error |= ERROR_PROTOCOL;
    push_light_frame(12, 6, 5, 8'hFF, FATE_MUST);

    // every link skips its marker for frame 13
    for (int l = 0; l < LINKS; l++) begin
      for (int i = 0; i < 3; i++) push_stub(l, new_stub(l, 13, rand_below(BINS), MASK_SOME, FATE_MUST), 0, 5, 0);
    end
    config_write(REG_TIMEOUT, 65535);
    for (int l = 0; l < LINKS; l++) push_marker(l, 14, COUNT_NONE, 0);
    wait_frame_done(14, 20000);
    wait_queues_empty(1000);
    expect_register(REG_ERROR, ERROR_TIMEOUT | ERROR_PROTOCOL);
    if (err !== 1'b1) fail("err is low with error causes set");
    config_write(REG_ERROR, ERROR_TIMEOUT | ERROR_PROTOCOL);
    expect_register(REG_ERROR, 0);
    wait_edges(4);
    err_low_required = 1;
    for (int l = 0; l < LINKS; l++) begin
      lo[l] = 0;
      hi[l] = 0;
    end
    for (int l = 0; l < LINKS; l++) begin
      lo[l] = 1;
      hi[l] = 1;
    end
    lo[3] = 9;
    hi[3] = 9;
    lo[5] = 2;
    hi[5] = 2;
    check_counters(lo, hi);

    // a skip of exactly eight frames: rx0 sends marker 10, a stub with frame bits 3 and then marker 19. The
    // stub is taken as frame 11 and admitted there, and the substitute markers for 11 to 18 set the timeout
    // cause before frame 11 is read out.
    pulse_reset(2);
    for (int l = 0; l < LINKS; l++) push_marker(l, 9, COUNT_FREE, 0);
    set_start_frame(10);
    err_low_required = 1;
    push_light_frame(10, 4, 3, 8'hFF, FATE_MUST);
    begin
      int skipped;
      int raised;
      skipped = new_stub(0, 11, rand_below(BINS), MASK_SOME, FATE_MUST);
      push_stub(0, skipped, 0, 2, 0);
      push_marker(0, 19, COUNT_NONE, 0);
      for (int f = 11; f <= 19; f++) push_light_frame(f, 4, 3, 8'hFE, FATE_MUST);
      push_light_frame(20, 4, 3, 8'hFF, FATE_MUST);
      err_low_required = 0;
      expected_error |= ERROR_TIMEOUT;
      raised = -1;
      while (!frame_done(11)) begin
        step();
        if (out_err && raised < 0) raised = edge_count;
        if (edge_count > watchdog_limit - 10) break;
      end
      note($sformatf("skip of eight frames on rx0: err rose at edge %0d, frame 11 read out from edge %0d", raised,
                     first_readout(11)));
      if (stubs[skipped].obs_ports == 0) fail("the stub sent ahead of marker 19 was not read out in frame 11");
      if (raised < 0 || raised >= first_readout(11)) fail("err did not rise before frame 11 was read out");
    end
    wait_frame_done(20, 8000);
    wait_queues_empty(1000);
    expect_register(REG_ERROR, ERROR_TIMEOUT);
    for (int l = 0; l < LINKS; l++) begin
      lo[l] = 0;
      hi[l] = 0;
    end
    lo[0] = 8;
    hi[0] = 8;
    check_counters(lo, hi);
  endtask

  // disable: a silent link is disabled and err cleared, a busy link is disabled in a burst and enabled again

  task automatic run_disable();

    int first;
    int old_stubs [3];
    int lo [LINKS];
    int hi [LINKS];
    first = 100;
    power_up(4);
    start_run(first, 200);
    settle();
    err_low_required = 1;
    push_light_frame(100, 6, 5, 8'hFF, FATE_MUST);
    push_light_frame(101, 6, 5, 8'hBF, FATE_MUST);
    for (int i = 0; i < 3; i++) push_stub(6, new_stub(6, 101, rand_below(BINS), MASK_SOME, FATE_MUST), 0, 5, 0);
    for (int i = 0; i < 3; i++) old_stubs[i] = new_stub(6, 101, rand_below(BINS), MASK_SOME, FATE_DROP);
    for (int f = 102; f <= 103; f++) push_light_frame(f, 6, 5, 8'hBF, FATE_MUST);
    err_low_required = 0;
    wait_frame_done(102, 20000);
    expected_error |= ERROR_TIMEOUT;
    expect_register(REG_ERROR, ERROR_TIMEOUT);
    config_write(REG_LINK_EN, 8'hBF);
    expect_model_register(REG_LINK_EN);
    config_write(REG_ERROR, ERROR_TIMEOUT);
    expect_register(REG_ERROR, 0);
    wait_edges(4);
    err_low_required = 1;
    note("rx6 disabled and err cleared");

    for (int i = 0; i < 3; i++) begin
      stubs[old_stubs[i]].count = COUNT_FREE;
      push_stub(6, old_stubs[i], 0, 2, 0);
    end
    push_marker(6, 101, COUNT_FREE, 0);
    for (int i = 0; i < 2; i++) begin
      int id;
      id = new_stub(6, 102, rand_below(BINS), MASK_SOME, FATE_DROP);
      stubs[id].count = COUNT_FREE;
      push_stub(6, id, 0, 2, 0);
    end
    push_marker(6, 102, COUNT_FREE, 0);
    for (int f = 104; f <= 106; f++) push_light_frame(f, 6, 5, 8'hBF, FATE_MUST);

    // frame 107: seven links fill port 1 at full rate, rx2 is disabled in the middle
    for (int l = 0; l < LINKS; l++) begin
      if (l == 6) continue;
      for (int i = 0; i < 2 * BINS; i++) begin
        int id;
        id = new_stub(l, 107, i % BINS, 1, (l == 2) ? FATE_MAY : FATE_MUST);
        if (l == 2) stubs[id].disable_drops = 1;
        push_stub(l, id, 0, 2, 0);
        if (l == 0 && i == 5) config_write(REG_LINK_EN, 8'hBB);
      end
      push_marker(l, 107, (l == 2) ? COUNT_FREE : COUNT_NONE, 0);
    end
    for (int f = 108; f <= 109; f++) begin
      push_light_frame(f, 6, 5, 8'hBB, FATE_MUST);
      for (int i = 0; i < 3; i++) begin
        int id;
        id = new_stub(2, f, rand_below(BINS), MASK_SOME, FATE_DROP);
        stubs[id].count = COUNT_FREE;
        push_stub(2, id, 0, 2, 0);
      end
      push_marker(2, f, COUNT_FREE, 0);
    end
    wait_frame_done(109, 20000);
    wait_queues_empty(1000);
    begin
      int delivered;
      int dropped;
      delivered = 0;
      dropped = 0;
      foreach (stubs[id]) begin
        if (stubs[id].link == 2 && stubs[id].frame == 107 && stubs[id].live) begin
          if (stubs[id].obs_ports != 0) delivered++;
          else dropped++;
        end
      end
      note($sformatf("rx2 disabled at edge %0d: %0d stubs of frame 107 delivered, %0d dropped", link_disabled_at[2],
                     delivered, dropped));
      if (delivered == 0 || dropped == 0) fail("bench: the disable did not fall inside the burst of rx2");
    end

    // rx2 enabled again with frame 110 open rejoins at its marker for frame 112
    wait_edges(30);
    config_write(REG_LINK_EN, 8'hBF);
    expect_model_register(REG_LINK_EN);
    note("rx2 enabled again");
    for (int i = 0; i < 2; i++) push_stub(2, new_stub(2, 112, rand_below(BINS), MASK_SOME, FATE_DROP), 0, 2, 0);
    push_marker(2, 112, COUNT_FREE, 0);
    for (int f = 110; f <= 112; f++) push_light_frame(f, 6, 5, 8'hBB, FATE_MUST);
    config_write(REG_TIMEOUT, 65535);
    push_light_frame(113, 6, 5, 8'hBF, FATE_MUST);
    wait_frame_done(113, 20000);
    wait_queues_empty(1000);
    for (int l = 0; l < LINKS; l++) begin
      lo[l] = 0;
      hi[l] = 0;
    end
    lo[6] = 2;
    hi[6] = 40;
    hi[2] = 40;
    check_counters(lo, hi);

    // rx1 reports 101 and is disabled before the window opens, then the others report 100. The window opens
    // at 101 without rx1, which takes e = F in off and supplies the markers of 101 onwards, so frame 101
    // completes with no timeout and no error.
    pulse_reset(2);
    err_low_required = 1;
    push_marker(1, 101, COUNT_FREE, 0);
    tag_last(1, 321);
    wait_tag(321, 200);
    wait_edges(20);
    config_write(REG_LINK_EN, 8'hFD);
    wait_queue_empty(0, 500);
    wait_edges(DISABLE_EDGES);
    for (int l = 0; l < LINKS; l++) begin
      if (l != 1) push_marker(l, 100, COUNT_FREE, 0);
    end
    begin
      int t;
      t = config_read(REG_WINDOW, CHECK_EXACT, 101, 101);
      rx_queue[0][rx_queue[0].size() - 1].gap = 40;
    end
    set_start_frame(101);
    for (int f = 101; f <= 102; f++) push_light_frame(f, 6, 3, 8'hFD, FATE_MUST);
    wait_frame_done(102, RESET_TIMEOUT);
    wait_queues_empty(1000);
    wait_edges(50);
    for (int l = 0; l < LINKS; l++) begin
      lo[l] = 0;
      hi[l] = 0;
    end
    lo[1] = 4;
    hi[1] = 4;
    check_counters(lo, hi);

    // rx2 reports frame + 50, is disabled and 30 cycles later enabled again, all before the window opens, so
    // it returns to sync and its old report no longer counts. In the first case every link then reports
    // frame, and the window opens at frame + 1. In the second every link but rx2 reports frame, and the
    // window stays closed until rx2 reports again.
    for (int c = 0; c < 2; c++) begin
      int frame;
      int t;
      frame = (c == 0) ? 200 : 1000;
      pulse_reset(2);
      err_low_required = 1;
      config_write(REG_TIMEOUT, 65535);
      push_marker(2, frame + 50, COUNT_FREE, 0);
      tag_last(2, 330 + c);
      wait_tag(330 + c, 200);
      config_write(REG_LINK_EN, 8'hFB);
      config_write(REG_LINK_EN, 8'hFF);
      rx_queue[0][rx_queue[0].size() - 2].gap = 30;
      tag_last(0, 332 + c);
      wait_tag(332 + c, 500);
      wait_edges(40);
      for (int l = 0; l < LINKS; l++) begin
        if (c == 0 || l != 2) push_marker(l, frame, COUNT_FREE, 0);
      end
      if (c == 1) begin
        t = config_read(REG_WINDOW, CHECK_EXACT, 0, 0);
        rx_queue[0][rx_queue[0].size() - 1].gap = 300;
        wait_ticket(t, 1000);
        note("rx2 enabled again before the window opened and silent: the window is still closed");
        push_marker(2, frame, COUNT_FREE, 0);
      end
      t = config_read(REG_WINDOW, CHECK_EXACT, frame + 1, frame + 1);
      rx_queue[0][rx_queue[0].size() - 1].gap = 40;
      set_start_frame(frame + 1);
      for (int f = frame + 1; f <= frame + 3; f++) push_light_frame(f, 6, 3, 8'hFF, FATE_MUST);
      wait_frame_done(frame + 3, 4000);
      wait_queues_empty(1000);
      check_counters_plain();
    end
  endtask

  // configuration: registers, boundaries at their extremes, packet and protocol errors, writes during traffic

  task automatic apply_boundaries(int lo0, int hi0, int lo1, int hi1, int lo2, int hi2);

    int target [6];
    int pending [$];
    target = '{lo0, hi0, lo1, hi1, lo2, hi2};
    for (int a = 0; a < 6; a++) begin
      if (boundary_value(bounds_plan, 'h04 + a) != target[a]) pending.push_back(a);
    end
    for (int pass = 0; pass < 6 && pending.size() > 0; pass++) begin
      for (int i = 0; i < pending.size(); ) begin
        boundaries_t b;
        b = with_boundary(bounds_plan, 'h04 + pending[i], target[pending[i]]);
        if (!boundaries_refused(b)) begin
          config_write('h04 + pending[i], target[pending[i]]);
          pending.delete(i);
        end else i++;
      end
    end
    if (pending.size() > 0) fail("bench: no order of boundary writes reaches the set");
    for (int a = 'h04; a <= 'h09; a++) expect_model_register(a);
  endtask

  // link 1 modules 56 to 61 put strips 127, 128 and 129 at one boundary each, minus one, on it and plus one
  task automatic aim_probes(int frame);
    int ticket;
    for (int a = 0; a < 6; a++) begin
      entry_fields_t f;
      f.phi_offset = (boundary_value(bounds_plan, 'h04 + a) - 128) & PHI_MASK;
      f.phi_pitch = 128;
      f.radius = rand_below(4096);
      f.z_offset = rand_range(-4096, 4095);
      f.z_pitch = rand_range(-128, 127);
      f.bend_gain = rand_range(-64, 63);
      config_table_write(1, 56 + a, pack_entry(f));
    end
    ticket = config_table_read(1, 61);
    wait_ticket(ticket + 1, 2000);
    wait_edges(COMMIT_EDGES);
    for (int a = 0; a < 6; a++) begin
      for (int s = 127; s <= 129; s++) begin
        int id;
        id = make_stub(1, frame, local_stub(56 + a, ((frame & 7) << 3) | rand_below(BINS), s, rand_below(32),
                                            rand_below(128)), FATE_MUST, COUNT_NONE);
        push_stub(1, id, 0, 2, 0);
      end
    end
  endtask

  task automatic boundary_frame(int frame, int nosector);

    aim_probes(frame);
    for (int i = 0; i < nosector; i++) push_stub(2, new_stub(2, frame, rand_below(BINS), 0, FATE_MUST), 0, 2, 0);
    push_light_frame(frame, 4, 3, 8'hFF, FATE_MUST);
    wait_frame_done(frame, 4000);
    wait_queues_empty(1000);
  endtask

  task automatic run_config();

    int first;
    int t;
    int split;
    logic [63:0] entry;
    int walking [8];
    walking = '{0, 1, 2, 4, 8, 16, 32, 63};
    first = 3000;
    power_up(4);
    wait_reset_done();

    // registers after reset
    err_low_required = 1;
    t = config_read(REG_ERROR, CHECK_EXACT, 0, 0);
    t = config_read(REG_LINK_EN, CHECK_MODEL, 0, 0);
    t = config_read(REG_TIMEOUT, CHECK_MODEL, 0, 0);
    t = config_read(REG_WINDOW, CHECK_EXACT, 0, 0);
    for (int a = 'h04; a <= 'h09; a++) t = config_read(a, CHECK_MODEL, 0, 0);
    for (int a = 'h10; a < 'h28; a++) t = config_read(a, CHECK_EXACT, 0, 0);
    for (int p = 0; p < PORTS; p++) begin
      t = config_read(REG_WRITTEN + p, CHECK_EXACT, 0, 0);
      t = config_read(REG_FULL + p, CHECK_EXACT, 0, 0);
    end
    t = config_read(REG_NOSECTOR, CHECK_EXACT, 0, 0);
    wait_replies(4000);

    // unknown and read-only addresses
    err_low_required = 0;
    begin
      int unknown [8];
      unknown = '{'h0A, 'h0F, 'h2E, 'h36, 'h39, 'h3F, 'h7F, 'hFF};
      foreach (unknown[i]) t = config_read(unknown[i], CHECK_EXACT, 0, 0);
    end
    wait_replies(2000);
    wait_edges(4);
    if (err !== 1'b1) fail("err is low after reads of unknown registers");
    expect_register(REG_ERROR, ERROR_CONFIGURATION);
    config_write(REG_ERROR, ERROR_CONFIGURATION);
    expect_register(REG_ERROR, 0);
    wait_edges(4);
    if (err !== 1'b0) fail("err is high after its cause was cleared");
    config_write(REG_ACCEPTED, 5);
    config_write(REG_WINDOW, 7);
    config_write(REG_NOSECTOR, 9);
    config_write('h50, 1);
    expect_register(REG_ACCEPTED, 0);
    expect_register(REG_WINDOW, 0);
    expect_register(REG_NOSECTOR, 0);
    expect_register(REG_ERROR, ERROR_CONFIGURATION);
    config_write(REG_ERROR, 15);

    // refused values
    config_write(REG_TIMEOUT, 0);
    expect_model_register(REG_TIMEOUT);
    expect_register(REG_ERROR, ERROR_BOUNDARY);
    config_write(REG_ERROR, ERROR_BOUNDARY);
    config_write(REG_TIMEOUT, 1);
    expect_model_register(REG_TIMEOUT);
    config_write(REG_TIMEOUT, 65535);
    expect_model_register(REG_TIMEOUT);
    config_write(REG_TIMEOUT, RESET_TIMEOUT);
    config_write(REG_LINK_EN, 8'hFF);
    expect_model_register(REG_LINK_EN);
    config_write('h05, 16383);
    config_write('h05, 10240);
    config_write('h08, 0);
    for (int a = 'h04; a <= 'h09; a++) expect_model_register(a);
    expect_register(REG_ERROR, ERROR_BOUNDARY);
    config_write(REG_ERROR, ERROR_BOUNDARY);
    expect_register(REG_ERROR, 0);
    apply_boundaries(0, 10239, 5120, 11263, 10240, 16383);
    apply_boundaries(0, 6143, 5120, 11263, 10240, 16383);
    expect_register(REG_ERROR, 0);

    // tables, every entry read back; modules 0, 1, 2, 4, 8, 16, 32 and 63 of every link tell each address bit
    plan_tables();
    for (int l = 0; l < LINKS; l++) begin
      foreach (walking[i]) begin
        bit planned;
        planned = 0;
        foreach (link_modules[l][j]) if (link_modules[l][j] == walking[i]) planned = 1;
        if (!planned) config_table_write(l, walking[i], random_entry(rand_below(16384), 1, 511, 0));
      end
    end
    for (int l = 0; l < LINKS; l++) begin
      foreach (link_modules[l][i]) t = config_table_read(l, link_modules[l][i]);
      foreach (walking[i]) t = config_table_read(l, walking[i]);
    end
    wait_replies(8000);

    // packet errors leave the tables as they were
    push_plain_config(header_word(5, 0));
    push_plain_config(header_word(0, 3));
    push_plain_config(header_word(15, 'h1ff));
    push_plain_config(continuation_word(0, 16'h1234));
    entry = ~table_plan[table_address(1, link_modules[1][0])];
    push_plain_config(header_word(OP_TABLE_WRITE, table_address(1, link_modules[1][0])));
    push_plain_config(continuation_word(0, int'(entry[63:48])));
    push_plain_config(continuation_word(2, int'(entry[31:16])));
    push_plain_config(continuation_word(3, int'(entry[15:0])));
    entry = ~table_plan[table_address(2, link_modules[2][0])];
    push_plain_config(header_word(OP_TABLE_WRITE, table_address(2, link_modules[2][0])));
    push_plain_config(continuation_word(0, int'(entry[63:48])));
    push_plain_config(continuation_word(1, int'(entry[47:32])));
    config_write(REG_TIMEOUT, RESET_TIMEOUT);
    push_plain_config(continuation_word(3, int'(entry[15:0])));
    t = config_table_read(1, link_modules[1][0]);
    t = config_table_read(2, link_modules[2][0]);
    wait_replies(2000);
    expected_error |= ERROR_CONFIGURATION;
    expect_register(REG_ERROR, ERROR_CONFIGURATION);
    config_write(REG_ERROR, ERROR_CONFIGURATION);
    expect_register(REG_ERROR, 0);
    wait_edges(4);
    err_low_required = 1;

    // boundary sets with stubs on every boundary
    sync_links(first);
    settle();
    for (int l = 0; l < LINKS; l++) begin
      foreach (walking[i]) begin
        push_stub(l, make_stub(l, first, local_stub(walking[i], ((first & 7) << 3) | rand_below(BINS), rand_below(256),
                                                    rand_below(32), rand_below(128)), FATE_MUST, COUNT_NONE), 0, 2, 0);
      end
    end
    boundary_frame(first, 0);
    apply_boundaries(0, 7999, 8000, 8000, 8001, 16383);
    boundary_frame(first + 1, 0);
    apply_boundaries(0, 100, 100, 16383, 16383, 16383);
    boundary_frame(first + 2, 0);
    apply_boundaries(0, 4999, 6000, 9999, 12000, 16383);
    boundary_frame(first + 3, 6);
    apply_boundaries(0, 16383, 5000, 6000, 12000, 11999);
    boundary_frame(first + 4, 0);
    err_low_required = 0;
    config_write('h07, 16383);
    config_write('h06, 0);
    expect_register(REG_ERROR, 0);
    config_write('h08, 5500);
    config_write('h09, 16383);
    expect_register(REG_ERROR, ERROR_BOUNDARY);
    config_write(REG_ERROR, ERROR_BOUNDARY);
    apply_boundaries(0, 6143, 5120, 11263, 10240, 16383);
    expect_register(REG_ERROR, 0);
    wait_edges(4);
    err_low_required = 1;

    // protocol errors: a reserved word on rx0 alone, then on every link, configuration words on rx5, a stub
    // of the wrong frame on rx6 and a repeated marker on rx7
    err_low_required = 0;
    push_word(0, 32'hF000_0000, 1, COUNT_FREE);
    expected_error |= ERROR_PROTOCOL;
    expect_register(REG_ERROR, ERROR_PROTOCOL);
    config_write(REG_ERROR, ERROR_PROTOCOL);
    expect_register(REG_ERROR, 0);
    begin
      int reserved [8];
      reserved = '{0, 4, 5, 6, 7, 9, 12, 15};
      for (int l = 0; l < LINKS; l++) push_word(l, {4'(reserved[l]), 28'h0000005}, 1, COUNT_FREE);
    end
    push_word(4, 32'h0000_0005, 1, COUNT_FREE);
    push_word(4, 32'h9000_0000, 1, COUNT_FREE);
    push_word(5, header_word(OP_REGISTER_WRITE, REG_LINK_EN), 1, COUNT_FREE);
    push_word(5, continuation_word(0, 0), 1, COUNT_FREE);
    begin
      int f;
      int id;
      f = first + 5;
      id = make_stub(6, f, local_stub(link_modules[6][0], (((f ^ 2) & 7) << 3) | 3, 10, 3, 5), FATE_DROP, COUNT_FREE);
      push_stub(6, id, 0, 2, 0);
      push_marker(7, first + 4, COUNT_FREE, 0);
      push_light_frame(f, 4, 3, 8'hFF, FATE_MUST);
      expected_error |= ERROR_PROTOCOL;
      wait_frame_done(f, 4000);
    end
    wait_queues_empty(1000);
    expect_register(REG_ERROR, ERROR_PROTOCOL);
    expect_model_register(REG_LINK_EN);
    config_write(REG_ERROR, ERROR_PROTOCOL);
    expect_register(REG_ERROR, 0);
    wait_edges(4);
    err_low_required = 1;

    // a table write and a boundary write during traffic, then a stub inside a packet
    push_workload_frame(first + 6, 0, edge_count + 10, 0);
    split = 10;
    push_workload_frame_split(first + 7, split);
    begin
      entry_fields_t f;
      f = unpack_entry(table_plan[table_address(3, link_modules[3][3])]);
      f.phi_offset = (f.phi_offset + 37) & PHI_MASK;
      f.phi_pitch = -f.phi_pitch;
      f.bend_gain = -f.bend_gain;
      config_table_write(3, link_modules[3][3], pack_entry(f));
    end
    push_deferred(first + 7, 10);
    config_write('h06, 5200);
    push_deferred(first + 7, -1);
    push_workload_frame_split(first + 8, 12);
    push_deferred(first + 8, 1);
    entry = ~table_plan[table_address(4, link_modules[4][0])];
    push_plain_config(header_word(OP_TABLE_WRITE, table_address(4, link_modules[4][0])));
    push_plain_config(continuation_word(0, int'(entry[63:48])));
    push_deferred(first + 8, 1);
    push_plain_config(continuation_word(1, int'(entry[47:32])));
    push_plain_config(continuation_word(2, int'(entry[31:16])));
    push_plain_config(continuation_word(3, int'(entry[15:0])));
    push_deferred(first + 8, -1);
    t = config_table_read(4, link_modules[4][0]);
    err_low_required = 0;
    wait_frame_done(first + 8, 20000);
    wait_queues_empty(1000);
    wait_replies(2000);
    expected_error |= ERROR_CONFIGURATION;
    expect_register(REG_ERROR, ERROR_CONFIGURATION);
    config_write(REG_ERROR, ERROR_CONFIGURATION);
    t = config_table_read(3, link_modules[3][3]);
    expect_register(REG_ERROR, 0);
    wait_edges(4);
    err_low_required = 1;
    check_counters_plain();
    run_config_path();
  endtask

  // full bin_list: overfull bin_list on port 0 with an overlap whose other copy is kept, then 300 stubs over one bin

  task automatic push_dealt(int frame, ref int masks [$], ref int bin_list [$]);

    for (int j = 0; j < masks.size(); j++) push_stub(j % LINKS, new_stub(j % LINKS, frame, bin_list[j], masks[j], FATE_MUST), 0, 2, 0);
    for (int l = 0; l < LINKS; l++) push_marker(l, frame, COUNT_NONE, 0);
  endtask

  task automatic run_full_bins();

    int first;
    int masks [$];
    int bin_list [$];
    first = 40;
    power_up(4);
    start_run(first, 200);
    settle();
    err_low_required = 1;
    repeat (20) begin masks.push_back(1); bin_list.push_back(0); end
    repeat (16) begin masks.push_back(1); bin_list.push_back(1); end
    repeat (10) begin masks.push_back(1); bin_list.push_back(2); end
    repeat (10) begin masks.push_back(3); bin_list.push_back(2); end
    for (int b = 3; b < BINS; b++) begin
      repeat (4) begin masks.push_back(MASK_SOME); bin_list.push_back(b); end
    end
    shuffle(masks, bin_list);
    push_dealt(first, masks, bin_list);
    push_light_frame(first + 1, 4, 3, 8'hFF, FATE_MUST);
    masks.delete();
    bin_list.delete();
    for (int b = 0; b < BINS; b++) begin
      repeat (16) begin masks.push_back(4); bin_list.push_back(b); end
    end
    repeat (300) begin masks.push_back(4); bin_list.push_back(5); end
    shuffle(masks, bin_list);
    push_dealt(first + 2, masks, bin_list);
    config_write(REG_TIMEOUT, 65535);
    push_light_frame(first + 3, 4, 3, 8'hFF, FATE_MUST);
    wait_frame_done(first + 3, 20000);
    wait_queues_empty(1000);
    check_counters_plain();
    run_port_paths();
  endtask
