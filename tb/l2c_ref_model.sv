`timescale 1ns/1ps

package l2c_ref_model_pkg;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int CANDIDATES = 8;
  localparam int RETIRED = 8;
  localparam int STASH_SETTLE_FILL = 240;
  localparam int STASH_SETTLE_WRITE = 40;
  localparam int STASH_SETTLE_BASE = 100;

  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  localparam bit [1:0] BURST_FIXED = 2'd0;
  localparam bit [1:0] BURST_INCR = 2'd1;
  localparam bit [1:0] BURST_WRAP = 2'd2;

  // ring status and register addresses
  localparam bit [1:0] STATUS_OK = 2'd0;
  localparam bit [1:0] STATUS_CORE_RESET = 2'd1;
  localparam bit [1:0] STATUS_NO_REGISTER = 2'd2;
  localparam bit [1:0] STATUS_BUSY = 2'd3;

  localparam bit [7:0] REG_INFO = 8'h00;
  localparam bit [7:0] REG_ECC_COUNT = 8'h01;
  localparam bit [7:0] REG_ECC_ADDRESS = 8'h02;
  localparam bit [7:0] REG_ECC_INJECT = 8'h03;
  localparam bit [7:0] REG_UNLOCK = 8'h04;
  localparam bit [7:0] REG_OVERFLOW = 8'h05;
  localparam bit [7:0] REG_MEM_ERROR = 8'h06;
  localparam bit [7:0] REG_OVERFLOW_LOG = 8'h10;
  localparam bit [7:0] REG_OVERFLOW_MAP = 8'h20;

  // sets of the design under test, from +sets=: 256 in the 32 KiB levels, 512 in the 64 KiB derivative
  int set_count = 256;
  int set_bits = 8;

  typedef enum int {OP_WRITE, OP_STASH} op_kind_t;

  // a failure ends the run at once, so the last line never reads as a pass
  function automatic void bench_fail(string reason);
    $display("BENCH FAIL at %0t: %s", $realtime, reason);
    $finish;
  endfunction

  function automatic bit [26:0] line_of(bit [31:0] address);
    return address[31:5];
  endfunction

  function automatic int set_of_line(bit [26:0] line);
    return int'(line[8:0]) % set_count;
  endfunction

  // at 512 sets the tag loses its top bit to the set index
  function automatic bit [26:0] make_line(bit [18:0] tag, int set);
    return (27'(tag) << set_bits) | 27'(set % set_count);
  endfunction

  // bursts the slave port serves; anything else gets SLVERR
  function automatic bit burst_supported(bit [31:0] address, bit [7:0] length, bit [2:0] size, bit [1:0] burst);
    if (burst != BURST_INCR && burst != BURST_WRAP)
      return 0;
    if (size > 3'd4 || length > 8'd1)
      return 0;
    if (length == 8'd0)
      return burst == BURST_INCR;
    if (size != 3'd4)
      return 0;
    if (burst == BURST_INCR)
      return address[4:0] == 5'd0;
    return address[3:0] == 4'd0;
  endfunction

  // address of beat index of a burst, as AXI4 gives it
  function automatic bit [31:0] beat_address(bit [31:0] address, bit [7:0] length, bit [2:0] size, bit [1:0] burst,
                                             int index);
    int unsigned bytes;
    int unsigned total;
    bit [31:0] aligned;
    bit [31:0] boundary;
    bytes = 1 << size;
    aligned = (address / bytes) * bytes;
    if (index == 0)
      return address;
    if (burst == BURST_WRAP) begin
      total = bytes * (int'(length) + 1);
      boundary = (address / total) * total;
      return boundary + ((aligned - boundary + index * bytes) % total);
    end
    if (burst == BURST_FIXED)
      return address;
    return aligned + index * bytes;
  endfunction

  // byte lanes of one beat on the 16-byte bus
  function automatic bit [15:0] beat_lanes(bit [31:0] address, bit [2:0] size);
    int unsigned bytes;
    int unsigned lower;
    int unsigned upper;
    bit [15:0] lanes;
    bytes = 1 << size;
    lower = address % 16;
    upper = ((address / bytes) * bytes) % 16 + bytes - 1;
    lanes = '0;
    for (int lane = 0; lane < 16; lane++)
      if (lane >= lower && lane <= upper)
        lanes[lane] = 1'b1;
    return lanes;
  endfunction

  class l2c_random;
    bit [63:0] state;

    function new(bit [63:0] seed = 1);
      set_seed(seed);
    endfunction

    function void set_seed(bit [63:0] seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h6a09_e667_f3bc_c909;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int count);
      bit [63:0] value;
      if (count <= 1)
        return 0;
      value = next();
      return int'(value[62:31] % count);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] beat();
      return {next(), next()};
    endfunction
  endclass

  // one memory-side write as seen on m_axi
  class l2c_memory_write;
    bit [3:0] id;
    bit [31:0] address;
    bit [127:0] data[2];
    longint cycle;
    longint due;
    bit error;
    int beats;
  endclass

  // what the memory controller holds, its settings and its log
  class l2c_memory_store;
    bit [127:0] beats[bit [27:0]];

    int read_latency_min = 4;
    int read_latency_max = 20;
    int write_latency_min = 4;
    int write_latency_max = 20;
    int ar_ready_percent = 100;
    int aw_ready_percent = 100;
    int w_ready_percent = 100;
    int line_buffers = 0;
    bit fail_next_fill = 0;
    bit fail_next_write = 0;
    bit hold_enable = 0;
    bit [26:0] hold_line = '0;
    bit held_lines[bit [26:0]];
    bit ready_after_valid = 0;

    int fills_total = 0;
    int writes_total = 0;
    int fills_outstanding = 0;
    int writes_outstanding = 0;
    int fills_outstanding_max = 0;
    int fills_of_line[bit [26:0]];
    int writes_of_line[bit [26:0]];
    bit [31:0] last_fill_address[bit [26:0]];

    function bit [7:0] initial_byte(bit [31:0] address);
      bit [31:0] mixed;
      mixed = address * 32'h9e37_79b1;
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'h85eb_ca6b;
      mixed = mixed ^ (mixed >> 13);
      return mixed[7:0];
    endfunction

    function bit [127:0] read_beat(bit [27:0] index);
      bit [127:0] data;
      if (beats.exists(index))
        return beats[index];
      for (int lane = 0; lane < 16; lane++)
        data[lane * 8 +: 8] = initial_byte({index, lane[3:0]});
      return data;
    endfunction

    function bit [7:0] read_byte(bit [31:0] address);
      bit [127:0] data;
      data = read_beat(address[31:4]);
      return data[address[3:0] * 8 +: 8];
    endfunction

    function void write_beat(bit [27:0] index, bit [127:0] data, bit [15:0] strobe);
      bit [127:0] merged;
      merged = read_beat(index);
      for (int lane = 0; lane < 16; lane++)
        if (strobe[lane])
          merged[lane * 8 +: 8] = data[lane * 8 +: 8];
      beats[index] = merged;
    endfunction

    // fills of a held line are not answered until the line is let go
    function bit holds(bit [26:0] line);
      return (hold_enable && line == hold_line) || held_lines.exists(line);
    endfunction

    function int fills(bit [26:0] line);
      return fills_of_line.exists(line) ? fills_of_line[line] : 0;
    endfunction

    function int writes(bit [26:0] line);
      return writes_of_line.exists(line) ? writes_of_line[line] : 0;
    endfunction

    // Cycles after a stash's last beat by which it is performed, from the longest fill and write response. A fill
    // is due the latency after its AR handshake, and its beats are taken in the two cycles after that, and a write
    // response is due the latency after the last W beat and taken in the cycle after.
    function int stash_settle_cycles();
      int fill;
      int write_response;
      int drain;
      fill = read_latency_max + 2;
      write_response = write_latency_max + 1;
      drain = fill + STASH_SETTLE_FILL > write_response + STASH_SETTLE_WRITE ? fill + STASH_SETTLE_FILL :
                                                                              write_response + STASH_SETTLE_WRITE;
      return 2 * drain + STASH_SETTLE_BASE;
    endfunction

    function void forget_settings();
      read_latency_min = 4;
      read_latency_max = 20;
      write_latency_min = 4;
      write_latency_max = 20;
      ar_ready_percent = 100;
      aw_ready_percent = 100;
      w_ready_percent = 100;
      fail_next_fill = 0;
      fail_next_write = 0;
      hold_enable = 0;
      held_lines.delete();
      ready_after_valid = 0;
    endfunction
  endclass

  // a core write or a stash, as it changes the line image
  class l2c_op;
    op_kind_t kind;
    bit [26:0] line;
    bit [31:0] mask;
    bit [7:0] data[32];
    longint accepted;
    longint completed = NEVER;

    function bit pending();
      return completed == NEVER;
    endfunction
  endclass

  // the bytes of one line as the block presents them: each byte holds the set of values that a read may return once
  // every write and stash to it has completed; more than one value remains where the order was free
  class l2c_line_image;
    bit [26:0] line;
    bit [7:0] candidate[32][CANDIDATES];
    int candidates[32];
    bit [7:0] retired[32][RETIRED];
    longint retired_at[32][RETIRED];
    int retired_next[32];
    l2c_op ops[$];

    function new(bit [26:0] line, l2c_memory_store memory);
      this.line = line;
      for (int offset = 0; offset < 32; offset++) begin
        candidate[offset][0] = memory.read_byte({line, offset[4:0]});
        candidates[offset] = 1;
        retired_next[offset] = 0;
        for (int slot = 0; slot < RETIRED; slot++) begin
          retired[offset][slot] = 8'h00;
          retired_at[offset][slot] = -1;
        end
      end
    endfunction

    function bit is_candidate(int offset, bit [7:0] value);
      for (int slot = 0; slot < candidates[offset]; slot++)
        if (candidate[offset][slot] == value)
          return 1;
      return 0;
    endfunction

    function void retire(int offset, longint now);
      for (int slot = 0; slot < candidates[offset]; slot++) begin
        retired[offset][retired_next[offset]] = candidate[offset][slot];
        retired_at[offset][retired_next[offset]] = now;
        retired_next[offset] = (retired_next[offset] + 1) % RETIRED;
      end
    endfunction

    function void set_candidates(int offset, bit [7:0] values[$], longint now);
      retire(offset, now);
      candidates[offset] = 0;
      foreach (values[index]) begin
        bit seen;
        seen = 0;
        for (int slot = 0; slot < candidates[offset]; slot++)
          if (candidate[offset][slot] == values[index])
            seen = 1;
        if (!seen && candidates[offset] < CANDIDATES) begin
          candidate[offset][candidates[offset]] = values[index];
          candidates[offset]++;
        end
      end
    endfunction

    function string describe(int offset);
      string text;
      text = "";
      for (int slot = 0; slot < candidates[offset]; slot++)
        text = {text, $sformatf(" %02h", candidate[offset][slot])};
      foreach (ops[index])
        if (ops[index].mask[offset])
          text = {text, $sformatf(" %s:%02h(%0d..%0d)", ops[index].kind == OP_WRITE ? "w" : "s",
                                  ops[index].data[offset],
                                  ops[index].accepted, ops[index].pending() ? -1 : ops[index].completed)};
      return text;
    endfunction
  endclass

  // a read command of the core-side master and what it saw
  class l2c_read;
    bit [3:0] id;
    bit [31:0] address;
    bit [7:0] length;
    bit [2:0] size = 3'd4;
    bit [1:0] burst = BURST_INCR;
    int delay = 0;
    bit check = 1;
    bit supported;

    longint accepted = -1;
    longint first_beat = -1;
    longint last_beat = -1;
    int beats_seen = 0;
    bit [127:0] data[$];
    bit [1:0] resp[$];
    bit done = 0;
    bit abandoned = 0;
    bit [7:0] snapshot[32][CANDIDATES];
    int snapshot_count[32];
  endclass

  class l2c_write;
    bit [3:0] id;
    bit [31:0] address;
    bit [7:0] length;
    bit [2:0] size = 3'd4;
    bit [1:0] burst = BURST_INCR;
    bit [127:0] data[$];
    bit [15:0] strobe[$];
    int aw_delay = 0;
    int w_delay[$];
    bit supported;

    longint aw_at = -1;
    longint last_w_at = -1;
    longint b_at = -1;
    int w_taken = 0;
    bit [1:0] resp;
    bit done = 0;
    bit abandoned = 0;
    l2c_op op;
  endclass

  class l2c_stash;
    bit [26:0] line;
    bit lock;
    bit [127:0] data[2];
    int delay = 0;
    int gap = 0;
    bit hold_second = 0;

    longint accepted = -1;
    longint last_beat = -1;
    bit write_through;
    bit write_through_seen = 0;
    bit done = 0;
    bit abandoned = 0;
    l2c_op op;
  endclass

  // an unlock from its UNLOCK write, and the stashes of its set whose outcome depends on whether they come first
  class l2c_unlock_order;
    bit [26:0] line;
    bit done = 0;
    l2c_stash stashes[$];
  endclass

  // one frame that the ring master puts on ring_in, and for a request to this block, its answer
  class l2c_ring_access;
    bit pass;
    bit [47:0] frame;
    longint sent = -1;
    real sent_time = 0.0;
    longint answered = -1;
    bit [1:0] status;
    bit [31:0] data;
    bit done = 0;
    bit dropped = 0;
  endclass

  function automatic bit [47:0] ring_frame(bit response, bit write, bit [1:0] status, bit [3:0] node,
                                           bit [7:0] register,
                                           bit [31:0] data);
    return {response, write, status, node, register, data};
  endfunction

  function automatic bit [31:0] inject_value(bit arm_data, bit arm_tag, int first, int second, bit both);
    return {15'd0, both, second[6:0], first[6:0], arm_tag, arm_data};
  endfunction

  // the (72,64) data code as the specification gives it: the 56 columns of weight 3 in increasing order, then the
  // eight rotations of 8'h1f
  function automatic bit [7:0] data_column(int index);
    int found;
    found = 0;
    if (index >= 56)
      return 8'((16'h001f << (index - 56)) | (16'h001f >> (8 - (index - 56))));
    for (int code = 0; code < 256; code++)
      if ($countones(code[7:0]) == 3) begin
        if (found == index)
          return 8'(code);
        found++;
      end
    return 8'd0;
  endfunction

  function automatic bit [7:0] data_check(bit [63:0] data);
    bit [7:0] check;
    check = '0;
    for (int index = 0; index < 64; index++)
      if (data[index])
        check ^= data_column(index);
    return check;
  endfunction

  // a stored 64-bit half as a read decodes it: the data bit whose column equals the syndrome is inverted, a syndrome
  // of weight one is a check-bit error, and any other nonzero syndrome is uncorrectable
  function automatic void data_decode(input bit [63:0] data, input bit [7:0] check, output bit [63:0] corrected,
                                      output bit single, output bit double);
    bit [7:0] syndrome;
    syndrome = data_check(data) ^ check;
    corrected = data;
    single = 0;
    for (int index = 0; index < 64; index++)
      if (syndrome == data_column(index)) begin
        corrected[index] = ~corrected[index];
        single = 1;
      end
    if ($countones(syndrome) == 1)
      single = 1;
    double = syndrome != 8'd0 && !single;
  endfunction

  // check bits that a partial write over an uncorrectable half inverts
  localparam bit [7:0] POISON_CHECK_BITS = 8'h03;

  // one 64-bit half of the data array as stored: data and check bits
  typedef struct packed {
    bit [63:0] data;
    bit [7:0] check;
  } l2c_stored_half;

  function automatic l2c_stored_half clean_half(bit [63:0] data);
    return '{data: data, check: data_check(data)};
  endfunction

  // expected contents of the block: line image, locks, lock-overflow register
  class l2c_ref_model;
    l2c_memory_store memory;
    l2c_line_image lines[bit [26:0]];

    // 0 for rev A, 1 for rev B, 2 for rev C, 3 for revision 3, as INFO reads: the lock limit follows it
    int revision;

    bit [26:0] locked_line[512][4];
    int locked_count[512];

    bit [26:0] overflow_log[8];
    int overflow_entries;
    bit overflow_overrun;
    bit [511:0] overflow_map;
    int lock_failures;
    l2c_stash failures[$];
    l2c_stash mapped[$];

    l2c_stash write_through_expected[$];
    int write_through_seen;

    l2c_unlock_order unlock_orders[$];
    l2c_stash unlock_passed[$];
    int unlock_orders_met;

    // rev B: failed locks accepted since the block was last idle, some of which may still wait in the block
    l2c_stash failed_since_idle[$];

    function new(l2c_memory_store memory);
      this.memory = memory;
      revision = 0;
      core_reset();
    endfunction

    // A write merges its bytes into a half as read. A write whose strobes leave a byte of a half with an
    // uncorrectable error uncovered stores the half with the poison bits inverted, so that it stays uncorrectable.
    // An armed injection is applied on top, so the stored check bits are the poison and the injected mask combined,
    // and an injection of both poison bits cancels the poison. Returns 1 when the half is poisoned, which the write
    // counts either way.
    function bit merge_half(inout l2c_stored_half half, input bit [63:0] data, input bit [7:0] strobe,
                            input bit [71:0] inject);
      bit [63:0] read_data;
      bit single;
      bit double;
      bit poisoned;
      data_decode(half.data, half.check, read_data, single, double);
      for (int lane = 0; lane < 8; lane++)
        if (strobe[lane])
          read_data[lane * 8 +: 8] = data[lane * 8 +: 8];
      half = clean_half(read_data);
      poisoned = double && strobe != 8'hff;
      if (poisoned)
        half.check ^= POISON_CHECK_BITS;
      half.data ^= inject[63:0];
      half.check ^= inject[71:64];
      return poisoned;
    endfunction

    // a byte of a line that a read or an eviction may also return, such as a bit inverted by an uncorrectable error
    function void allow_byte(bit [26:0] line, int offset, bit [7:0] value, longint now);
      l2c_line_image line_image;
      bit [7:0] values[$];
      line_image = image(line);
      for (int slot = 0; slot < line_image.candidates[offset]; slot++)
        values.push_back(line_image.candidate[offset][slot]);
      values.push_back(value);
      line_image.set_candidates(offset, values, now);
    endfunction

    // locks that one set can hold: all four ways in rev A, three in rev B and rev C
    function int lock_capacity();
      return revision == 0 ? 4 : 3;
    endfunction

    // a core reset discards every line, lock and logged failure; reads then return what memory holds
    function void core_reset();
      lines.delete();
      for (int set = 0; set < 512; set++)
        locked_count[set] = 0;
      failures.delete();
      mapped.delete();
      refresh_overflow();
      write_through_expected.delete();
      unlock_orders.delete();
      unlock_passed.delete();
      failed_since_idle.delete();
    endfunction

    function l2c_line_image image(bit [26:0] line);
      if (!lines.exists(line))
        lines[line] = new(line, memory);
      return lines[line];
    endfunction

    // the block lost this line (an uncorrectable tag), so reads return what memory holds
    function void forget_line(bit [26:0] line);
      lines.delete(line);
    endfunction

    // image

    function l2c_op write_op(l2c_write command, longint now);
      l2c_op op;
      op = new;
      op.kind = OP_WRITE;
      op.line = line_of(command.address);
      op.mask = '0;
      op.accepted = now;
      for (int beat = 0; beat <= int'(command.length); beat++) begin
        bit [31:0] address;
        bit [15:0] lanes;
        address = beat_address(command.address, command.length, command.size, command.burst, beat);
        lanes = beat_lanes(address, command.size) & command.strobe[beat];
        for (int lane = 0; lane < 16; lane++)
          if (lanes[lane]) begin
            int offset;
            offset = {address[4], lane[3:0]};
            op.mask[offset] = 1'b1;
            op.data[offset] = command.data[beat][lane * 8 +: 8];
          end
      end
      void'(image(op.line));
      lines[op.line].ops.push_back(op);
      return op;
    endfunction

    function l2c_op stash_op(l2c_stash command, longint now);
      l2c_op op;
      op = new;
      op.kind = OP_STASH;
      op.line = command.line;
      op.mask = '1;
      op.accepted = now;
      for (int offset = 0; offset < 32; offset++)
        op.data[offset] = command.data[offset / 16][(offset % 16) * 8 +: 8];
      void'(image(op.line));
      lines[op.line].ops.push_back(op);
      return op;
    endfunction

    // a write is done at its B handshake and a stash once it has settled; a write and a stash that were in flight
    // together may have been performed in either order, so both results stay allowed
    function void complete(l2c_op op, longint now);
      l2c_line_image line;
      line = image(op.line);
      op.completed = now;
      for (int offset = 0; offset < 32; offset++)
        if (op.mask[offset]) begin
          bit [7:0] values[$];
          values.push_back(op.data[offset]);
          foreach (line.ops[index]) begin
            l2c_op other;
            other = line.ops[index];
            if (other != op && !other.pending() && other.kind != op.kind && other.mask[offset] &&
                other.completed >= op.accepted)
              values.push_back(other.data[offset]);
          end
          line.set_candidates(offset, values, now);
        end
    endfunction

    function void snapshot(l2c_read read);
      l2c_line_image line;
      line = image(line_of(read.address));
      for (int offset = 0; offset < 32; offset++) begin
        read.snapshot_count[offset] = line.candidates[offset];
        for (int slot = 0; slot < CANDIDATES; slot++)
          read.snapshot[offset][slot] = line.candidate[offset][slot];
      end
    endfunction

    // a read may return a value allowed when it was accepted, or that of any write or stash in flight meanwhile
    function bit read_allows(l2c_read read, int offset, bit [7:0] value, longint now);
      l2c_line_image line;
      line = image(line_of(read.address));
      for (int slot = 0; slot < read.snapshot_count[offset]; slot++)
        if (read.snapshot[offset][slot] == value)
          return 1;
      foreach (line.ops[index]) begin
        l2c_op op;
        op = line.ops[index];
        if (op.mask[offset] && op.accepted <= now && (op.pending() || op.completed >= read.accepted) &&
            op.data[offset] == value)
          return 1;
      end
      return 0;
    endfunction

    // with nothing in flight, a returned value settles which order the block took
    function void learn(l2c_read read, int offset, bit [7:0] value, longint now);
      l2c_line_image line;
      bit [7:0] values[$];
      line = image(line_of(read.address));
      if (line.candidates[offset] < 2 || !line.is_candidate(offset, value))
        return;
      foreach (line.ops[index])
        if (line.ops[index].mask[offset] && (line.ops[index].pending() || line.ops[index].completed >= read.accepted))
          return;
      values.push_back(value);
      line.set_candidates(offset, values, now);
    endfunction

    // a memory write of a line (eviction or write-through) carries bytes that the line held recently or that a
    // write or stash in flight gives it
    function bit memory_write_allows(bit [26:0] line_address, int offset, bit [7:0] value, longint now,
                                     longint horizon);
      l2c_line_image line;
      if (!lines.exists(line_address))
        return memory.read_byte({line_address, offset[4:0]}) == value;
      line = lines[line_address];
      if (line.is_candidate(offset, value))
        return 1;
      for (int slot = 0; slot < RETIRED; slot++)
        if (line.retired_at[offset][slot] >= 0 && line.retired_at[offset][slot] >= now - horizon &&
            line.retired[offset][slot] == value)
          return 1;
      foreach (line.ops[index])
        if (line.ops[index].mask[offset] && line.ops[index].data[offset] == value)
          return 1;
      return 0;
    endfunction

    function string describe(bit [26:0] line, int offset);
      if (!lines.exists(line))
        return $sformatf(" %02h (memory)", memory.read_byte({line, offset[4:0]}));
      return lines[line].describe(offset);
    endfunction

    // drop completed operations that no read in flight can still see
    function void prune(longint oldest_read);
      foreach (lines[key]) begin
        l2c_line_image line;
        longint oldest_pending;
        line = lines[key];
        oldest_pending = NEVER;
        foreach (line.ops[index])
          if (line.ops[index].pending() && line.ops[index].accepted < oldest_pending)
            oldest_pending = line.ops[index].accepted;
        for (int index = line.ops.size() - 1; index >= 0; index--)
          if (!line.ops[index].pending() && line.ops[index].completed < oldest_read &&
              line.ops[index].completed < oldest_pending)
            line.ops.delete(index);
      end
    endfunction

    // locks

    function bit is_locked(bit [26:0] line);
      int set;
      set = set_of_line(line);
      for (int slot = 0; slot < locked_count[set]; slot++)
        if (locked_line[set][slot] == line)
          return 1;
      return 0;
    endfunction

    // the log holds the first eight failures since it was cleared, and the bitmap every set with a failure since
    // it was cleared
    function void refresh_overflow();
      overflow_entries = failures.size() < 8 ? failures.size() : 8;
      overflow_overrun = failures.size() > 8;
      for (int entry = 0; entry < 8; entry++)
        overflow_log[entry] = entry < failures.size() ? failures[entry].line : '0;
      overflow_map = '0;
      foreach (mapped[index])
        overflow_map[set_of_line(mapped[index].line)] = 1'b1;
    endfunction

    function void log_failure(l2c_stash command);
      lock_failures++;
      failures.push_back(command);
      mapped.push_back(command);
      refresh_overflow();
    endfunction

    // the outcome of a stash in acceptance order: 1 when it is written through
    function bit stash_accepted(l2c_stash command);
      int set;
      set = set_of_line(command.line);
      foreach (unlock_orders[index])
        if (unlock_orders[index].done && set_of_line(unlock_orders[index].line) == set)
          bench_fail($sformatf("stash of line %h accepted before the order of the unlock of %h in its set is known",
                               command.line, unlock_orders[index].line));
      if (is_locked(command.line))
        return 0;

      // rev B: a locking stash fails once three ways other than its target are locked, and its line still goes to
      // the target way, unlocked; a set always keeps an unlocked way, so no stash is written through
      if (revision != 0) begin
        if (locked_count[set] > 3)
          bench_fail($sformatf("set %0d holds %0d locks under the lock limit", set, locked_count[set]));
        if (command.lock && locked_count[set] == 3) begin
          log_failure(command);
          failed_since_idle.push_back(command);
          foreach (unlock_orders[index])
            join_unlock_order(unlock_orders[index], command);
        end
        else if (command.lock) begin
          locked_line[set][locked_count[set]] = command.line;
          locked_count[set]++;
        end
        return 0;
      end

      if (locked_count[set] == 4) begin
        if (command.lock)
          log_failure(command);
        write_through_expected.push_back(command);
        foreach (unlock_orders[index])
          join_unlock_order(unlock_orders[index], command);
        return 1;
      end
      if (command.lock) begin
        locked_line[set][locked_count[set]] = command.line;
        locked_count[set]++;
      end
      return 0;
    endfunction

    // unlocks

    function void join_unlock_order(l2c_unlock_order order, l2c_stash command);
      if (order.done || set_of_line(order.line) != set_of_line(command.line) || order.line == command.line ||
          !is_locked(order.line))
        return;
      foreach (unlock_orders[index])
        foreach (unlock_orders[index].stashes[member])
          if (unlock_orders[index].stashes[member] == command)
            bench_fail($sformatf("stash of line %h may meet two unlocks of its set", command.line));
      order.stashes.push_back(command);
    endfunction

    // An unlock of another line of the set can be performed before a stash that was accepted earlier but still waits
    // in the block. Every stash still expected to write through in that set is then ordered only when it is settled.
    // In rev B only a failed lock depends on that order, and nothing at the ports shows when it was decided, so every
    // failed lock since the block was last idle is ordered once the block is idle again.
    function void unlock_written(bit [26:0] line);
      l2c_unlock_order order;
      order = new;
      order.line = line;
      if (revision == 0)
        foreach (write_through_expected[index])
          join_unlock_order(order, write_through_expected[index]);
      else
        foreach (failed_since_idle[index])
          join_unlock_order(order, failed_since_idle[index]);
      unlock_orders.push_back(order);
    endfunction

    // every stash accepted so far has been decided
    function void block_idle();
      failed_since_idle.delete();
    endfunction

    function void unlock(bit [26:0] line);
      int set;
      set = set_of_line(line);
      for (int slot = 0; slot < locked_count[set]; slot++)
        if (locked_line[set][slot] == line) begin
          for (int next = slot; next < locked_count[set] - 1; next++)
            locked_line[set][next] = locked_line[set][next + 1];
          locked_count[set]--;
          break;
        end
      foreach (unlock_orders[index])
        if (unlock_orders[index].line == line && !unlock_orders[index].done) begin
          unlock_orders[index].done = 1;
          break;
        end
      for (int index = unlock_orders.size() - 1; index >= 0; index--)
        if (unlock_orders[index].done && order_settled(unlock_orders[index])) begin
          if (unlock_orders[index].stashes.size() > 0)
            unlock_orders_met++;
          unlock_orders.delete(index);
        end
    endfunction

    // rev A learns the order from the write-throughs; rev B only from the log, once the block is idle
    function bit order_settled(l2c_unlock_order order);
      if (revision != 0)
        return order.stashes.size() == 0;
      foreach (order.stashes[index])
        if (!order.stashes[index].write_through_seen)
          return 0;
      return 1;
    endfunction

    function bit unlock_order_open();
      foreach (unlock_orders[index])
        if (unlock_orders[index].stashes.size() > 0)
          return 1;
      return 0;
    endfunction

    // Called with the block idle, when every stash has been decided and every write-through has been seen. The
    // stashes that the unlock passed were not written through. The unlock frees one way, so at most one locking
    // stash can have passed it and kept its lock. Every locking stash decided before the unlock, or after that one,
    // finds the set full and fails. A plain stash that passed the unlock came after every locking stash decided
    // before the unlock and before the one that kept its lock.
    function void settle_unlock_orders();
      if (revision != 0)
        return;
      for (int index = unlock_orders.size() - 1; index >= 0; index--) begin
        l2c_unlock_order order;
        int kept;
        int last_failed;
        order = unlock_orders[index];
        if (!order.done)
          continue;
        kept = -1;
        foreach (order.stashes[member])
          if (order.stashes[member].lock && !order.stashes[member].write_through_seen) begin
            if (kept >= 0)
              bench_fail($sformatf("locking stashes of lines %h and %h both kept their locks after the unlock of %h",
                                   order.stashes[kept].line, order.stashes[member].line, order.line));
            kept = member;
          end
        last_failed = -1;
        foreach (order.stashes[member])
          if (order.stashes[member].lock && (kept < 0 || member < kept))
            last_failed = member;
        foreach (order.stashes[member]) begin
          l2c_stash stash;
          stash = order.stashes[member];
          if (stash.write_through_seen)
            continue;
          if (!stash.lock && (member < last_failed || (kept >= 0 && member > kept)))
            bench_fail($sformatf("plain stash of line %h not written through, though the unlock of %h left it no way",
                                 stash.line, order.line));
          pass_unlock(stash);
        end
        unlock_orders_met++;
        unlock_orders.delete(index);
      end
    endfunction

    // a stash ordered after the unlock took the freed way, so it is not written through, and a locking one keeps its
    // lock; in rev B a locking stash of a line that an earlier one of the same order locked hits that locked way
    function void pass_unlock(l2c_stash stash);
      int set;
      set = set_of_line(stash.line);
      stash.write_through = 0;
      foreach (write_through_expected[index])
        if (write_through_expected[index] == stash) begin
          write_through_expected.delete(index);
          break;
        end
      if (stash.lock) begin
        if (!is_locked(stash.line)) begin
          if (locked_count[set] >= lock_capacity())
            bench_fail($sformatf("locking stash of line %h kept its lock in a set whose %0d locks stayed", stash.line,
                                 locked_count[set]));
          locked_line[set][locked_count[set]] = stash.line;
          locked_count[set]++;
        end
        lock_failures--;
        foreach (failures[index])
          if (failures[index] == stash) begin
            failures.delete(index);
            break;
          end
        foreach (mapped[index])
          if (mapped[index] == stash) begin
            mapped.delete(index);
            break;
          end
        refresh_overflow();
      end
      unlock_passed.push_back(stash);
    endfunction

    function void clear_log();
      failures.delete();
      refresh_overflow();
    endfunction

    function int failure_index(l2c_stash stash);
      foreach (failures[index])
        if (failures[index] == stash)
          return index;
      return -1;
    endfunction

    // rev B: the order of an unlock whose stashes have been learnt from the log
    function void close_unlock_order(l2c_unlock_order order);
      foreach (unlock_orders[index])
        if (unlock_orders[index] == order) begin
          unlock_orders_met++;
          unlock_orders.delete(index);
          return;
        end
    endfunction

    function void clear_map();
      mapped.delete();
      refresh_overflow();
    endfunction

    // bit 8, stash fell back, reads 0 in rev A and is set only by a write-through stash in rev B, which a set that
    // always keeps an unlocked way never makes
    function bit [31:0] overflow_register();
      return {27'd0, overflow_overrun, overflow_entries[3:0]};
    endfunction

    // a memory write of the line with exactly a write-through's data satisfies that write-through
    function void memory_write_seen(l2c_memory_write write);
      foreach (write_through_expected[index]) begin
        l2c_stash stash;
        stash = write_through_expected[index];
        if (stash.line == line_of(write.address) && stash.data[0] == write.data[0] &&
            stash.data[1] == write.data[1]) begin
          stash.write_through_seen = 1;
          write_through_expected.delete(index);
          write_through_seen++;
          return;
        end
      end
    endfunction
  endclass

endpackage
