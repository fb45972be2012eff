class stub_router_bench;

  localparam int KIND_STUB = 0;
  localparam int KIND_MARKER = 1;
  localparam int KIND_CONFIG = 2;
  localparam int KIND_OTHER = 3;

  localparam int FATE_MUST = 0;
  localparam int FATE_MAY = 1;
  localparam int FATE_DROP = 2;

  // how a dropped item shows in its link's dropped counter
  localparam int COUNT_NONE = 0;
  localparam int COUNT_ONE = 1;
  localparam int COUNT_FREE = 2;

  localparam int ACT_NONE = 0;
  localparam int ACT_TABLE_BEGIN = 1;
  localparam int ACT_TABLE_COMMIT = 2;
  localparam int ACT_REG_BEGIN = 3;
  localparam int ACT_REG_COMMIT = 4;
  localparam int ACT_REG_READ = 5;
  localparam int ACT_TABLE_READ = 6;

  localparam int CHECK_EXACT = 0;
  localparam int CHECK_RANGE = 1;
  localparam int CHECK_ANY = 2;
  localparam int CHECK_MODEL = 3;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_BURSTY = 4;

  localparam int TAG_WORKLOAD = 1;
  localparam int TAG_BURST = 2;
  localparam int TAG_LATENCY = 3;

  localparam int MASK_SOME = -1;

  // a table write or boundary write commits this many edges after its last word
  localparam int COMMIT_EDGES = 8;
  // a stub of a disabled link transferred this many edges after the write is dropped
  localparam int DISABLE_EDGES = 16;

  typedef struct {
    logic [31:0] data;
    bit control;
    int kind;
    int count;
    int frame;
    int id;
    int not_before;
    int spacing;
    int gap;
    int tag;
    bit hold;
    int action;
    int address;
    int value;
    logic [63:0] entry;
    int check;
    longint lo;
    longint hi;
  } rx_item_t;

  typedef struct {
    int link;
    int frame;
    int fate;
    int count;
    logic [31:0] word;
    int transfer_edge;
    bit live;
    bit disable_drops;
    int tag;
    int nalts;
    logic [3:0][63:0] alt_word;
    logic [3:0][7:0] alt_ports;
    bit nosector;
    logic [7:0] obs_ports;
    logic [5:0][63:0] obs_word;
  } stub_record_t;

  typedef struct {
    int id;
    int bin;
    bit must;
    int nwords;
    logic [3:0][63:0] words;
  } expect_t;

  typedef struct {
    int opcode;
    int address;
    int index;
    bit last;
    int check;
    longint lo;
    longint hi;
    int ticket;
  } reply_expect_t;

  typedef struct {
    int edge_at;
    bit bounds;
    int key;
    logic [63:0] entry;
    boundaries_t value;
  } commit_t;

  typedef struct {
    int start;
    int stop;
  } reset_span_t;


  // pins as seen at the falling edge, and as driven for the next rising edge
  int edge_count;
  bit out_rx_ready [LINKS];
  bit out_tx_valid [PORTS];
  logic [63:0] out_tx_data [PORTS];
  bit out_tx_last [PORTS];
  bit out_err;
  logic [31:0] in_rx_data [LINKS];
  bit in_rx_frame [LINKS];
  bit in_rx_valid [LINKS];
  bit in_tx_ready [PORTS];
  bit in_rst_n;

  // random numbers of the bench's own, so that a reseeded $urandom changes nothing
  int unsigned traffic_state;
  int unsigned pin_state;

  function int unsigned next_random(inout int unsigned state);

    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function int rand_below(int n);

    return int'(next_random(traffic_state) % n);
  endfunction

  function int rand_range(int lo, int hi);

    return lo + rand_below(hi - lo + 1);
  endfunction

  function int pin_random(int n);

    return int'(next_random(pin_state) % n);
  endfunction

  // bench state

  string test_name;
  bit engine_on;
  event step_done;
  int error_count;
  int watchdog_limit;

  rx_item_t rx_queue [LINKS][$];
  bit drove_valid [LINKS];
  bit drove_probe [LINKS];
  bit drove_ready [LINKS];
  int last_stub_edge [LINKS];
  int last_item_edge [LINKS];
  int link_disabled_at [LINKS];
  int link_drop_one [LINKS];
  int link_drop_free [LINKS];
  int rate_first [LINKS];
  int rate_last [LINKS];
  int rate_count [LINKS];
  int tag_edge [int];
  int held_edges [LINKS];
  int probe_transfers;

  int ready_mode [PORTS];
  int ready_percent;
  int bursty_left [PORTS];
  bit bursty_level [PORTS];
  bit drove_tx_ready [PORTS];
  bit previous_tx_ready [PORTS];
  bit seen_tx_valid [PORTS];
  logic [63:0] seen_tx_data [PORTS];
  bit seen_tx_last [PORTS];

  stub_record_t stubs [$];
  expect_t expected [int][$];
  int bin_must [int];
  int bin_may [int];
  int bin_observed [int];
  bit bin_full [int];
  int trailer_written [int];
  int trailer_edge [int];
  int first_word_edge [int];

  int next_frame [PORTS];
  bit in_readout [PORTS];
  int readout_start [PORTS];
  int readout_stubs [PORTS];
  int current_bin [PORTS];
  int port_written [PORTS];
  int port_full [PORTS];
  int bench_window;
  int latency_id;
  int latency_edge;

  reply_expect_t reply_queue [$];
  int next_ticket;
  longint reply_data [int];
  int reply_edge [int];

  logic [63:0] table_model [int];
  logic [63:0] table_alt [int];
  logic [63:0] table_plan [int];
  logic [63:0] table_latest [int];
  int link_modules [LINKS][$];
  boundaries_t bounds_model;
  boundaries_t bounds_alt;
  boundaries_t bounds_plan;
  boundaries_t bounds_register;
  bit bounds_alt_on;
  commit_t commits [$];
  int reg_link_en;
  int reg_timeout;
  int expected_error;
  bit err_low_required;

  bit rst_n_driven;
  int reset_pattern [$];
  reset_span_t resets [$];
  bit probe_on;

  // figures
  bit show_workload;
  real figure_link_rate;
  int figure_drops;
  bit show_burst;
  real figure_write_rate;
  bit show_latency;
  int figure_latency;
  bit show_sector_order;

  // reporting

  function void fail(string message);

    error_count++;
    if (error_count <= 40) $display("ERROR at edge %0d: %s", edge_count, message);
    if (error_count == 41) $display("ERROR at edge %0d: further errors not shown", edge_count);
  endfunction

  function void note(string message);

    $display("[%0d] %s", edge_count, message);
  endfunction

  // reset spans: rx ready is low at edges R + 2 .. X + 2, tx valid at R + 2 .. X + 1

  function bit rx_guard(int at);

    foreach (resets[i]) begin
      if (at >= resets[i].start + 2 && (resets[i].stop < 0 || at <= resets[i].stop + 2)) return 1;
    end
    return 0;
  endfunction

  function bit tx_guard(int at);

    foreach (resets[i]) begin
      if (at >= resets[i].start + 2 && (resets[i].stop < 0 || at <= resets[i].stop + 1)) return 1;
    end
    return 0;
  endfunction

  function bit reset_judged(int at);

    return resets.size() > 0 && at >= resets[0].start + 2;
  endfunction

  function bit flush_edge(int at);

    foreach (resets[i]) begin
      if (at == resets[i].start + 1) return 1;
    end
    return 0;
  endfunction

  function int latest_exit();

    if (resets.size() == 0) return -1;
    return resets[resets.size() - 1].stop;
  endfunction

  // state cleared by a reset, as the units clear theirs

  function void flush_after_reset();

    foreach (stubs[i]) begin
      if (stubs[i].transfer_edge >= 0) stubs[i].live = 0;
    end
    expected.delete();
    bin_must.delete();
    bin_may.delete();
    bin_observed.delete();
    bin_full.delete();
    reply_queue.delete();
    if (commits.size() > 0) fail("bench: a table or boundary write was in flight at reset");
    commits.delete();
    table_alt.delete();
    bounds_alt_on = 0;
    bounds_model = reset_boundaries();
    bounds_register = reset_boundaries();
    reg_link_en = RESET_LINK_EN;
    reg_timeout = RESET_TIMEOUT;
    expected_error = 0;
    for (int p = 0; p < PORTS; p++) begin
      next_frame[p] = -1;
      in_readout[p] = 0;
      readout_stubs[p] = 0;
      current_bin[p] = 0;
      port_written[p] = 0;
      port_full[p] = 0;
    end
    for (int l = 0; l < LINKS; l++) begin
      link_disabled_at[l] = -1;
      link_drop_one[l] = 0;
      link_drop_free[l] = 0;
    end
    bench_window = -1;
  endfunction

  // expectations of one stub, taken when it is transferred

  function bit word_listed(expect_t e, logic [63:0] w);

    for (int i = 0; i < e.nwords; i++) begin
      if (e.words[i] == w) return 1;
    end
    return 0;
  endfunction

  function void add_expectation(int id);

    stub_record_t r;
    logic [63:0] entries [2];
    boundaries_t sets [2];
    int nentries;
    int nsets;
    int key;
    int all_ports;
    int common_ports;
    int nosector_alts;
    int bin;
    r = stubs[id];
    key = table_address(r.link, int'(r.word[31:26]));
    if (!table_model.exists(key)) begin
      fail($sformatf("bench: link %0d module %0d has no table entry", r.link, r.word[31:26]));
      return;
    end
    entries[0] = table_model[key];
    nentries = 1;
    if (table_alt.exists(key)) begin
      entries[1] = table_alt[key];
      nentries = 2;
    end
    sets[0] = bounds_model;
    nsets = 1;
    if (bounds_alt_on) begin
      sets[1] = bounds_alt;
      nsets = 2;
    end
    r.nalts = 0;
    nosector_alts = 0;
    all_ports = 0;
    common_ports = 255;
    for (int e = 0; e < nentries; e++) begin
      for (int s = 0; s < nsets; s++) begin
        logic [63:0] w;
        int ports;
        int mask;
        bit seen;
        w = global_stub(entries[e], r.word, r.link);
        mask = sector_mask(global_phi(entries[e], r.word), sets[s]);
        ports = port_mask(mask, r.frame);
        if (mask == 0) nosector_alts++;
        seen = 0;
        for (int a = 0; a < r.nalts; a++) begin
          if (r.alt_word[a] == w && r.alt_ports[a] == 8'(ports)) seen = 1;
        end
        if (!seen) begin
          r.alt_word[r.nalts] = w;
          r.alt_ports[r.nalts] = 8'(ports);
          r.nalts++;
        end
        all_ports |= ports;
        common_ports &= ports;
      end
    end
    if (nosector_alts != 0 && nosector_alts != nentries * nsets) fail("bench: a stub is in no sector in only some versions");
    r.nosector = nosector_alts != 0;
    if (r.nosector && r.fate == FATE_MAY) fail("bench: an optional stub in no sector");
    r.obs_ports = '0;
    stubs[id] = r;
    bin = int'(r.word[22:20]);
    for (int p = 0; p < PORTS; p++) begin
      if (all_ports[p]) begin
        expect_t x;
        int slot;
        x.id = id;
        x.bin = bin;
        x.must = r.fate == FATE_MUST && common_ports[p];
        x.nwords = 0;
        x.words = '0;
        for (int a = 0; a < r.nalts; a++) begin
          if (r.alt_ports[a][p]) begin
            bit listed;
            listed = 0;
            for (int i = 0; i < x.nwords; i++) begin
              if (x.words[i] == r.alt_word[a]) listed = 1;
            end
            if (!listed) begin
              x.words[x.nwords] = r.alt_word[a];
              x.nwords++;
            end
          end
        end
        slot = (r.frame * 8 + p) * 8 + bin;
        expected[r.frame * 8 + p].push_back(x);
        if (x.must) begin
          if (bin_must.exists(slot)) bin_must[slot]++;
          else bin_must[slot] = 1;
        end else begin
          if (bin_may.exists(slot)) bin_may[slot]++;
          else bin_may[slot] = 1;
        end
      end
    end
  endfunction

  // configuration effects, at the transfer of the word that carries them

  function void push_reply(int opcode, int address, int index, bit last, int check, longint lo, longint hi,
                                     int ticket);
    reply_expect_t r;
    r.opcode = opcode;
    r.address = address;
    r.index = index;
    r.last = last;
    r.check = check;
    r.lo = lo;
    r.hi = hi;
    r.ticket = ticket;
    reply_queue.push_back(r);
  endfunction

  function void config_action(rx_item_t it, int k);

    case (it.action)
      ACT_TABLE_BEGIN: table_alt[it.address] = it.entry;
      ACT_TABLE_COMMIT: begin
        commit_t c;
        table_latest[it.address] = it.entry;
        c.edge_at = k + COMMIT_EDGES;
        c.bounds = 0;
        c.key = it.address;
        c.entry = it.entry;
        commits.push_back(c);
      end
      ACT_REG_BEGIN: begin
        if (boundary_register(it.address)) begin
          boundaries_t b;
          b = with_boundary(bounds_register, it.address, it.value);
          if (!boundaries_refused(b)) begin
            bounds_alt = b;
            bounds_alt_on = 1;
          end
        end
      end
      ACT_REG_COMMIT: begin
        if (!register_writable(it.address)) expected_error |= ERROR_CONFIGURATION;
        else if (it.address == REG_ERROR) expected_error &= ~(it.value & 15);
        else if (it.address == REG_LINK_EN) begin
          for (int l = 0; l < LINKS; l++) begin
            if (reg_link_en[l] && !it.value[l]) link_disabled_at[l] = k;
            if (it.value[l]) link_disabled_at[l] = -1;
          end
          reg_link_en = it.value & 255;
        end else if (it.address == REG_TIMEOUT) begin
          if (it.value == 0) expected_error |= ERROR_BOUNDARY;
          else reg_timeout = it.value;
        end else begin
          boundaries_t b;
          b = with_boundary(bounds_register, it.address, it.value);
          if (boundaries_refused(b)) expected_error |= ERROR_BOUNDARY;
          else begin
            commit_t c;
            bounds_register = b;
            c.edge_at = k + COMMIT_EDGES;
            c.bounds = 1;
            c.key = 0;
            c.entry = '0;
            c.value = b;
            commits.push_back(c);
          end
        end
      end
      ACT_REG_READ: begin
        longint value;
        int check;
        check = it.check;
        value = it.lo;
        if (!register_exists(it.address)) begin
          expected_error |= ERROR_CONFIGURATION;
          check = CHECK_EXACT;
          value = 0;
        end else if (check == CHECK_MODEL) begin
          check = CHECK_EXACT;
          if (it.address == REG_LINK_EN) value = reg_link_en;
          else if (it.address == REG_TIMEOUT) value = reg_timeout;
          else if (boundary_register(it.address)) value = boundary_value(bounds_register, it.address); else fail($sformatf("bench: no model value for register %0h", it.address));
        end
        push_reply(OP_REGISTER_READ, it.address, 0, 1, check, value, (check == CHECK_RANGE) ? it.hi : value, it.id);
      end
      ACT_TABLE_READ: begin
        logic [63:0] entry;
        if (!table_latest.exists(it.address)) fail($sformatf("bench: table read of entry %0h never written", it.address));
        entry = table_latest.exists(it.address) ? table_latest[it.address] : '0;
        push_reply(OP_TABLE_READ, it.address, 0, 0, CHECK_EXACT, longint'(entry[63:32]), longint'(entry[63:32]), it.id);
        push_reply(OP_TABLE_READ, it.address, 1, 1, CHECK_EXACT, longint'(entry[31:0]), longint'(entry[31:0]), it.id + 1);
      end
      default: ;
    endcase
  endfunction

  function void apply_commits(int k);

    for (int i = 0; i < commits.size(); ) begin
      if (commits[i].edge_at <= k) begin
        if (commits[i].bounds) begin
          bounds_model = commits[i].value;
          bounds_alt_on = 0;
        end else begin
          table_model[commits[i].key] = commits[i].entry;
          if (table_alt.exists(commits[i].key)) table_alt.delete(commits[i].key);
        end
        commits.delete(i);
      end else i++;
    end
  endfunction

  // receive side

  function void count_drop(int l, int count);

    if (count == COUNT_ONE) link_drop_one[l]++;
    else if (count == COUNT_FREE) link_drop_free[l]++;
  endfunction

  function void rx_transfer(int l, rx_item_t it, int k);

    last_item_edge[l] = k;
    if (it.tag != 0) tag_edge[it.tag] = k;
    if (it.kind == KIND_STUB) begin
      int id;
      id = it.id;
      last_stub_edge[l] = k;
      stubs[id].transfer_edge = k;
      if (it.tag == TAG_WORKLOAD) begin
        if (rate_first[l] < 0) rate_first[l] = k;
        rate_last[l] = k;
        rate_count[l]++;
      end
      if (stubs[id].disable_drops && link_disabled_at[l] >= 0 && k >= link_disabled_at[l] + DISABLE_EDGES) begin
        stubs[id].fate = FATE_DROP;
        stubs[id].count = COUNT_ONE;
      end
      if (stubs[id].fate == FATE_DROP) count_drop(l, stubs[id].count);
      else add_expectation(id);
    end else begin
      count_drop(l, it.count);
      if (it.kind == KIND_CONFIG) config_action(it, k);
    end
  endfunction

  function logic [31:0] probe_word(int l);

    if (l == 0) return header_word(OP_REGISTER_WRITE, REG_LINK_EN);
    return marker_word(2000 + l);
  endfunction

  function void drive_link(int l, int u);

    bit ok;
    rx_item_t it;
    if (probe_on) begin
      in_rx_valid[l] = 1'b1;
      in_rx_frame[l] = 1'b1;
      in_rx_data[l] = probe_word(l);
      drove_valid[l] = 1;
      drove_probe[l] = 1;
      return;
    end
    drove_probe[l] = 0;
    ok = 0;
    if (rx_queue[l].size() > 0) begin
      it = rx_queue[l][0];
      ok = !it.hold && u >= it.not_before && u >= last_item_edge[l] + it.gap;
      if (it.kind == KIND_STUB && u < last_stub_edge[l] + ((it.spacing > 2) ? it.spacing : 2)) ok = 0;
    end
    drove_valid[l] = ok;
    in_rx_valid[l] = ok;
    if (ok) begin
      in_rx_data[l] = it.data;
      in_rx_frame[l] = it.control;
    end else begin
      in_rx_data[l] = 32'(pin_random(32'h7fffffff));
      in_rx_frame[l] = 1'(pin_random(2));
    end
  endfunction

  // transmit side

  function void take_stub(int p, logic [63:0] w, bit last, int k);

    int f;
    int bin;
    int key;
    int best;
    f = next_frame[p];
    bin = int'(w[58:56]);
    if (last) fail($sformatf("port %0d: last set on a stub word %h", p, w));
    if (f < 0) begin
      fail($sformatf("port %0d: stub %h before any frame is open", p, w));
      return;
    end
    if (!in_readout[p]) begin
      in_readout[p] = 1;
      readout_start[p] = k;
      readout_stubs[p] = 0;
      current_bin[p] = 0;
    end
    readout_stubs[p]++;
    port_written[p]++;
    if (bin < current_bin[p]) fail($sformatf("port %0d frame %0d: bin %0d after bin %0d", p, f, bin, current_bin[p]));
    current_bin[p] = bin;
    key = f * 8 + p;
    best = -1;
    if (expected.exists(key)) begin
      foreach (expected[key][i]) begin
        if (expected[key][i].bin == bin && word_listed(expected[key][i], w)) begin
          if (best < 0 || (expected[key][i].must && !expected[key][best].must)) best = i;
          if (expected[key][best].must) break;
        end
      end
    end
    if (best < 0) begin
      fail($sformatf("port %0d frame %0d: unexpected stub %h (crossing %0d link %0d module %0d)", p, f, w, w[61:56],
                     w[8:6], w[5:0]));
      return;
    end
    begin
      int id;
      int slot;
      stub_record_t record;
      id = expected[key][best].id;
      expected[key].delete(best);
      record = stubs[id];
      record.obs_ports[p] = 1'b1;
      record.obs_word[p] = w;
      stubs[id] = record;
      slot = key * 8 + bin;
      if (bin_observed.exists(slot)) bin_observed[slot]++;
      else bin_observed[slot] = 1;
      if (id == latency_id && latency_edge < 0) latency_edge = k;
    end
  endfunction

  function void take_trailer(int p, logic [63:0] w, bit last, int k);

    int f;
    int key;
    int drops;
    int missing;
    f = next_frame[p];
    if (!last) fail($sformatf("port %0d: trailer %h without last", p, w));
    if (w[33:0] != '0) fail($sformatf("port %0d: trailer %h has nonzero bits 33:0", p, w));
    if (f < 0) begin
      fail($sformatf("port %0d: trailer %h before any frame is open", p, w));
      return;
    end
    if (int'(w[61:50]) != f) fail($sformatf("port %0d: trailer of frame %0d, expected frame %0d", p, w[61:50], f));
    key = f * 8 + p;
    drops = 0;
    for (int b = 0; b < BINS; b++) begin
      int slot;
      int must;
      int may;
      int seen;
      slot = key * 8 + b;
      must = bin_must.exists(slot) ? bin_must[slot] : 0;
      may = bin_may.exists(slot) ? bin_may[slot] : 0;
      seen = bin_observed.exists(slot) ? bin_observed[slot] : 0;
      if (must + may > BIN_DEPTH) begin
        if (may > 0) fail("bench: a full bin holds optional stubs");
        if (seen != BIN_DEPTH)
          fail($sformatf("port %0d frame %0d bin %0d: %0d stubs kept of %0d, expected %0d", p, f, b, seen, must, BIN_DEPTH));
        drops += must - BIN_DEPTH;
        bin_full[slot] = 1;
      end
      if (bin_must.exists(slot)) bin_must.delete(slot);
      if (bin_may.exists(slot)) bin_may.delete(slot);
      if (bin_observed.exists(slot)) bin_observed.delete(slot);
    end
    missing = 0;
    if (expected.exists(key)) begin
      foreach (expected[key][i]) begin
        if (expected[key][i].must && !bin_full.exists(key * 8 + expected[key][i].bin)) begin
          missing++;
          if (missing <= 4)
            fail($sformatf("port %0d frame %0d: missing stub %h (bin %0d link %0d)", p, f, expected[key][i].words[0],
                           expected[key][i].bin, stubs[expected[key][i].id].link));
        end
      end
      expected.delete(key);
    end
    if (missing > 4) fail($sformatf("port %0d frame %0d: %0d stubs missing in all", p, f, missing));
    if (int'(w[49:42]) != (readout_stubs[p] & 255))
      fail($sformatf("port %0d frame %0d: trailer counts %0d stubs, %0d were sent", p, f, w[49:42], readout_stubs[p]));
    if (int'(w[41:34]) != ((drops > 255) ? 255 : drops))
      fail($sformatf("port %0d frame %0d: trailer counts %0d drops, expected %0d", p, f, w[41:34], (drops > 255) ? 255 : drops));
    port_full[p] += drops;
    trailer_written[key] = int'(w[49:42]);
    trailer_edge[key] = k;
    first_word_edge[key] = in_readout[p] ? readout_start[p] : k;
    in_readout[p] = 0;
    readout_stubs[p] = 0;
    current_bin[p] = 0;
    next_frame[p] = frame_add(f, 2);
    // the window passes every frame whose three ports have all sent their trailers
    while (bench_window >= 0 && frame_done(bench_window)) bench_window = frame_add(bench_window, 1);
  endfunction

  function void take_reply(int p, logic [63:0] w, bit last, int k);

    reply_expect_t r;
    longint data;
    if (p != 0) begin
      fail($sformatf("port %0d: reply word %h", p, w));
      return;
    end
    if (in_readout[0]) fail($sformatf("port 0: reply %h inside the readout of frame %0d", w, next_frame[0]));
    if (reply_queue.size() == 0) begin
      fail($sformatf("port 0: unexpected reply %h", w));
      return;
    end
    r = reply_queue.pop_front();
    data = longint'(w[31:0]);
    if (int'(w[61:58]) != r.opcode || int'(w[57:48]) != r.address || int'(w[47:40]) != r.index || w[39:32] != '0
        || last != r.last)
      fail($sformatf("port 0: reply %h last %0d, expected opcode %0d address %0h word %0d last %0d", w, last, r.opcode,
                     r.address, r.index, r.last));
    if (r.check == CHECK_EXACT && data != r.lo)
      fail($sformatf("port 0: reply of address %0h word %0d is %0h, expected %0h", r.address, r.index, data, r.lo));
    if (r.check == CHECK_RANGE && (data < r.lo || data > r.hi))
      fail($sformatf("port 0: reply of address %0h is %0d, expected %0d to %0d", r.address, data, r.lo, r.hi));
    reply_data[r.ticket] = data;
    reply_edge[r.ticket] = k;
  endfunction

  function void tx_transfer(int p, logic [63:0] w, bit last, int k);

    case (int'(w[63:62]))
      WORD_STUB: take_stub(p, w, last, k);
      WORD_TRAILER: take_trailer(p, w, last, k);
      WORD_REPLY: take_reply(p, w, last, k);
      default: fail($sformatf("port %0d: word %h of type 3", p, w));
    endcase
  endfunction

  function bit ready_policy(int p, int u);

    case (ready_mode[p])
      READY_LOW: return 0;
      READY_RANDOM: return pin_random(100) < ready_percent;
      READY_TOGGLE: return u[0];
      READY_BURSTY: begin
        if (bursty_left[p] == 0) begin
          bursty_level[p] = !bursty_level[p];
          bursty_left[p] = bursty_level[p] ? 1 + pin_random(30) : 1 + pin_random(4);
        end
        bursty_left[p]--;
        return bursty_level[p];
      end
      default: return 1;
    endcase
  endfunction

  // one step at each falling edge: transfers at the last rising edge, then the drive for the next

  function void engine_step();

    int k;
    int u;
    k = edge_count;
    u = k + 1;

    apply_commits(k);

    // receive transfers
    for (int l = 0; l < LINKS; l++) begin
      if (drove_valid[l] && !drove_ready[l]) held_edges[l]++;
      if (drove_valid[l] && drove_ready[l]) begin
        if (drove_probe[l]) begin
          bit allowed;
          allowed = 0;
          foreach (resets[i]) begin
            if (k >= resets[i].start && k <= resets[i].start + 1) allowed = 1;
          end
          if (!allowed && reset_judged(k)) fail($sformatf("rx%0d: transfer during reset", l));
          probe_transfers++;
        end else if (rx_queue[l].size() > 0) begin
          rx_item_t it;
          it = rx_queue[l].pop_front();
          rx_transfer(l, it, k);
        end
      end
    end

    // transmit transfers
    for (int p = 0; p < PORTS; p++) begin
      bit taken;
      taken = seen_tx_valid[p] && drove_tx_ready[p];
      if (reset_judged(k) && !tx_guard(k) && in_readout[p] && previous_tx_ready[p] && drove_tx_ready[p] && !taken)
        fail($sformatf("port %0d: no word at a ready edge inside the readout of frame %0d", p, next_frame[p]));
      if (taken && reset_judged(k)) tx_transfer(p, seen_tx_data[p], seen_tx_last[p], k);
      if (seen_tx_valid[p] && !taken && reset_judged(k) && !tx_guard(u)) begin
        if (out_tx_valid[p] !== 1'b1 || out_tx_data[p] !== seen_tx_data[p] || out_tx_last[p] !== seen_tx_last[p])
          fail($sformatf("port %0d: word %h changed before it was taken", p, seen_tx_data[p]));
      end
      previous_tx_ready[p] = drove_tx_ready[p];
    end

    if (flush_edge(k)) flush_after_reset();

    // outputs as sampled at the next edge
    if (reset_judged(u)) begin
      for (int l = 0; l < LINKS; l++) begin
        if (rx_guard(u) && out_rx_ready[l] !== 1'b0) fail($sformatf("rx%0d_ready high at edge %0d during reset", l, u));
      end
      for (int p = 0; p < PORTS; p++) begin
        if (tx_guard(u) && out_tx_valid[p] !== 1'b0) fail($sformatf("tx%0d_valid high at edge %0d during reset", p, u));
      end
      if (err_low_required && out_err !== 1'b0) fail("err is high");
    end
    for (int l = 0; l < LINKS; l++) drove_ready[l] = out_rx_ready[l] === 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      seen_tx_valid[p] = out_tx_valid[p] === 1'b1;
      seen_tx_data[p] = out_tx_data[p];
      seen_tx_last[p] = out_tx_last[p] === 1'b1;
    end

    // reset pin
    if (reset_pattern.size() > 0) begin
      int level;
      level = reset_pattern.pop_front();
      if (level == 0 && rst_n_driven) begin
        reset_span_t s;
        s.start = u;
        s.stop = -1;
        resets.push_back(s);
        probe_on = 1;
      end
      if (level == 1 && !rst_n_driven) resets[resets.size() - 1].stop = u;
      rst_n_driven = level != 0;
      in_rst_n = rst_n_driven;
    end
    if (probe_on && reset_pattern.size() == 0 && latest_exit() >= 0 && u > latest_exit() + 2) probe_on = 0;

    // inputs for the next edge
    for (int l = 0; l < LINKS; l++) drive_link(l, u);
    for (int p = 0; p < PORTS; p++) begin
      drove_tx_ready[p] = ready_policy(p, u);
      in_tx_ready[p] = drove_tx_ready[p];
    end

    if (k > watchdog_limit) begin
      fail($sformatf("watchdog: the run did not end within %0d edges", watchdog_limit));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  endfunction

  // scenario helpers

  task step();

    @(step_done);
  endtask

  task wait_edges(int n);

    repeat (n) @(step_done);
  endtask

  function bit frame_done(int f);

    for (int p = f & 1; p < PORTS; p += 2) begin
      if (next_frame[p] < 0 || frame_diff(next_frame[p], f) <= 0) return 0;
    end
    return 1;
  endfunction

  task wait_frame_done(int f, int limit);

    int start;
    start = edge_count;
    while (!frame_done(f)) begin
      @(step_done);
      if (edge_count - start > limit) begin
        fail($sformatf("frame %0d was not read out within %0d edges (ports at %0d %0d %0d %0d %0d %0d)", f, limit,
                       next_frame[0], next_frame[1], next_frame[2], next_frame[3], next_frame[4], next_frame[5]));
        return;
      end
    end
  endtask

  function bit queues_empty();

    for (int l = 0; l < LINKS; l++) begin
      if (rx_queue[l].size() > 0) return 0;
    end
    return 1;
  endfunction

  task wait_queue_empty(int l, int limit);

    int start;
    start = edge_count;
    while (rx_queue[l].size() > 0) begin
      @(step_done);
      if (edge_count - start > limit) begin
        fail($sformatf("rx%0d still holds %0d items after %0d edges", l, rx_queue[l].size(), limit));
        return;
      end
    end
  endtask

  task wait_queues_empty(int limit);

    for (int l = 0; l < LINKS; l++) wait_queue_empty(l, limit);
  endtask

  task wait_ticket(int ticket, int limit);

    int start;
    start = edge_count;
    while (!reply_data.exists(ticket)) begin
      @(step_done);
      if (edge_count - start > limit) begin
        fail($sformatf("no reply %0d within %0d edges", ticket, limit));
        return;
      end
    end
  endtask

  task wait_replies(int limit);

    int start;
    start = edge_count;
    while (reply_queue.size() > 0 || rx_queue[0].size() > 0) begin
      @(step_done);
      if (edge_count - start > limit) begin
        fail($sformatf("%0d replies still missing after %0d edges", reply_queue.size(), limit));
        return;
      end
    end
  endtask

  task wait_tag(int tag, int limit);

    int start;
    start = edge_count;
    while (!tag_edge.exists(tag)) begin
      @(step_done);
      if (edge_count - start > limit) begin
        fail($sformatf("bench: tagged item %0d not transferred within %0d edges", tag, limit));
        return;
      end
    end
  endtask

  task wait_reset_done();

    while (reset_pattern.size() > 0 || latest_exit() < 0 || edge_count < latest_exit() + 2) @(step_done);
  endtask

  // rst_n low at `edges` rising edges, starting at the next one
  task pulse_reset(int edges);
    for (int i = 0; i < edges; i++) reset_pattern.push_back(0);
    reset_pattern.push_back(1);
    wait_reset_done();
  endtask

  // items

  function rx_item_t blank_item();

    rx_item_t it;
    it.data = '0;
    it.control = 0;
    it.kind = KIND_OTHER;
    it.count = COUNT_NONE;
    it.frame = 0;
    it.id = -1;
    it.not_before = 0;
    it.spacing = 2;
    it.gap = 0;
    it.tag = 0;
    it.hold = 0;
    it.action = ACT_NONE;
    it.address = 0;
    it.value = 0;
    it.entry = '0;
    it.check = CHECK_ANY;
    it.lo = 0;
    it.hi = 0;
    return it;
  endfunction

  function int make_stub(int l, int frame, logic [31:0] word, int fate, int count);

    stub_record_t r;
    r.link = l;
    r.frame = frame & FRAME_MASK;
    r.fate = fate;
    r.count = count;
    r.word = word;
    r.transfer_edge = -1;
    r.live = 1;
    r.disable_drops = 0;
    r.tag = 0;
    r.nalts = 0;
    r.alt_word = '0;
    r.alt_ports = '0;
    r.nosector = 0;
    r.obs_ports = '0;
    r.obs_word = '0;
    stubs.push_back(r);
    return stubs.size() - 1;
  endfunction

  // a stub of the link whose sectors under the planned tables and boundaries are `mask`
  function int new_stub(int l, int frame, int bin, int mask, int fate);
    logic [31:0] w;
    int got;
    int tries;
    bit found;
    found = 0;
    for (tries = 0; tries < 20000 && !found; tries++) begin
      int m;
      m = link_modules[l][rand_below(link_modules[l].size())];
      w = local_stub(m, ((frame & 7) << 3) | bin, rand_below(256), rand_below(32), rand_below(128));
      got = sector_mask(global_phi(table_plan[table_address(l, m)], w), bounds_plan);
      found = (mask == MASK_SOME) ? got != 0 : got == mask;
    end
    if (!found) fail($sformatf("bench: no stub of link %0d for sectors %0d", l, mask));
    return make_stub(l, frame, w, fate, (fate == FATE_DROP) ? COUNT_ONE : COUNT_NONE);
  endfunction

  function void push_stub(int l, int id, int not_before, int spacing, int tag);

    rx_item_t it;
    it = blank_item();
    it.data = stubs[id].word;
    it.kind = KIND_STUB;
    it.id = id;
    it.frame = stubs[id].frame;
    it.not_before = not_before;
    it.spacing = spacing;
    it.tag = tag;
    stubs[id].tag = tag;
    rx_queue[l].push_back(it);
  endfunction

  function void push_marker(int l, int frame, int count, int gap);

    rx_item_t it;
    it = blank_item();
    it.data = marker_word(frame & FRAME_MASK);
    it.control = 1;
    it.kind = KIND_MARKER;
    it.frame = frame & FRAME_MASK;
    it.count = count;
    it.gap = gap;
    rx_queue[l].push_back(it);
  endfunction

  function void push_word(int l, logic [31:0] word, bit control, int count);

    rx_item_t it;
    it = blank_item();
    it.data = word;
    it.control = control;
    it.kind = control ? KIND_OTHER : KIND_STUB;
    it.count = count;
    rx_queue[l].push_back(it);
  endfunction

  function void push_config(logic [31:0] word, int action, int address, int value, logic [63:0] entry,
                                      int id, int check, longint lo, longint hi);
    rx_item_t it;
    it = blank_item();
    it.data = word;
    it.control = 1;
    it.kind = KIND_CONFIG;
    it.action = action;
    it.address = address;
    it.value = value;
    it.entry = entry;
    it.id = id;
    it.check = check;
    it.lo = lo;
    it.hi = hi;
    rx_queue[0].push_back(it);
  endfunction

  // configuration requests on rx0

  function int config_read(int address, int check, longint lo, longint hi);

    int ticket;
    ticket = next_ticket;
    next_ticket++;
    push_config(header_word(OP_REGISTER_READ, address), ACT_REG_READ, address, 0, '0, ticket, check, lo, hi);
    return ticket;
  endfunction

  function void config_write(int address, int value);

    push_config(header_word(OP_REGISTER_WRITE, address), ACT_REG_BEGIN, address, value, '0, -1, CHECK_ANY, 0, 0);
    push_config(continuation_word(0, value), ACT_REG_COMMIT, address, value, '0, -1, CHECK_ANY, 0, 0);
    if (boundary_register(address)) begin
      boundaries_t b;
      b = with_boundary(bounds_plan, address, value);
      if (!boundaries_refused(b)) bounds_plan = b;
    end
  endfunction

  function void config_table_write(int l, int m, logic [63:0] entry);

    int key;
    key = table_address(l, m);
    push_config(header_word(OP_TABLE_WRITE, key), ACT_TABLE_BEGIN, key, 0, entry, -1, CHECK_ANY, 0, 0);
    push_config(continuation_word(0, int'(entry[63:48])), ACT_NONE, key, 0, entry, -1, CHECK_ANY, 0, 0);
    push_config(continuation_word(1, int'(entry[47:32])), ACT_NONE, key, 0, entry, -1, CHECK_ANY, 0, 0);
    push_config(continuation_word(2, int'(entry[31:16])), ACT_NONE, key, 0, entry, -1, CHECK_ANY, 0, 0);
    push_config(continuation_word(3, int'(entry[15:0])), ACT_TABLE_COMMIT, key, 0, entry, -1, CHECK_ANY, 0, 0);
    table_plan[key] = entry;
  endfunction

  function int config_table_read(int l, int m);

    int ticket;
    int key;
    key = table_address(l, m);
    ticket = next_ticket;
    next_ticket += 2;
    push_config(header_word(OP_TABLE_READ, key), ACT_TABLE_READ, key, 0, '0, ticket, CHECK_EXACT, 0, 0);
    return ticket;
  endfunction

  // a control word on rx0 with no effect of its own (packet errors)
  function void push_plain_config(logic [31:0] word);
    push_config(word, ACT_NONE, 0, 0, '0, -1, CHECK_ANY, 0, 0);
  endfunction

  task read_register(int address, output int data);

    int ticket;
    ticket = config_read(address, CHECK_ANY, 0, 0);
    wait_ticket(ticket, 4000);
    data = reply_data.exists(ticket) ? int'(reply_data[ticket]) : -1;
  endtask

  task expect_register(int address, int value);

    int ticket;
    ticket = config_read(address, CHECK_EXACT, value, value);
    wait_ticket(ticket, 4000);
  endtask

  task expect_model_register(int address);

    int ticket;
    ticket = config_read(address, CHECK_MODEL, 0, 0);
    wait_ticket(ticket, 4000);
  endtask

  // tables

  function logic [63:0] random_entry(int center, int pitch_lo, int pitch_hi, bit positive);

    entry_fields_t f;
    int span;
    f.phi_pitch = rand_range(pitch_lo, pitch_hi);
    if (!positive && rand_below(2) == 1) f.phi_pitch = -f.phi_pitch;
    span = (255 * f.phi_pitch) / 128;
    f.phi_offset = (center - span / 2) & PHI_MASK;
    f.radius = rand_below(4096);
    f.z_offset = rand_range(-4096, 4095);
    f.z_pitch = rand_range(-128, 127);
    f.bend_gain = rand_range(-64, 63);
    return pack_entry(f);
  endfunction

  // eight modules per link: single sectors, both overlaps and one that wraps past 16383
  task plan_tables();
    int centers [8];
    centers = '{1024, 3072, 5632, 7680, 9216, 10752, 12800, 16300};
    for (int l = 0; l < LINKS; l++) begin
      link_modules[l].delete();
      for (int k = 0; k < 8; k++) begin
        int m;
        logic [63:0] entry;
        m = (k * 7 + l * 5 + 3) & 63;
        if (k == 7) entry = random_entry(centers[k], 100, 200, 1);
        else entry = random_entry(centers[k], 24, 200, 0);
        link_modules[l].push_back(m);
        config_table_write(l, m, entry);
      end
    end
  endtask

  // run set-up: power-up reset, tables, then every link reports frame first - 1

  task sync_links(int first);

    wait_queue_empty(0, 8000);
    for (int l = 0; l < LINKS; l++) begin
      if (reg_link_en[l]) push_marker(l, frame_add(first, -1), COUNT_FREE, 0);
    end
    set_start_frame(first);
  endtask

  function void set_start_frame(int first);

    for (int p = 0; p < PORTS; p++) next_frame[p] = ((p & 1) == (first & 1)) ? first : frame_add(first, 1);
    bench_window = first;
  endfunction

  task start_run(int first, int timeout_value);

    int ticket;
    wait_reset_done();
    plan_tables();
    if (timeout_value != RESET_TIMEOUT) config_write(REG_TIMEOUT, timeout_value);
    ticket = config_table_read(0, link_modules[0][0]);
    wait_ticket(ticket + 1, 8000);
    sync_links(first);
  endtask

  // traffic

  function void shuffle(ref int a [$], ref int b [$]);

    for (int i = a.size() - 1; i > 0; i--) begin
      int j;
      int t;
      j = rand_below(i + 1);
      t = a[i];
      a[i] = a[j];
      a[j] = t;
      t = b[i];
      b[i] = b[j];
      b[j] = t;
    end
  endfunction

  // 240 stubs: per crossing 9 in sector 0 alone, 3 in 0 and 1, 6 in 1 alone, 3 in 1 and 2, 9 in 2 alone
  task push_workload_frame(int frame, bit sector_order, int start_edge, int tag);
    int masks [$];
    int bin_list [$];
    for (int c = 0; c < BINS; c++) begin
      repeat (9) begin masks.push_back(1); bin_list.push_back(c); end
      repeat (3) begin masks.push_back(3); bin_list.push_back(c); end
      repeat (6) begin masks.push_back(2); bin_list.push_back(c); end
      repeat (3) begin masks.push_back(6); bin_list.push_back(c); end
      repeat (9) begin masks.push_back(4); bin_list.push_back(c); end
    end
    if (!sector_order) shuffle(masks, bin_list);
    for (int j = 0; j < masks.size(); j++) begin
      int l;
      int id;
      l = j % LINKS;
      id = new_stub(l, frame, bin_list[j], masks[j], FATE_MUST);
      push_stub(l, id, (start_edge > 0 && j < LINKS) ? start_edge + l % 5 : 0, 5, tag);
    end
    for (int l = 0; l < LINKS; l++) push_marker(l, frame, COUNT_NONE, 0);
  endtask

  // like push_workload_frame, but rx0 sends only its first `split` stubs; the rest wait for push_deferred
  int deferred [$];

  task push_workload_frame_split(int frame, int split);

    int masks [$];
    int bin_list [$];
    int mine;
    for (int c = 0; c < BINS; c++) begin
      repeat (9) begin masks.push_back(1); bin_list.push_back(c); end
      repeat (3) begin masks.push_back(3); bin_list.push_back(c); end
      repeat (6) begin masks.push_back(2); bin_list.push_back(c); end
      repeat (3) begin masks.push_back(6); bin_list.push_back(c); end
      repeat (9) begin masks.push_back(4); bin_list.push_back(c); end
    end
    shuffle(masks, bin_list);
    deferred.delete();
    mine = 0;
    for (int j = 0; j < masks.size(); j++) begin
      int l;
      int id;
      l = j % LINKS;
      id = new_stub(l, frame, bin_list[j], masks[j], FATE_MUST);
      if (l == 0 && mine >= split) deferred.push_back(id);
      else push_stub(l, id, 0, 5, 0);
      if (l == 0) mine++;
    end
    for (int l = 1; l < LINKS; l++) push_marker(l, frame, COUNT_NONE, 0);
  endtask

  // n of the deferred rx0 stubs, or all of them and the marker when n < 0
  task push_deferred(int frame, int n);
    while (deferred.size() > 0 && (n < 0 || n > 0)) begin
      push_stub(0, deferred.pop_front(), 0, 5, 0);
      if (n > 0) n--;
    end
    if (n < 0) push_marker(0, frame, COUNT_NONE, 0);
  endtask

  task push_light_frame(int frame, int per_link, int spacing, int links, int fate);

    for (int l = 0; l < LINKS; l++) begin
      if (links[l]) begin
        for (int i = 0; i < per_link; i++) push_stub(l, new_stub(l, frame, rand_below(BINS), MASK_SOME, fate), 0, spacing, 0);
        push_marker(l, frame, COUNT_NONE, 0);
      end
    end
  endtask

  // closing checks: stub consistency and counters read back through rx0

  function int popcount(int v);

    int n;
    n = 0;
    for (int i = 0; i < 32; i++) n += v[i];
    return n;
  endfunction

  task check_counters(int substitute_lo [LINKS], int substitute_hi [LINKS]);

    int accepted [LINKS];
    int drop_lo [LINKS];
    int drop_hi [LINKS];
    int nosector;
    int t;
    nosector = 0;
    for (int l = 0; l < LINKS; l++) begin
      accepted[l] = 0;
      drop_lo[l] = link_drop_one[l];
      drop_hi[l] = link_drop_one[l] + link_drop_free[l];
    end
    foreach (expected[key]) begin
      foreach (expected[key][i]) begin
        if (expected[key][i].must) begin
          fail($sformatf("frame %0d port %0d was never read out", key / 8, key % 8));
          break;
        end
      end
    end
    foreach (stubs[id]) begin
      stub_record_t r;
      int full_ports;
      bit consistent;
      bit admitted;
      r = stubs[id];
      if (!r.live) continue;
      if (r.transfer_edge < 0) begin
        fail($sformatf("bench: stub %0d of rx%0d was never sent", id, r.link));
        continue;
      end
      if (r.fate == FATE_DROP) continue;
      full_ports = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (bin_full.exists((r.frame * 8 + p) * 8 + int'(r.word[22:20]))) full_ports |= 1 << p;
      end
      consistent = r.fate == FATE_MAY && r.obs_ports == 0;
      for (int a = 0; a < r.nalts; a++) begin
        bit fits;
        fits = (int'(r.obs_ports) & ~full_ports) == (int'(r.alt_ports[a]) & ~full_ports)
            && (int'(r.obs_ports) & ~int'(r.alt_ports[a])) == 0;
        for (int p = 0; p < PORTS; p++) begin
          if (r.obs_ports[p] && r.obs_word[p] != r.alt_word[a]) fits = 0;
        end
        if (fits) consistent = 1;
      end
      if (!consistent)
        fail($sformatf("stub %0d of rx%0d frame %0d: copies on ports %b do not come from one entry and one set of boundaries",
                       id, r.link, r.frame, r.obs_ports));
      admitted = r.fate == FATE_MUST || r.obs_ports != 0;
      if (admitted) begin
        accepted[r.link]++;
        if (r.nosector) begin
          nosector++;
          drop_hi[r.link]++;
        end
      end else begin
        if (r.count != COUNT_FREE) drop_lo[r.link]++;
        drop_hi[r.link]++;
      end
    end

    t = config_read(REG_ERROR, CHECK_EXACT, expected_error, expected_error);
    t = config_read(REG_LINK_EN, CHECK_MODEL, 0, 0);
    t = config_read(REG_TIMEOUT, CHECK_MODEL, 0, 0);
    if (bench_window >= 0) t = config_read(REG_WINDOW, CHECK_EXACT, bench_window, bench_window);
    for (int a = 'h04; a <= 'h09; a++) t = config_read(a, CHECK_MODEL, 0, 0);
    for (int l = 0; l < LINKS; l++) begin
      t = config_read(REG_ACCEPTED + l, CHECK_EXACT, accepted[l] & 65535, accepted[l] & 65535);
      t = config_read(REG_DROPPED + l, CHECK_RANGE, drop_lo[l], drop_hi[l]);
      t = config_read(REG_SUBSTITUTE + l, CHECK_RANGE, substitute_lo[l], substitute_hi[l]);
    end
    for (int p = 0; p < PORTS; p++) begin
      t = config_read(REG_WRITTEN + p, CHECK_EXACT, port_written[p] & 65535, port_written[p] & 65535);
      t = config_read(REG_FULL + p, CHECK_EXACT, port_full[p] & 65535, port_full[p] & 65535);
    end
    t = config_read(REG_NOSECTOR, CHECK_EXACT, nosector, nosector);
    wait_replies(6000);
  endtask

  task check_counters_plain();

    int lo [LINKS];
    int hi [LINKS];
    for (int l = 0; l < LINKS; l++) begin
      lo[l] = 0;
      hi[l] = 0;
    end
    check_counters(lo, hi);
  endtask

  function real workload_rate();

    real worst;
    worst = 1.0;
    for (int l = 0; l < LINKS; l++) begin
      real rate;
      rate = (rate_count[l] == 0) ? 0.0 : real'(rate_count[l]) / real'(rate_last[l] - rate_first[l] + 5);
      if (rate < worst) worst = rate;
    end
    return worst;
  endfunction

  function int workload_missing(int tag);

    int missing;
    missing = 0;
    foreach (stubs[id]) begin
      if (stubs[id].tag == tag && stubs[id].transfer_edge >= 0 && stubs[id].nalts > 0)
        missing += popcount(int'(stubs[id].alt_ports[0])) - popcount(int'(stubs[id].obs_ports));
      else if (stubs[id].tag == tag) missing += 1;
    end
    return missing;
  endfunction

  `include "stub_router_runs.svh"
  `include "stub_router_runs_links.svh"
  `include "stub_router_runs_config.svh"
  `include "stub_router_runs_ports.svh"

  function void setup();
    edge_count = 0;
    error_count = 0;
    engine_on = 0;
    watchdog_limit = 100000;
    traffic_state = 32'h2545f491;
    pin_state = 32'h9e3779b9;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) traffic_state = 32'h2545f491 ^ seed;
    end
    in_rst_n = 1'b0;
    rst_n_driven = 0;
    probe_on = 1;
    for (int l = 0; l < LINKS; l++) begin
      in_rx_valid[l] = 1'b1;
      in_rx_frame[l] = 1'b1;
      in_rx_data[l] = probe_word(l);
      drove_valid[l] = 1;
      drove_probe[l] = 1;
      drove_ready[l] = 0;
      last_stub_edge[l] = -100;
      last_item_edge[l] = -100;
      rate_first[l] = -1;
      rate_last[l] = -1;
      rate_count[l] = 0;
      link_disabled_at[l] = -1;
      held_edges[l] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = READY_HIGH;
      in_tx_ready[p] = 1'b1;
      drove_tx_ready[p] = 1;
      previous_tx_ready[p] = 1;
      seen_tx_valid[p] = 0;
      seen_tx_data[p] = '0;
      seen_tx_last[p] = 0;
      bursty_left[p] = 0;
      bursty_level[p] = 0;
    end
    ready_percent = 50;
    begin
      reset_span_t s;
      s.start = 1;
      s.stop = -1;
      resets.push_back(s);
    end
    next_ticket = 0;
    probe_transfers = 0;
    latency_id = -1;
    latency_edge = -1;
    err_low_required = 0;
    bounds_plan = reset_boundaries();
    show_workload = 0;
    show_burst = 0;
    show_latency = 0;
    show_sector_order = 0;
    flush_after_reset();
    engine_on = 1;
  endfunction

  task main();
    case (test_name)
      "workload": run_workload(0);
      "sector_order": run_workload(1);
      "burst": run_burst();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "reset_min": run_reset_min();
      "silent_link": run_silent_link();
      "disable": run_disable();
      "config": run_config();
      "full_bins": run_full_bins();
      "link_states": run_link_states();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (show_workload) begin
      $display("FIGURE workload_link_rate %0.4f", figure_link_rate);
      $display("FIGURE workload_drops %0d", figure_drops);
    end
    if (show_sector_order) begin
      $display("FIGURE sector_order_link_rate %0.4f", figure_link_rate);
      $display("FIGURE sector_order_drops %0d", figure_drops);
    end
    if (show_burst) $display("FIGURE port_write_rate %0.4f", figure_write_rate);
    if (show_latency) $display("FIGURE latency_cycles %0d", figure_latency);
    begin
      int sent;
      int words;
      sent = 0;
      foreach (stubs[id]) if (stubs[id].transfer_edge >= 0) sent++;
      words = 0;
      for (int p = 0; p < PORTS; p++) words += port_written[p];
      note($sformatf("run %s: %0d stubs sent, %0d stub words since the last reset, %0d replies, %0d errors", test_name,
                     sent, words, reply_data.num(), error_count));
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask
endclass
