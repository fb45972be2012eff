  // modules of each link written with contrasting patterns, none of them planned for traffic
  int path_modules [LINKS][$];

  // links 4 to 7 take the complement, so that reads alternating between the halves flip every bit
  function automatic logic [63:0] path_entry(int l, int m, int i);
    logic [63:0] patterns [6];
    logic [63:0] entry;
    patterns = '{64'hAAAA_AAAA_AAAA_AAAA, 64'hFFFF_FFFF_FFFF_FFFF, 64'hF0F0_F0F0_F0F0_F0F0,
                 64'hCCCC_CCCC_CCCC_CCCC, 64'hFF00_FF00_FF00_FF00, 64'h8000_0000_0000_0001};
    entry = patterns[i % 6] ^ (64'(table_address(l, m)) << 8);
    if (l >= LINKS / 2) entry = ~entry;
    return entry;
  endfunction

  function automatic bit path_planned(int l, int m);
    foreach (link_modules[l][j]) if (link_modules[l][j] == m) return 1;
    return 0;
  endfunction

  // a packet error that must show on err before the next word is sent
  task automatic path_packet_error(logic [31:0] word);
    push_plain_config(word);
    wait_queue_empty(0, 2000);
    wait_edges(16);
    if (err !== 1'b1) fail($sformatf("err is low 16 edges after the packet error of word %h", word));
    expected_error |= ERROR_CONFIGURATION;
  endtask

  task automatic path_clear_error(int cause);
    expect_register(REG_ERROR, cause);
    config_write(REG_ERROR, cause);
    expect_register(REG_ERROR, 0);
    wait_edges(4);
    if (err !== 1'b0) fail("err is high after its cause was cleared");
  endtask

  // a register write that must be refused or ignored, with the cause it sets
  task automatic path_ignored_write(int address, int value, int cause);
    config_write(address, value);
    path_clear_error(cause);
  endtask

  task automatic run_config_path();

    int f;
    int t;
    int order [8];
    int counter_address [$];
    int counter_ticket [$];
    int counter_value [int];
    logic [63:0] entry;
    order = '{0, 4, 1, 5, 2, 6, 3, 7};
    f = 200;

    // from reset, so that the counters start at zero and no frame is open while the registers change
    pulse_reset(2);

    // contrasting entries in every table, including modules 12 to 15 and 48 to 63
    for (int l = 0; l < LINKS; l++) begin
      int candidates [10];
      candidates = '{12, 13, 14, 15, 48, 51, 55, 59, 62, 63};
      path_modules[l].delete();
      foreach (candidates[i]) begin
        if (!path_planned(l, candidates[i]) && path_modules[l].size() < 6) path_modules[l].push_back(candidates[i]);
      end
      foreach (path_modules[l][i]) config_table_write(l, path_modules[l][i], path_entry(l, path_modules[l][i], i + l));
    end

    // reads alternate between the halves, forwards and backwards
    for (int i = 0; i < 6; i++) begin
      foreach (order[j]) t = config_table_read(order[j], path_modules[order[j]][i]);
      for (int j = 7; j >= 0; j--) t = config_table_read(order[j], path_modules[order[j]][i]);
    end
    wait_replies(20000);

    // every opcode alone; 1 to 4 work, the others are packet errors without effect
    err_low_required = 0;
    for (int op = 0; op < 16; op++) begin
      int l;
      int m;
      l = op % LINKS;
      m = path_modules[l][0];
      entry = table_latest[table_address(l, m)];
      case (op)
        OP_TABLE_WRITE: begin
          entry = path_entry(l, m, 3);
          config_table_write(l, m, entry);
          t = config_table_read(l, m);
        end
        OP_TABLE_READ: t = config_table_read(l, m);
        OP_REGISTER_WRITE: config_write(REG_LINK_EN, 8'hFF);
        OP_REGISTER_READ: t = config_read(REG_TIMEOUT, CHECK_MODEL, 0, 0);
        default: begin
          path_packet_error(header_word(op, table_address(l, m)));
          path_clear_error(ERROR_CONFIGURATION);
          push_plain_config(header_word(op, table_address(l, m)));
          for (int w = 0; w < 4; w++) push_plain_config(continuation_word(w, int'(~entry[63 - 16 * w -: 16])));
          t = config_table_read(l, m);
          push_plain_config(header_word(op, REG_TIMEOUT));
          push_plain_config(continuation_word(0, 7));
          t = config_read(REG_TIMEOUT, CHECK_MODEL, 0, 0);
          wait_replies(4000);
          expected_error |= ERROR_CONFIGURATION;
          path_clear_error(ERROR_CONFIGURATION);
        end
      endcase
      wait_replies(4000);
      expect_register(REG_ERROR, 0);
    end

    // continuation words out of order or outside a packet
    begin
      int l;
      int m;
      int wrong [4];
      l = 6;
      m = path_modules[l][1];
      entry = ~table_latest[table_address(l, m)];
      for (int skip = 0; skip < 4; skip++) begin
        push_plain_config(header_word(OP_TABLE_WRITE, table_address(l, m)));
        for (int w = 0; w < skip; w++) push_plain_config(continuation_word(w, int'(entry[63 - 16 * w -: 16])));
        path_packet_error(continuation_word((skip + 1) & 3, int'(entry[63 - 16 * ((skip + 1) & 3) -: 16])));
        t = config_table_read(l, m);
        wait_replies(4000);
        path_clear_error(ERROR_CONFIGURATION);
      end
      config_write(REG_TIMEOUT, 2000);
      path_packet_error(continuation_word(0, 9));
      path_packet_error(continuation_word(1, 9));
      t = config_read(REG_TIMEOUT, CHECK_EXACT, 2000, 2000);
      t = config_table_read(l, m);
      wait_replies(4000);
      path_clear_error(ERROR_CONFIGURATION);
    end

    // frame timeout with each single bit, then zero; restored afterwards
    for (int b = 0; b < 16; b++) begin
      config_write(REG_TIMEOUT, 1 << b);
      expect_register(REG_TIMEOUT, 1 << b);
    end
    path_ignored_write(REG_TIMEOUT, 0, ERROR_BOUNDARY);
    expect_register(REG_TIMEOUT, 32768);
    config_write(REG_TIMEOUT, RESET_TIMEOUT);
    expect_register(REG_TIMEOUT, RESET_TIMEOUT);

    // boundaries with high bits, a refused set, read-only and unknown addresses
    apply_boundaries(8192, 12287, 4096, 8191, 12288, 16383);
    apply_boundaries(0, 6143, 5120, 11263, 10240, 16383);
    path_ignored_write('h05, 16383, ERROR_BOUNDARY);
    path_ignored_write('h08, 2048, ERROR_BOUNDARY);
    for (int a = 'h04; a <= 'h09; a++) expect_model_register(a);
    begin
      int ignored [10];
      ignored = '{'h03, 'h0A, 'h10, 'h1F, 'h27, 'h2D, 'h35, 'h38, 'h40, 'hFF};
      foreach (ignored[i]) path_ignored_write(ignored[i], 16'hFFFF, ERROR_CONFIGURATION);
    end
    expect_register(REG_WINDOW, 0);
    expect_model_register(REG_TIMEOUT);
    expect_model_register(REG_LINK_EN);
    err_low_required = 1;

    // rx0 stubs of every module between packets, with table reads of the same pipeline
    for (int m = 0; m < 64; m++) begin
      if (!table_plan.exists(table_address(0, m))) config_table_write(0, m, random_entry(rand_below(16384), 24, 200, 0));
    end
    wait_queue_empty(0, 8000);
    wait_edges(COMMIT_EDGES + 4);
    sync_links(f);
    begin
      int modules [$];
      int bin_list [$];
      for (int m = 0; m < 64; m++) begin
        modules.push_back(m);
        bin_list.push_back(m & 7);
      end
      shuffle(modules, bin_list);
      foreach (modules[i]) begin
        int id;
        id = make_stub(0, f, local_stub(modules[i], ((f & 7) << 3) | bin_list[i], rand_below(256), rand_below(32),
                                        rand_below(128)), FATE_MUST, COUNT_NONE);
        push_stub(0, id, 0, 2, 0);
        if (i % 8 == 7) begin
          int l;
          l = i / 8 % 4;
          if (l == 0) t = config_table_read(0, modules[i]);
          else t = config_table_read(l, path_modules[l][i / 8 % 6]);
        end
        if (i % 16 == 3) t = config_read(REG_WINDOW, CHECK_EXACT, f, f);
      end
    end
    for (int l = 1; l < LINKS; l++) begin
      for (int i = 0; i < 6; i++) push_stub(l, new_stub(l, f, rand_below(BINS), MASK_SOME, FATE_MUST), 0, 2, 0);
    end

    // sector 0 of bin 3 overfull
    for (int i = 0; i < 21; i++) push_stub(2 + i % 6, new_stub(2 + i % 6, f, 3, 1, FATE_MUST), 0, 2, 0);
    for (int l = 0; l < LINKS; l++) push_marker(l, f, COUNT_NONE, 0);
    wait_frame_done(f, 8000);

    // next frame, the other slot: sector 2 of bin 6 overfull, table reads during the stream
    for (int i = 0; i < 19; i++) push_stub(1 + i % 7, new_stub(1 + i % 7, frame_add(f, 1), 6, 4, FATE_MUST), 0, 2, 0);
    for (int i = 0; i < 12; i++) begin
      push_stub(i % 2, new_stub(i % 2, frame_add(f, 1), rand_below(BINS), MASK_SOME, FATE_MUST), 0, 2, 0);
      t = config_table_read(order[i % 8], path_modules[order[i % 8]][i % 6]);
    end
    for (int l = 0; l < LINKS; l++) push_marker(l, frame_add(f, 1), COUNT_NONE, 0);
    wait_frame_done(frame_add(f, 1), 8000);
    wait_replies(4000);
    f = frame_add(f, 2);

    // more than 16 stubs in no sector on each pipeline, then traffic at full rate
    apply_boundaries(0, 4999, 6000, 9999, 12000, 16383);
    begin
      int fast [LINKS][$];
      for (int i = 0; i < 20; i++) begin
        push_stub(1, new_stub(1, f, rand_below(BINS), 0, FATE_MUST), 0, 2, 0);
        push_stub(5, new_stub(5, f, rand_below(BINS), 0, FATE_MUST), 0, 2, 0);
      end
      for (int i = 0; i < 24; i++) begin
        foreach (order[j]) begin
          int l;
          int id;
          l = order[j];
          if (l == 1 || l == 5) begin
            id = new_stub(l, f, i % BINS, MASK_SOME, FATE_MUST);
            push_stub(l, id, 0, 2, 0);
            fast[l].push_back(id);
          end
        end
      end
      for (int l = 0; l < LINKS; l++) push_marker(l, f, COUNT_NONE, 0);
      wait_frame_done(f, 8000);
      foreach (fast[l]) begin
        if (fast[l].size() > 0) begin
          int span;
          span = stubs[fast[l][fast[l].size() - 1]].transfer_edge - stubs[fast[l][0]].transfer_edge;
          if (span > 2 * (fast[l].size() - 1) + 4)
            fail($sformatf("rx%0d: %0d stubs after a run in no sector took %0d edges", l, fast[l].size(), span));
        end
      end
    end
    apply_boundaries(0, 6143, 5120, 11263, 10240, 16383);

    // two full frames lift every written counter past 64
    f = frame_add(f, 1);
    push_workload_frame(f, 0, 0, 0);
    push_workload_frame(frame_add(f, 1), 0, 0, 0);
    wait_frame_done(frame_add(f, 1), 8000);
    config_write(REG_TIMEOUT, 65535);
    settle();

    // counters read back to back across kinds, links and ports, each against its own value
    for (int l = 0; l < LINKS; l++) begin
      counter_address.push_back(REG_ACCEPTED + l);
      counter_address.push_back(REG_DROPPED + l);
      counter_address.push_back(REG_SUBSTITUTE + l);
    end
    for (int p = 0; p < PORTS; p++) begin
      counter_address.push_back(REG_WRITTEN + p);
      counter_address.push_back(REG_FULL + p);
    end
    counter_address.push_back(REG_NOSECTOR);
    foreach (counter_address[i]) counter_ticket.push_back(config_read(counter_address[i], CHECK_ANY, 0, 0));
    wait_replies(8000);
    foreach (counter_address[i]) counter_value[counter_address[i]] = int'(reply_data[counter_ticket[i]]);
    check_counters_plain();
    begin
      int crossed [$];
      for (int l = 0; l < LINKS; l++) begin
        crossed.push_back(REG_DROPPED + l);
        crossed.push_back(REG_ACCEPTED + (l + 3) % LINKS);
        crossed.push_back(REG_SUBSTITUTE + l);
        crossed.push_back(REG_WRITTEN + l % PORTS);
        crossed.push_back(REG_ACCEPTED + l);
        crossed.push_back(REG_FULL + (l + 1) % PORTS);
        crossed.push_back(REG_NOSECTOR);
        crossed.push_back(REG_DROPPED + (l + 5) % LINKS);
      end
      foreach (crossed[i]) t = config_read(crossed[i], CHECK_EXACT, counter_value[crossed[i]], counter_value[crossed[i]]);
      wait_replies(8000);
    end
    begin
      int full_ports;
      string values;
      full_ports = 0;
      values = "";
      foreach (counter_address[i]) values = {values, $sformatf(" %0h:%0d", counter_address[i], counter_value[counter_address[i]])};
      note($sformatf("counters%s", values));
      for (int l = 0; l < LINKS; l++) begin
        if (counter_value[REG_ACCEPTED + l] < 48) fail($sformatf("bench: accepted counter of rx%0d stays below 48", l));
      end
      for (int p = 0; p < PORTS; p++) begin
        if (counter_value[REG_WRITTEN + p] < 64) fail($sformatf("bench: written counter of port %0d stays below 64", p));
        if (counter_value[REG_FULL + p] > 0) full_ports++;
      end
      if (full_ports < 2) fail("bench: fewer than two ports with full-bin drops");
      if (counter_value[REG_NOSECTOR] < 40) fail("bench: fewer than 40 stubs in no sector");
    end
  endtask
