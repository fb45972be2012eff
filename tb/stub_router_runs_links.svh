  // link states and frame arithmetic on every link

  localparam int ROLE_JUMP = 1;
  localparam int ROLE_CATCH = 2;
  localparam int ROLE_SYNC = 3;

  int link_substitutes [LINKS];

  // a frame of real stubs on one link, closed by its marker
  function automatic void push_link_frame(int l, int frame, int per_link, int not_before);
    for (int i = 0; i < per_link; i++)
      push_stub(l, new_stub(l, frame, rand_below(BINS), MASK_SOME, FATE_MUST), not_before, 2, 0);
    push_marker(l, frame, COUNT_NONE, 0);
    if (not_before > 0) rx_queue[l][rx_queue[l].size() - 1].not_before = not_before;
  endfunction

  function automatic void push_links_frame(int frame, int links, int per_link);
    for (int l = 0; l < LINKS; l++) begin
      if (links[l]) push_link_frame(l, frame, per_link, 0);
    end
  endfunction

  function automatic void push_late_marker(int l, int frame, int count, int not_before);
    push_marker(l, frame, count, 0);
    rx_queue[l][rx_queue[l].size() - 1].not_before = not_before;
  endfunction

  // counters of every link against their exact values since the last reset
  task automatic check_links_exact();
    wait_queues_empty(4000);
    wait_edges(20);
    check_counters(link_substitutes, link_substitutes);
  endtask

  task automatic restart_links(int timeout_value);
    wait_queues_empty(4000);
    wait_edges(20);
    pulse_reset(2);
    for (int l = 0; l < LINKS; l++) link_substitutes[l] = 0;
    config_write(REG_TIMEOUT, timeout_value);
  endtask

  // a stale marker and a stub of the wrong frame on one link alone each set the protocol cause
  task automatic protocol_alone(int top);
    int e;
    restart_links('h0801);
    for (int l = 0; l < LINKS; l++) push_marker(l, top, COUNT_ONE, 0);
    e = frame_add(top, 1);
    set_start_frame(e);
    push_links_frame(e, 8'hFF, 2);
    wait_frame_done(e, 4000);
    e = frame_add(e, 1);
    for (int l = 0; l < LINKS; l++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) push_marker(l, frame_add(e, -1 - 64 * l), COUNT_ONE, 0);
        else push_stub(l, new_stub(l, frame_add(e, 1 + l % 7), rand_below(BINS), MASK_SOME, FATE_DROP), 0, 2, 0);
        wait_queue_empty(l, 500);
        wait_edges(20);
        expected_error = ERROR_PROTOCOL;
        expect_register(REG_ERROR, ERROR_PROTOCOL);
        config_write(REG_ERROR, ERROR_PROTOCOL);
        expected_error = 0;
        expect_register(REG_ERROR, 0);
      end

      // the frame waits for the marker of the link that erred
      push_links_frame(e, 8'hFF & ~(1 << l), 2);
      wait_edges(80);
      if (frame_done(e)) fail($sformatf("frame %0d was read out before rx%0d closed it", e, l));
      push_link_frame(l, e, 2, 0);
      wait_frame_done(e, 4000);
      e = frame_add(e, 1);
    end
    check_links_exact();
  endtask

  // each link sends its marker for F at every edge around the expiry of its timer; whether the marker or the
  // substitute closes F, the link runs on and its next frame is delivered
  task automatic expiry_race(int top);
    int f;
    int late [LINKS];
    int substitute_hi [LINKS];
    restart_links(33);
    for (int l = 0; l < LINKS; l++) begin
      push_marker(l, top, COUNT_ONE, 0);
      late[l] = 0;
    end
    f = frame_add(top, 1);
    set_start_frame(f);
    push_links_frame(f, 8'hFF, 1);
    f = frame_add(f, 1);
    expected_error = ERROR_TIMEOUT;
    for (int l = 0; l < LINKS; l++) begin
      for (int delay = 24; delay <= 50; delay++) begin
        wait_frame_done(frame_add(f, -1), 2000);
        push_links_frame(f, ~(1 << l) & 255, 1);
        push_late_marker(l, f, COUNT_FREE, edge_count + delay);
        push_links_frame(frame_add(f, 1), 8'hFF, 1);
        late[l]++;
        f = frame_add(f, 2);
      end
    end
    wait_frame_done(frame_add(f, -1), 2000);
    wait_queues_empty(4000);
    wait_edges(20);
    for (int l = 0; l < LINKS; l++) substitute_hi[l] = link_substitutes[l] + late[l];
    check_counters(link_substitutes, substitute_hi);
  endtask

  // a link skipped to e and in skip rejoins either at marker e - 1, which is dropped, or at marker e + 1,
  // which passes behind a substitute for e; a stale marker far below comes first
  task automatic rejoin_link(int l, int e, bit pass);
    push_marker(l, frame_add(e, -2047), COUNT_ONE, 0);
    if (pass) begin
      push_marker(l, frame_add(e, 1), COUNT_NONE, 0);
      link_substitutes[l]++;
    end else begin
      push_marker(l, frame_add(e, -1), COUNT_ONE, 0);
      push_link_frame(l, e, 2, 0);
    end
  endtask

  // window opening after reset with the links in three roles: jumpers report far below F and jump to it,
  // catchers report below F and stay silent, and the rest never report; one jumper reports top itself
  task automatic resync_round(int round, int top, int level, int timeout_value);
    int role [LINKS];
    int lag [LINKS];
    int window;
    int opened;
    restart_links(timeout_value);
    expected_error = ERROR_TIMEOUT;
    window = frame_add(top, 1);
    for (int l = 0; l < LINKS; l++) begin
      role[l] = 1 + (l + round) % 3;
      lag[l] = (l == level) ? 0 : (role[l] == ROLE_JUMP) ? 257 + 61 * l : 100 + 7 * l;
      if (role[l] != ROLE_SYNC) push_marker(l, frame_add(top, -lag[l]), COUNT_ONE, 0);
    end
    if (role[level] != ROLE_JUMP) fail("bench: the link that reports top must jump");
    set_start_frame(window);

    // the window opens once the timeout has counted from the end of reset
    opened = latest_exit() + timeout_value + 100;
    for (int l = 0; l < LINKS; l++) begin
      if (role[l] == ROLE_JUMP) begin
        push_late_marker(l, window, COUNT_NONE, opened);
        link_substitutes[l] += lag[l];
        push_link_frame(l, frame_add(window, 1), 2, 0);
      end
    end
    note($sformatf("resync round %0d: window %0d, roles %0d %0d %0d %0d %0d %0d %0d %0d", round, window, role[0],
                   role[1], role[2], role[3], role[4], role[5], role[6], role[7]));

    // between the catch-up and the timeout at F a catcher has no substitute yet and a link in sync has one
    while (edge_count < latest_exit() + 5 * timeout_value / 2) step();
    for (int l = 0; l < LINKS; l++) begin
      int t;
      if (role[l] == ROLE_CATCH) t = config_read(REG_SUBSTITUTE + l, CHECK_EXACT, 0, 0);
      if (role[l] == ROLE_SYNC) t = config_read(REG_SUBSTITUTE + l, CHECK_EXACT, 1, 1);
    end

    // catchers reach F on their timer and time out there, the links in sync time out at F
    wait_frame_done(window, 4 * timeout_value + 2000);
    for (int l = 0; l < LINKS; l++) begin
      if (role[l] != ROLE_JUMP) begin
        link_substitutes[l]++;
        rejoin_link(l, frame_add(window, 1), (l + round) & 1);
      end
    end

    // frames behind the rejoin
    for (int f = 2; f <= 3; f++) begin
      for (int l = 0; l < LINKS; l++) begin
        bit passed;
        passed = role[l] != ROLE_JUMP && ((l + round) & 1) == 1 && f == 2;
        if (!passed) push_link_frame(l, frame_add(window, f), 2, 0);
      end
    end
    wait_frame_done(frame_add(window, 3), 4000);
    check_links_exact();
  endtask

  // jumps in run of 1 to 257 frames, each after a stale marker and a stub of the new frame, with real frames
  // behind each
  task automatic run_jumps(int top);
    int jumps [6];
    int e;
    jumps = '{1, 2, 9, 32, 33, 257};
    restart_links('h0801);
    for (int l = 0; l < LINKS; l++) push_marker(l, top, COUNT_ONE, 0);
    e = frame_add(top, 1);
    set_start_frame(e);
    for (int i = 0; i < 4; i++) begin
      push_links_frame(e, 8'hFF, 2);
      e = frame_add(e, 1);
    end
    wait_frame_done(frame_add(e, -1), 4000);
    expect_register(REG_ERROR, 0);
    for (int j = 0; j < 6; j++) begin
      expected_error |= ERROR_TIMEOUT | ERROR_PROTOCOL;
      for (int l = 0; l < LINKS; l++) begin
        push_marker(l, frame_add(e, (j % 2 == 0) ? -1 : -2000), COUNT_ONE, 0);

        // a stub sent ahead of the new marker is of frame e
        if (jumps[j] % 8 == 0) push_stub(l, new_stub(l, e, rand_below(BINS), MASK_SOME, FATE_MUST), 0, 2, 0);
        else push_stub(l, new_stub(l, frame_add(e, jumps[j]), rand_below(BINS), MASK_SOME, FATE_DROP), 0, 2, 0);
        push_marker(l, frame_add(e, jumps[j]), COUNT_NONE, 0);
        link_substitutes[l] += jumps[j];
        push_link_frame(l, frame_add(e, jumps[j] + 1), 2, 0);
      end
      e = frame_add(e, jumps[j] + 2);
      wait_frame_done(frame_add(e, -1), 20 * jumps[j] + 2000);
    end
    note($sformatf("jumps done at frame %0d", e));
    check_links_exact();
  endtask

  // links of `mask` are off at e = first + 2 with the others quiet at e = first, the oldest open frame; they
  // are enabled and rejoin
  task automatic enable_rejoin(int mask, int first, int flavour);
    config_write(REG_LINK_EN, 255);
    wait_queue_empty(0, 2000);
    wait_edges(DISABLE_EDGES + 4);
    for (int l = 0; l < LINKS; l++) begin
      if (mask[l]) rejoin_link(l, frame_add(first, 2), (l + flavour) & 1);
    end
    for (int f = 0; f <= 4; f++) begin
      for (int l = 0; l < LINKS; l++) begin
        bit skipped;
        skipped = mask[l] && (f <= 2 || f == 3 && ((l + flavour) & 1) == 1);
        if (!skipped) push_link_frame(l, frame_add(first, f), 2, 0);
      end
    end
    wait_frame_done(frame_add(first, 4), 4000);
  endtask

  // all links but one are disabled in sync; the window opens at its report and the others supply markers
  task automatic sync_disabled(int level, int top, int flavour);
    int mask;
    int window;
    mask = ~(1 << level) & 255;
    restart_links('h0820);
    expected_error = ERROR_TIMEOUT;
    config_write(REG_LINK_EN, 1 << level);
    wait_queue_empty(0, 2000);
    wait_edges(DISABLE_EDGES + 4);
    push_marker(level, top, COUNT_ONE, 0);
    window = frame_add(top, 1);
    set_start_frame(window);
    for (int f = 0; f < 4; f++) push_link_frame(level, frame_add(window, f), 2, 0);
    wait_frame_done(frame_add(window, 3), 4000);
    for (int l = 0; l < LINKS; l++) if (mask[l]) link_substitutes[l] += 6;
    enable_rejoin(mask, frame_add(window, 4), flavour);
    check_links_exact();
  endtask

  // links of `mask` go to off from run or from skip, are enabled again and rejoin; all other links are at
  // e = first, the oldest open frame
  task automatic disable_rejoin(int mask, bit from_skip, int first, int flavour);
    int x;
    x = first;
    if (from_skip) begin
      push_links_frame(x, ~mask & 255, 2);
      wait_frame_done(x, 3 * 'h0801);
      for (int l = 0; l < LINKS; l++) if (mask[l]) link_substitutes[l]++;
      x = frame_add(x, 1);
    end
    config_write(REG_LINK_EN, ~mask & 255);
    wait_queue_empty(0, 2000);
    wait_edges(DISABLE_EDGES + 4);

    // items of a disabled link are dropped, and it supplies the markers
    for (int l = 0; l < LINKS; l++) begin
      if (mask[l]) begin
        push_marker(l, frame_add(x, 2), COUNT_ONE, 0);
        for (int i = 0; i < 2; i++) push_stub(l, new_stub(l, x, rand_below(BINS), MASK_SOME, FATE_DROP), 0, 2, 0);
        push_marker(l, frame_add(x, 3), COUNT_ONE, 0);
      end
    end
    for (int l = 0; l < LINKS; l++) if (mask[l]) wait_queue_empty(l, 200);
    for (int f = 0; f < 3; f++) push_links_frame(frame_add(x, f), ~mask & 255, 2);
    wait_frame_done(frame_add(x, 2), 4000);
    wait_queues_empty(1000);
    for (int l = 0; l < LINKS; l++) if (mask[l]) link_substitutes[l] += 5;

    enable_rejoin(mask, frame_add(x, 3), flavour);
  endtask

  // a timeout of 33 cycles: late markers within it, link 0 held by configuration far beyond it, and each
  // link silent for one frame in turn
  task automatic short_timeout(int top);
    int f;
    int ticket;
    restart_links(33);
    for (int l = 0; l < LINKS; l++) push_marker(l, top, COUNT_ONE, 0);
    f = frame_add(top, 1);
    set_start_frame(f);
    push_links_frame(f, 8'hFF, 1);
    push_links_frame(frame_add(f, 1), 8'hFF, 1);
    f = frame_add(f, 2);

    // each link closes frame f some cycles after f became the oldest open frame
    for (int k = 0; k < 3; k++) begin
      wait_frame_done(frame_add(f, -1), 2000);
      for (int l = 0; l < LINKS; l++) push_link_frame(l, f, 1, edge_count + 2 + (l + k) % LINKS);
      f = frame_add(f, 1);
    end

    // tx0 refuses replies: link 0 waits behind its requests and its timer stops
    wait_frame_done(frame_add(f, -1), 2000);
    ready_mode[0] = READY_LOW;
    for (int i = 0; i < 6; i++) ticket = config_read(REG_TIMEOUT, CHECK_MODEL, 0, 0);
    push_links_frame(f, 8'hFF, 1);
    push_links_frame(frame_add(f, 1), 8'hFE, 1);
    wait_edges(400);
    ready_mode[0] = READY_HIGH;
    push_link_frame(0, frame_add(f, 1), 1, 0);
    wait_frame_done(frame_add(f, 1), 2000);
    f = frame_add(f, 2);

    // link s silent for frame f; the others have frame f + 1 queued
    expected_error = ERROR_TIMEOUT;
    for (int s = 0; s < LINKS; s++) begin
      push_links_frame(f, ~(1 << s) & 255, 1);
      push_links_frame(frame_add(f, 1), ~(1 << s) & 255, 1);
      wait_frame_done(f, 2000);
      link_substitutes[s]++;
      if (s % 2 == 0) begin
        push_marker(s, f, COUNT_ONE, 0);
        push_link_frame(s, frame_add(f, 1), 1, 0);
      end else begin
        push_marker(s, frame_add(f, 2), COUNT_NONE, 0);
        link_substitutes[s]++;
        wait_queue_empty(s, 200);
      end
      if (s == LINKS - 1) config_write(REG_TIMEOUT, 65535);
      for (int l = 0; l < LINKS; l++) begin
        if (l != s || s % 2 == 0) push_link_frame(l, frame_add(f, 2), 1, 0);
      end
      wait_frame_done(frame_add(f, 2), 2000);
      f = frame_add(f, 3);
    end
    check_links_exact();
  endtask

  // links 1 to 7 report top + 4 at one edge near the opening by timeout, link 0 reports top early. Counted
  // before the opening, the reports move F to top + 5; otherwise F = top + 1 and the links are realigned to F,
  // either from above F (a report that raced the opening, dropped) or from sync (the report passes in skip).
  task automatic report_race(int top, int offset, inout int counted);
    int timeout_value;
    int window;
    int ticket;
    int lo [LINKS];
    int hi [LINKS];
    timeout_value = 128;
    restart_links(timeout_value);
    expected_error = ERROR_TIMEOUT;
    push_marker(0, top, COUNT_ONE, 0);
    for (int l = 1; l < LINKS; l++) push_late_marker(l, frame_add(top, 4), COUNT_FREE, latest_exit() + offset);
    ticket = config_read(REG_WINDOW, CHECK_ANY, 0, 0);
    rx_queue[0][rx_queue[0].size() - 1].not_before = latest_exit() + timeout_value + 40;
    wait_ticket(ticket, 1000);
    window = reply_data.exists(ticket) ? int'(reply_data[ticket]) : -1;
    config_write(REG_TIMEOUT, 65535);
    for (int l = 0; l < LINKS; l++) begin
      lo[l] = 0;
      hi[l] = 0;
    end
    if (window == frame_add(top, 5)) begin
      counted++;
      set_start_frame(window);
      push_marker(0, window, COUNT_NONE, 0);
      lo[0] = 4;
      hi[0] = 4;
      push_links_frame(window, 8'hFE, 2);
      push_links_frame(frame_add(window, 1), 8'hFF, 2);
      wait_frame_done(frame_add(window, 1), 2000);
    end else begin
      if (window != frame_add(top, 1)) fail($sformatf("window opened at %0d, expected %0d or %0d", window,
                                                      frame_add(top, 1), frame_add(top, 5)));
      set_start_frame(frame_add(top, 1));
      for (int f = 1; f <= 6; f++) push_link_frame(0, frame_add(top, f), 2, 0);
      for (int l = 1; l < LINKS; l++) begin
        for (int i = 0; i < 2; i++) push_stub(l, new_stub(l, frame_add(top, 5), rand_below(BINS), MASK_SOME, FATE_MAY), 0, 2, 0);
        push_marker(l, frame_add(top, 5), COUNT_NONE, 0);
        push_link_frame(l, frame_add(top, 6), 2, 0);
        lo[l] = 3;
        hi[l] = 4;
      end
      wait_frame_done(frame_add(top, 6), 3000);
    end
    wait_queues_empty(1000);
    wait_edges(20);
    check_counters(lo, hi);
  endtask

  task automatic run_link_states();
    power_up(4);
    plan_tables();
    wait_queue_empty(0, 8000);
    wait_edges(20);

    resync_round(0, 'h7FE, 6, 'h0820);
    resync_round(1, 'hFFE, 5, 'h0210);
    resync_round(2, 'h0FE, 7, 'h0210);

    // the window opens at frame 0, the value that it reads before it opens
    resync_round(3, 'hFFF, 3, 'h0210);
    run_jumps('h03C);
    protocol_alone('h2A0);
    expiry_race('hB00);
    short_timeout('h7C0);
    sync_disabled(0, 'h3F8, 0);
    sync_disabled(1, 'hBF8, 1);
    begin
      int counted;
      counted = 0;
      for (int offset = 130; offset <= 148; offset++) report_race('h5F0 + 16 * (offset % 4), offset, counted);
      note($sformatf("reports near the opening: %0d of 19 counted", counted));
    end

    // disable and enable from run and from skip, crossing frame 0
    restart_links('h0801);
    for (int l = 0; l < LINKS; l++) push_marker(l, 'hFF0, COUNT_ONE, 0);
    set_start_frame('hFF1);
    push_links_frame('hFF1, 8'hFF, 2);
    wait_frame_done('hFF1, 4000);
    expected_error = ERROR_TIMEOUT;
    disable_rejoin(8'h55, 0, 'hFF2, 0);
    disable_rejoin(8'hAA, 0, 'hFFA, 1);
    disable_rejoin(8'h55, 1, 'h002, 1);
    disable_rejoin(8'hAA, 1, 'h00B, 0);
    check_links_exact();
  endtask
