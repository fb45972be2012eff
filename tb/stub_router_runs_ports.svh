  // stubs of one sector in one bin of a frame, dealt over the links from `link`
  function automatic int push_bin_stubs(int frame, int sector_mask_value, int bin, int count, int link);
    for (int i = 0; i < count; i++) begin
      push_stub(link, new_stub(link, frame, bin, sector_mask_value, FATE_MUST), 0, 2, 0);
      link = (link + 1) % LINKS;
    end
    return link;
  endfunction

  function automatic void push_markers(int frame);
    for (int l = 0; l < LINKS; l++) push_marker(l, frame, COUNT_NONE, 0);
  endfunction

  // bins i < j of pair c (0 to 27), or bin c - 28 alone
  function automatic void sparse_bins(int c, output int first, output int second);
    int n;
    n = 0;
    first = c - 28;
    second = -1;
    for (int i = 0; i < BINS; i++) begin
      for (int j = i + 1; j < BINS; j++) begin
        if (n == c) begin
          first = i;
          second = j;
        end
        n++;
      end
    end
  endfunction

  // each port of the frame's slot gets one pair or one bin of the 36
  task automatic push_sparse_frame(int frame, int index);
    int link;
    link = rand_below(LINKS);
    for (int s = 0; s < SECTORS; s++) begin
      int c;
      int first;
      int second;
      c = (index / 2 + 12 * s) % 36;
      sparse_bins(c, first, second);
      link = push_bin_stubs(frame, 1 << s, first, 1 + (c + s) % 3, link);
      if (second >= 0) link = push_bin_stubs(frame, 1 << s, second, 1 + (c / 3 + s) % 2, link);
    end
    push_markers(frame);
  endtask

  // every bin of every port sees a frame of its own, with the other ports of the slot empty or light
  task automatic push_light_sectors(int frame, int sectors, int per_bin);
    int link;
    link = rand_below(LINKS);
    for (int s = 0; s < SECTORS; s++) begin
      if (!sectors[s]) continue;
      for (int b = 0; b < BINS; b++) begin
        if (rand_below(3) != 0) link = push_bin_stubs(frame, 1 << s, b, per_bin, link);
      end
    end
    push_markers(frame);
  endtask

  // `drops[s]` stubs beyond sixteen in bin `full_bin[s]` of sector s, two stubs in every other bin
  task automatic push_drop_frame(int frame, int full_bin [SECTORS], int drops [SECTORS]);
    int masks [$];
    int bin_list [$];
    for (int s = 0; s < SECTORS; s++) begin
      for (int b = 0; b < BINS; b++) begin
        int n;
        n = (b == full_bin[s]) ? BIN_DEPTH + drops[s] : 2;
        repeat (n) begin masks.push_back(1 << s); bin_list.push_back(b); end
      end
    end
    shuffle(masks, bin_list);
    push_dealt(frame, masks, bin_list);
  endtask

  // a frame aimed at sector `target`: most stubs in it alone or in an overlap with it, the rest elsewhere,
  // so that the port's arbiter sees both outputs of both pipelines
  task automatic push_contended_frame(int frame, int target, int count);
    int masks [$];
    int bin_list [$];
    int overlap;
    overlap = (target == 2) ? 6 : 3;
    for (int i = 0; i < count; i++) begin
      int pick;
      pick = rand_below(10);
      if (pick < 6) masks.push_back(1 << target);
      else if (pick < 8) masks.push_back((target == 1) ? ((pick == 6) ? 3 : 6) : overlap);
      else masks.push_back(1 << ((target + 1 + pick % 2) % SECTORS));
      bin_list.push_back(i % BINS);
    end
    shuffle(masks, bin_list);
    push_dealt(frame, masks, bin_list);
  endtask

  // stubs in two sectors only, so that most buffer entries sit at two heads at once
  task automatic push_shared_frame(int frame, int count);
    int masks [$];
    int bin_list [$];
    for (int i = 0; i < count; i++) begin
      masks.push_back((rand_below(2) == 0) ? 3 : 6);
      bin_list.push_back(rand_below(BINS));
    end
    push_dealt(frame, masks, bin_list);
  endtask

  // with sector 2 moved onto the lower part of sector 0, rx0 to rx3 send stubs in sectors 0 and 1 or 0 and 2:
  // sector 0 takes an item every cycle, all three heads of the pipeline wait at once, and the sector left out
  // in turn falls behind; the other links keep the ports of sectors 1 and 2 busy
  task automatic push_rotation_frame(int frame, int count);
    for (int i = 0; i < count; i++) begin
      int l;
      int mask;
      l = i % LINKS;
      if (l < 4) mask = (rand_below(2) == 0) ? 3 : 5;
      else mask = (rand_below(2) == 0) ? 2 : 5;
      push_stub(l, new_stub(l, frame, rand_below(BINS), mask, FATE_MUST), 0, 2, 0);
    end
    push_markers(frame);
  endtask

  // rx `last` closes the frame while the other links already send the next one: its sector-1 stubs queue in
  // the sector FIFO behind stubs of the next frame, which contend for their port with the other pipeline,
  // while the other sectors of its pipeline are empty
  task automatic push_last_link_frame(int frame, int last);
    int next;
    next = frame_add(frame, 1);
    for (int l = 0; l < LINKS; l++) begin
      if (l == last) continue;
      repeat (2) push_stub(l, new_stub(l, frame, rand_below(BINS), 2, FATE_MUST), 0, 2, 0);
      push_marker(l, frame, COUNT_NONE, 0);
      repeat (12) push_stub(l, new_stub(l, next, rand_below(BINS), 2, FATE_MUST), 0, 2, 0);
      push_marker(l, next, COUNT_NONE, 0);
    end
    repeat (12) push_stub(last, new_stub(last, frame, rand_below(BINS), 2, FATE_MUST), 0, 2, 0);
    push_marker(last, frame, COUNT_NONE, 0);
    repeat (2) push_stub(last, new_stub(last, next, rand_below(BINS), 2, FATE_MUST), 0, 2, 0);
    push_marker(last, next, COUNT_NONE, 0);
  endtask

  // port `port` is held by its board over the end of a frame with `count` stubs on it; the other slot's frame
  // passes, and the port's next frame, empty on it, begins while its output stage is still full
  task automatic stall_before_empty(int port, int count, ref int frame);
    int sector;
    sector = port / 2;
    if ((frame & 1) != (port & 1)) begin
      push_light_frame(frame, 2, 2, 8'hFF, FATE_MUST);
      frame = frame_add(frame, 1);
    end
    wait_frame_done(frame_add(frame, -1), 4000);
    ready_mode[port] = READY_LOW;
    void'(push_bin_stubs(frame, 1 << sector, rand_below(BINS), count, rand_below(LINKS)));
    push_markers(frame);
    push_light_frame(frame_add(frame, 1), 2, 2, 8'hFF, FATE_MUST);
    push_light_sectors(frame_add(frame, 2), 7 & ~(1 << sector), 1);
    wait_frame_done(frame_add(frame, 1), 4000);
    wait_queues_empty(1000);
    wait_edges(40);
    ready_mode[port] = READY_HIGH;
    wait_frame_done(frame_add(frame, 2), 4000);
    frame = frame_add(frame, 3);
  endtask

  // every link sends stubs for one port as fast as it may, so both pipelines offer that port a stub in every
  // cycle; the port's round robin takes the pipelines in turn, and each pipeline's links keep sending while
  // the other's do
  task automatic push_port_race(int port, int per_link, ref int frame);
    if ((frame & 1) != (port & 1)) begin
      push_light_frame(frame, 2, 2, 8'hFF, FATE_MUST);
      frame = frame_add(frame, 1);
    end
    for (int i = 0; i < per_link; i++) begin
      for (int l = 0; l < LINKS; l++) push_stub(l, new_stub(l, frame, rand_below(BINS), 1 << (port / 2), FATE_MUST), 0, 2, 700 + port);
    end
    push_markers(frame);
    wait_frame_done(frame, 8000);
    frame = frame_add(frame, 1);
  endtask

  function automatic void check_port_race(int port);
    int first [2];
    int last [2];
    int count [2];
    int overlap [2];
    for (int k = 0; k < 2; k++) begin
      first[k] = -1;
      last[k] = -1;
      count[k] = 0;
      overlap[k] = 0;
    end
    foreach (stubs[id]) begin
      int k;
      if (stubs[id].tag != 700 + port || stubs[id].transfer_edge < 0) continue;
      k = stubs[id].link / 4;
      if (first[k] < 0 || stubs[id].transfer_edge < first[k]) first[k] = stubs[id].transfer_edge;
      if (stubs[id].transfer_edge > last[k]) last[k] = stubs[id].transfer_edge;
      count[k]++;
    end
    foreach (stubs[id]) begin
      int k;
      if (stubs[id].tag != 700 + port || stubs[id].transfer_edge < 0) continue;
      k = stubs[id].link / 4;
      if (stubs[id].transfer_edge >= first[1 - k] && stubs[id].transfer_edge <= last[1 - k]) overlap[k]++;
    end
    note($sformatf("port %0d race: rx0 to rx3 sent %0d stubs from edge %0d to %0d, rx4 to rx7 %0d from edge %0d to %0d",
                   port, count[0], first[0], last[0], count[1], first[1], last[1]));
    for (int k = 0; k < 2; k++) begin
      if (overlap[k] * 3 < count[1 - k])
        fail($sformatf("port %0d: pipeline %0d sent %0d stubs while pipeline %0d sent %0d; the round robin takes them in turn",
                       port, k, overlap[k], 1 - k, count[1 - k]));
    end
  endfunction

  function automatic void set_ready(int mode);
    for (int p = 0; p < PORTS; p++) ready_mode[p] = mode;
  endfunction

  // a reset while the buffers are full: the items still queued are never sent
  task automatic reset_in_traffic(int transferred);
    int start;
    start = 0;
    foreach (stubs[id]) if (stubs[id].transfer_edge >= 0) start++;
    while (1) begin
      int sent;
      sent = 0;
      foreach (stubs[id]) if (stubs[id].transfer_edge >= 0) sent++;
      if (sent >= start + transferred) break;
      step();
    end
    reset_pattern.push_back(0);
    reset_pattern.push_back(0);
    reset_pattern.push_back(1);
    for (int l = 0; l < LINKS; l++) begin
      foreach (rx_queue[l][i]) begin
        if (rx_queue[l][i].kind == KIND_STUB && rx_queue[l][i].id >= 0) stubs[rx_queue[l][i].id].live = 0;
      end
      rx_queue[l].delete();
    end
    wait_reset_done();
  endtask

  // after a reset every link reports `highest` - 1 except `top`, which reports `highest`
  task automatic resync_with_top(int top, int highest);
    for (int l = 0; l < LINKS; l++) begin
      if (l != top) begin
        push_marker(l, frame_add(highest, -1), COUNT_FREE, 0);
        push_marker(l, highest, COUNT_FREE, 0);
      end else begin
        push_marker(l, highest, COUNT_FREE, 0);
      end
    end
    set_start_frame(frame_add(highest, 1));
  endtask

  task automatic run_port_paths();

    int frame;
    int ticket;
    frame = 44;

    // sparse frames, every pair and every single bin on every port
    for (int n = 0; n < 72; n++) begin
      push_sparse_frame(frame, n);
      frame = frame_add(frame, 1);
    end
    wait_frame_done(frame_add(frame, -1), 20000);

    // empty frames alone and between full ones, under back-pressure
    set_ready(READY_RANDOM);
    for (int n = 0; n < 4; n++) begin
      push_markers(frame);
      frame = frame_add(frame, 1);
    end
    for (int n = 0; n < 12; n++) begin
      if (n % 3 == 2) push_markers(frame);
      else push_light_sectors(frame, (n % 4 == 0) ? 7 : 1 << (n % 3), 2);
      frame = frame_add(frame, 1);
    end
    set_ready(READY_BURSTY);
    for (int n = 0; n < 8; n++) begin
      if (n % 2 == 1) push_markers(frame);
      else push_light_sectors(frame, 7, 1);
      frame = frame_add(frame, 1);
    end
    wait_frame_done(frame_add(frame, -1), 20000);
    set_ready(READY_HIGH);
    for (int count = 1; count <= 3; count++) begin
      for (int p = 0; p < PORTS; p++) stall_before_empty(p, count, frame);
    end

    // full bins: 16, 32 and 48 drops, on every port and in different bins
    for (int n = 0; n < 4; n++) begin
      int full_bin [SECTORS];
      int drops [SECTORS];
      int sets [4];
      sets = '{16, 32, 48, 33};
      for (int s = 0; s < SECTORS; s++) begin
        full_bin[s] = (3 * n + 2 * s + 1) % BINS;
        drops[s] = sets[(n + s) % 4];
      end
      push_drop_frame(frame, full_bin, drops);
      frame = frame_add(frame, 1);
    end
    begin
      int full_bin [SECTORS];
      int drops [SECTORS];
      if ((frame & 1) == 0) begin
        push_light_frame(frame, 2, 2, 8'hFF, FATE_MUST);
        frame = frame_add(frame, 1);
      end
      for (int s = 0; s < SECTORS; s++) begin
        full_bin[s] = 6 - 3 * s;
        drops[s] = 256 + 8 * s;
      end
      push_drop_frame(frame, full_bin, drops);
      frame = frame_add(frame, 1);
    end
    wait_frame_done(frame_add(frame, -1), 20000);
    for (int p = 0; p < PORTS; p++) expect_register(REG_FULL + p, port_full[p] & 65535);

    // both pipelines on one port, every port in turn
    for (int n = 0; n < 6; n++) begin
      push_contended_frame(frame, n / 2, 200);
      frame = frame_add(frame, 1);
    end
    wait_frame_done(frame_add(frame, -1), 20000);

    // both pipelines at full rate on one port
    for (int p = 0; p < PORTS; p++) begin
      push_port_race(p, 40, frame);
      check_port_race(p);
    end

    // buffer entries held by two heads at once, over long runs
    for (int n = 0; n < 4; n++) begin
      push_shared_frame(frame, 160);
      frame = frame_add(frame, 1);
    end
    wait_frame_done(frame_add(frame, -1), 20000);

    // the sectors of one pipeline taking turns at its two outputs
    wait_queues_empty(1000);
    apply_boundaries(0, 6143, 5120, 11263, 3072, 5119);
    for (int n = 0; n < 4; n++) begin
      push_rotation_frame(frame, 240);
      frame = frame_add(frame, 1);
    end
    wait_frame_done(frame_add(frame, -1), 20000);
    wait_queues_empty(1000);
    apply_boundaries(0, 6143, 5120, 11263, 10240, 16383);

    // each link in turn closes the frame
    for (int last = 0; last < LINKS; last++) begin
      push_last_link_frame(frame, last);
      wait_frame_done(frame_add(frame, 1), 4000);
      frame = frame_add(frame, 2);
    end

    // a frame written while its ports are stalled, read out after a long idle period
    push_light_frame(frame, 6, 2, 8'hFF, FATE_MUST);
    wait_queues_empty(2000);
    set_ready(READY_LOW);
    push_light_frame(frame_add(frame, 1), 6, 2, 8'hFF, FATE_MUST);
    wait_queues_empty(2000);
    wait_edges(400);
    set_ready(READY_HIGH);
    wait_frame_done(frame_add(frame, 1), 4000);
    frame = frame_add(frame, 2);
    for (int l = 0; l < LINKS; l++) begin
      repeat (4) push_stub(l, new_stub(l, frame, rand_below(BINS), MASK_SOME, FATE_MUST), 0, 2, 0);
    end
    wait_queues_empty(2000);
    wait_edges(600);
    push_markers(frame);
    wait_frame_done(frame, 4000);
    frame = frame_add(frame, 1);
    wait_queues_empty(1000);
    check_counters_plain();

    // a reset with full queues, then traffic checked exactly
    for (int n = 0; n < 4; n++) push_contended_frame(frame_add(frame, n), n % SECTORS, 120);
    reset_in_traffic(150);
    frame = 300;
    sync_links(frame);
    for (int n = 0; n < 4; n++) begin
      if (n % 2 == 0) push_shared_frame(frame, 120);
      else push_contended_frame(frame, n % SECTORS, 120);
      frame = frame_add(frame, 1);
    end
    wait_frame_done(frame_add(frame, -1), 20000);
    wait_queues_empty(1000);
    check_counters_plain();

    // the window opens one past the highest report, whichever link sends it
    for (int top = 0; top < LINKS; top++) begin
      int highest;
      pulse_reset(1);
      highest = 500 + 7 * top;
      resync_with_top(top, highest);
      ticket = config_read(REG_WINDOW, CHECK_EXACT, frame_add(highest, 1), frame_add(highest, 1));
      rx_queue[0][rx_queue[0].size() - 1].gap = 40;
      push_light_frame(frame_add(highest, 1), 2, 2, 8'hFF, FATE_MUST);
      wait_frame_done(frame_add(highest, 1), 4000);
      wait_ticket(ticket, 2000);
    end
    wait_queues_empty(1000);
    check_counters_plain();
  endtask
