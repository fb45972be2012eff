package stub_router_model;

  localparam int LINKS = 8;
  localparam int PORTS = 6;
  localparam int SECTORS = 3;
  localparam int BINS = 8;
  localparam int BIN_DEPTH = 16;
  localparam int FRAME_MASK = 4095;
  localparam int PHI_MASK = 16383;

  // control word types
  localparam int TYPE_MARKER = 1;
  localparam int TYPE_HEADER = 2;
  localparam int TYPE_CONTINUATION = 3;

  // transmit word types
  localparam int WORD_STUB = 0;
  localparam int WORD_TRAILER = 1;
  localparam int WORD_REPLY = 2;

  // opcodes
  localparam int OP_TABLE_WRITE = 1;
  localparam int OP_TABLE_READ = 2;
  localparam int OP_REGISTER_WRITE = 3;
  localparam int OP_REGISTER_READ = 4;

  // register addresses
  localparam int REG_ERROR = 'h00;
  localparam int REG_LINK_EN = 'h01;
  localparam int REG_TIMEOUT = 'h02;
  localparam int REG_WINDOW = 'h03;
  localparam int REG_LO0 = 'h04;
  localparam int REG_ACCEPTED = 'h10;
  localparam int REG_DROPPED = 'h18;
  localparam int REG_SUBSTITUTE = 'h20;
  localparam int REG_WRITTEN = 'h28;
  localparam int REG_FULL = 'h30;
  localparam int REG_NOSECTOR = 'h38;

  // error causes
  localparam int ERROR_TIMEOUT = 1;
  localparam int ERROR_PROTOCOL = 2;
  localparam int ERROR_CONFIGURATION = 4;
  localparam int ERROR_BOUNDARY = 8;

  // values after reset
  localparam int RESET_LINK_EN = 'hFF;
  localparam int RESET_TIMEOUT = 1024;

  typedef struct {
    int lo[SECTORS];
    int hi[SECTORS];
  } boundaries_t;

  typedef struct {
    int phi_offset;
    int radius;
    int z_offset;
    int phi_pitch;
    int z_pitch;
    int bend_gain;
  } entry_fields_t;

  function automatic boundaries_t reset_boundaries();
    boundaries_t b;
    b.lo[0] = 0;
    b.lo[1] = 5120;
    b.lo[2] = 10240;
    b.hi[0] = 6143;
    b.hi[1] = 11263;
    b.hi[2] = 16383;
    return b;
  endfunction

  // field helpers

  function automatic int sign_extend(int value, int width);
    int v;
    v = value & ((1 << width) - 1);
    if (v >= (1 << (width - 1))) v = v - (1 << width);
    return v;
  endfunction

  function automatic int frame_add(int frame, int delta);
    return (frame + delta) & FRAME_MASK;
  endfunction

  // signed 12-bit difference a - b
  function automatic int frame_diff(int a, int b);
    return sign_extend(a - b, 12);
  endfunction

  // receive words

  function automatic logic [31:0] local_stub(int module_id, int crossing, int strip, int column, int bend);
    logic [31:0] w;
    w[31:26] = 6'(module_id);
    w[25:20] = 6'(crossing);
    w[19:12] = 8'(strip);
    w[11:7] = 5'(column);
    w[6:0] = 7'(bend);
    return w;
  endfunction

  function automatic logic [31:0] marker_word(int frame);
    logic [31:0] w;
    w = '0;
    w[31:28] = 4'(TYPE_MARKER);
    w[11:0] = 12'(frame);
    return w;
  endfunction

  function automatic logic [31:0] header_word(int opcode, int address);
    logic [31:0] w;
    w = '0;
    w[31:28] = 4'(TYPE_HEADER);
    w[27:24] = 4'(opcode);
    w[8:0] = 9'(address);
    return w;
  endfunction

  function automatic logic [31:0] continuation_word(int index, int data);
    logic [31:0] w;
    w = '0;
    w[31:28] = 4'(TYPE_CONTINUATION);
    w[17:16] = 2'(index);
    w[15:0] = 16'(data);
    return w;
  endfunction

  function automatic int table_address(int link, int module_id);
    return ((link & 7) << 6) | (module_id & 63);
  endfunction

  // table entry

  function automatic logic [63:0] pack_entry(entry_fields_t f);
    logic [63:0] e;
    e[63:50] = 14'(f.phi_offset);
    e[49:38] = 12'(f.radius);
    e[37:25] = 13'(f.z_offset);
    e[24:15] = 10'(f.phi_pitch);
    e[14:7] = 8'(f.z_pitch);
    e[6:0] = 7'(f.bend_gain);
    return e;
  endfunction

  function automatic entry_fields_t unpack_entry(logic [63:0] e);
    entry_fields_t f;
    f.phi_offset = int'(e[63:50]);
    f.radius = int'(e[49:38]);
    f.z_offset = sign_extend(int'(e[37:25]), 13);
    f.phi_pitch = sign_extend(int'(e[24:15]), 10);
    f.z_pitch = sign_extend(int'(e[14:7]), 8);
    f.bend_gain = sign_extend(int'(e[6:0]), 7);
    return f;
  endfunction

  // transform, rounded half up by adding half a unit and shifting right arithmetically

  function automatic int global_phi(logic [63:0] entry, logic [31:0] stub);
    entry_fields_t f;
    int product;
    f = unpack_entry(entry);
    product = int'(stub[19:12]) * f.phi_pitch;
    return (f.phi_offset + ((product + 64) >>> 7)) & PHI_MASK;
  endfunction

  function automatic int global_z(logic [63:0] entry, logic [31:0] stub);
    entry_fields_t f;
    int product;
    f = unpack_entry(entry);
    product = int'(stub[11:7]) * f.z_pitch;
    return (f.z_offset + ((product + 4) >>> 3)) & 8191;
  endfunction

  function automatic int global_bend(logic [63:0] entry, logic [31:0] stub);
    entry_fields_t f;
    int product;
    int bend;
    f = unpack_entry(entry);
    product = sign_extend(int'(stub[6:0]), 7) * f.bend_gain;
    bend = (product + 8) >>> 4;
    if (bend > 127) bend = 127;
    if (bend < -128) bend = -128;
    return bend & 255;
  endfunction

  function automatic logic [63:0] global_stub(logic [63:0] entry, logic [31:0] stub, int link);
    logic [63:0] w;
    w[63:62] = 2'(WORD_STUB);
    w[61:56] = stub[25:20];
    w[55:42] = 14'(global_phi(entry, stub));
    w[41:30] = entry[49:38];
    w[29:17] = 13'(global_z(entry, stub));
    w[16:9] = 8'(global_bend(entry, stub));
    w[8:6] = 3'(link);
    w[5:0] = stub[31:26];
    return w;
  endfunction

  // sectors and ports

  function automatic int sector_mask(int phi, boundaries_t b);
    int mask;
    mask = 0;
    for (int s = 0; s < SECTORS; s++) begin
      if (b.lo[s] <= phi && phi <= b.hi[s]) mask |= 1 << s;
    end
    return mask;
  endfunction

  function automatic bit boundaries_refused(boundaries_t b);
    int max_lo;
    int min_hi;
    max_lo = b.lo[0];
    min_hi = b.hi[0];
    for (int s = 1; s < SECTORS; s++) begin
      if (b.lo[s] > max_lo) max_lo = b.lo[s];
      if (b.hi[s] < min_hi) min_hi = b.hi[s];
    end
    return max_lo <= min_hi;
  endfunction

  function automatic int port_of(int sector, int frame);
    return 2 * sector + (frame & 1);
  endfunction

  function automatic int port_mask(int sectors, int frame);
    int mask;
    mask = 0;
    for (int s = 0; s < SECTORS; s++) begin
      if (sectors[s]) mask |= 1 << port_of(s, frame);
    end
    return mask;
  endfunction

  function automatic int stub_bin(logic [31:0] stub);
    return int'(stub[22:20]);
  endfunction

  // transmit words

  function automatic logic [63:0] trailer_word(int frame, int written, int drops);
    logic [63:0] w;
    w = '0;
    w[63:62] = 2'(WORD_TRAILER);
    w[61:50] = 12'(frame);
    w[49:42] = 8'(written);
    w[41:34] = 8'((drops > 255) ? 255 : drops);
    return w;
  endfunction

  function automatic logic [63:0] reply_word(int opcode, int address, int index, logic [31:0] data);
    logic [63:0] w;
    w = '0;
    w[63:62] = 2'(WORD_REPLY);
    w[61:58] = 4'(opcode);
    w[57:48] = 10'(address);
    w[47:40] = 8'(index);
    w[31:0] = data;
    return w;
  endfunction

  // registers

  function automatic int register_width(int address);
    case (address)
      REG_ERROR: return 4;
      REG_LINK_EN: return 8;
      REG_TIMEOUT: return 16;
      REG_WINDOW: return 12;
      default: begin
        if (address >= 'h04 && address <= 'h09) return 14;
        if (address >= 'h10 && address <= 'h38) begin
          if (address >= 'h10 && address < 'h28) return 16;
          if (address >= 'h28 && address < 'h2E) return 16;
          if (address >= 'h30 && address < 'h36) return 16;
          if (address == 'h38) return 16;
        end
        return 0;
      end
    endcase
  endfunction

  function automatic bit register_exists(int address);
    return register_width(address) != 0;
  endfunction

  function automatic bit register_writable(int address);
    return address == REG_ERROR || address == REG_LINK_EN || address == REG_TIMEOUT
        || (address >= 'h04 && address <= 'h09);
  endfunction

  function automatic bit boundary_register(int address);
    return address >= 'h04 && address <= 'h09;
  endfunction

  // boundary register order is lo0, hi0, lo1, hi1, lo2, hi2
  function automatic boundaries_t with_boundary(boundaries_t b, int address, int value);
    boundaries_t n;
    int s;
    n = b;
    s = (address - 'h04) / 2;
    if ((address - 'h04) % 2 == 0) n.lo[s] = value & PHI_MASK;
    else n.hi[s] = value & PHI_MASK;
    return n;
  endfunction

  function automatic int boundary_value(boundaries_t b, int address);
    int s;
    s = (address - 'h04) / 2;
    return ((address - 'h04) % 2 == 0) ? b.lo[s] : b.hi[s];
  endfunction

endpackage
