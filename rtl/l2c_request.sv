module l2c_request
  import l2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  output logic        issue_cycle,

  // new read, from the AR register
  input  logic        ar_valid,
  input  logic        ar_supported,
  input  logic [26:0] ar_line,
  input  logic        ar_first_beat,
  input  logic        ar_two_beats,
  input  logic [2:0]  ar_entry,
  output logic        ar_allow,

  // replayed read
  input  logic        replay_valid,
  input  logic [2:0]  replay_entry,
  input  logic [26:0] replay_line,
  input  logic        replay_first_beat,
  input  logic        replay_two_beats,
  input  logic        read_hold,
  output logic        replay_take,

  // write at the head of the AW order
  input  logic        write_valid,
  input  logic [26:0] write_line,
  input  logic [1:0]  write_halves [2],

  // oldest stash
  input  logic        stash_valid,
  input  logic [2:0]  stash_buffer,
  input  logic [26:0] stash_line,
  input  logic        stash_lock,
  input  logic        stash_hold,

  // oldest unlock
  input  logic        unlock_valid,
  input  logic [26:0] unlock_line,

  // line buffers
  input  logic [7:0]  busy,
  input  logic [7:0]  wake,
  input  logic        array_write_valid,
  input  logic [1:0]  array_write_way,
  input  logic [7:0]  array_write_set,
  output logic        array_write_start,
  output logic        array_write_from_beat,
  output logic        array_write_enable,
  output logic [1:0]  array_write_halves,

  // decision
  input  logic        decision_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  decision_t   decision,
  /* verilator lint_on UNUSEDSIGNAL */

  // issue to the tag pipeline
  output logic        issue_valid,
  output lookup_t     issue,

  // data arrays
  output logic        data_read,
  output logic        data_write,
  output logic [1:0]  data_write_way,
  output logic [1:0]  data_write_halves,
  output logic [8:0]  data_address
);

  localparam int CLASSES = 5;
  localparam int CLASS_ARRAY = 0;
  localparam int CLASS_STASH = 1;
  localparam int CLASS_WRITE = 2;
  localparam int CLASS_UNLOCK = 3;
  localparam int CLASS_REPLAY = 4;

  logic                write_slot;
  logic                new_read;
  logic                last_slot_write;
  logic [7:0]          last_write_set;
  logic [CLASSES-1:0]  ready;
  logic [CLASSES-1:0]  grant;
  logic [2:0]          priority_start;
  logic [2:0]          granted_class;
  logic                others_ready;
  logic                grant_any;
  logic [CLASSES-1:0]  blocked;

  logic                write_in_flight;
  logic                write_waiting;
  logic [2:0]          write_wait_buffer;
  logic [7:0]          write_free_seen;
  logic                stash_in_flight;
  logic                stash_waiting;
  logic [2:0]          stash_wait_buffer;
  logic [7:0]          stash_free_seen;
  logic                unlock_in_flight;

  logic                lookup_second;
  logic [7:0]          lookup_set;
  logic                lookup_first_beat;
  logic                write_second;
  logic [7:0]          write_second_set;
  logic [1:0]          write_second_way;
  logic [1:0]          write_hit_halves [2];
  logic                fill_second;
  logic [7:0]          fill_second_set;
  logic [1:0]          fill_second_way;

  // slot phase
  // Slots are two cycles long; issue_cycle is high in the cycle before each slot's A edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_cycle <= 1'b0;
    end else begin
      issue_cycle <= ~issue_cycle;
    end
  end

  // slot owners
  // A write hit's data write takes the slot two after its lookup, and a new read takes the slot that ARREADY
  // promised it; the other work shares the remaining slots in turn.
  assign write_slot = issue_cycle & decision_valid & (decision.outcome == OUT_WRITE_HIT);
  assign new_read = issue_cycle & ar_valid & ar_supported;

  // A lookup in the slot after a write lookup must not read that write's set: the merged words reach the macros
  // only in the slot after.
  always_comb begin
    blocked = '0;
    if (last_slot_write) begin
      blocked[CLASS_STASH] = line_set(stash_line) == last_write_set;
      blocked[CLASS_UNLOCK] = line_set(unlock_line) == last_write_set;
      blocked[CLASS_REPLAY] = line_set(replay_line) == last_write_set;
    end
  end

  assign ready[CLASS_ARRAY] = array_write_valid;
  assign ready[CLASS_STASH] = stash_valid & ~stash_hold & ~stash_in_flight & ~stash_waiting & ~blocked[CLASS_STASH];
  assign ready[CLASS_WRITE] = write_valid & ~write_in_flight & ~write_waiting;
  assign ready[CLASS_UNLOCK] = unlock_valid & ~unlock_in_flight & ~blocked[CLASS_UNLOCK];
  assign ready[CLASS_REPLAY] = replay_valid & ~read_hold & ~blocked[CLASS_REPLAY];
  assign others_ready = |ready;

  // turns among the other work
  always_comb begin
    grant = '0;
    grant_any = 1'b0;
    granted_class = priority_start;
    for (int step = 0; step < CLASSES; step++) begin
      if (!grant_any && ready[(32'(priority_start) + step) % CLASSES]) begin
        grant_any = 1'b1;
        granted_class = 3'((32'(priority_start) + step) % CLASSES);
      end
    end
    if (grant_any && issue_cycle && core_ready && !write_slot && !new_read) begin
      grant[granted_class] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_start <= 3'd0;
    end else if (|grant) begin
      priority_start <= granted_class == 3'(CLASSES - 1) ? 3'd0 : granted_class + 3'd1;
    end
  end

  assign replay_take = grant[CLASS_REPLAY];
  assign array_write_start = grant[CLASS_ARRAY];

  // ARREADY for the next slot
  // The next slot is promised to a read only if no write lookup can claim it, by its data write or by the set rule,
  // and other work gets every second slot while it waits.
  assign ar_allow = issue_cycle & core_ready & ~read_hold & ~grant[CLASS_WRITE] & ~last_slot_write & ~(new_read & others_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_slot_write <= 1'b0;
      last_write_set  <= 8'd0;
    end else if (issue_cycle) begin
      last_slot_write <= grant[CLASS_WRITE];
      last_write_set  <= line_set(write_line);
    end
  end

  // lookup descriptor
  assign issue_valid = new_read | grant[CLASS_STASH] | grant[CLASS_WRITE] | grant[CLASS_UNLOCK] | grant[CLASS_REPLAY];

  always_comb begin
    issue.kind = KIND_READ;
    issue.line = replay_line;
    issue.first_beat = replay_first_beat;
    issue.two_beats = replay_two_beats;
    issue.entry = replay_entry;
    issue.lock = 1'b0;
    if (new_read) begin
      issue.line = ar_line;
      issue.first_beat = ar_first_beat;
      issue.two_beats = ar_two_beats;
      issue.entry = ar_entry;
    end else if (grant[CLASS_STASH]) begin
      issue.kind = KIND_STASH;
      issue.line = stash_line;
      issue.first_beat = 1'b0;
      issue.two_beats = 1'b1;
      issue.entry = stash_buffer;
      issue.lock = stash_lock;
    end else if (grant[CLASS_WRITE]) begin
      issue.kind = KIND_WRITE;
      issue.line = write_line;
      issue.first_beat = 1'b0;
      issue.two_beats = 1'b1;
      issue.entry = 3'd0;
    end else if (grant[CLASS_UNLOCK]) begin
      issue.kind = KIND_UNLOCK;
      issue.line = unlock_line;
      issue.first_beat = 1'b0;
      issue.two_beats = 1'b1;
      issue.entry = 3'd0;
    end
  end

  // work in flight and waits
  // A write or stash that must wait for a line buffer is retried once that buffer is free, held, or for a buffer
  // filled without a way, once its line has arrived. A buffer can be freed and taken again by younger work
  // between the request's issue and the edge at which its decision is registered; waiting then would wait on
  // the younger work, which waits in turn. So each class notes every buffer seen free since its issue, and a
  // decision to wait on such a buffer, or on one free or woken in the decision's own cycle, retries at once.
  // A write that takes a buffer for its own fill waits on that buffer, which nothing else can take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_in_flight   <= 1'b0;
      write_waiting     <= 1'b0;
      write_wait_buffer <= 3'd0;
      write_free_seen   <= 8'd0;
      stash_in_flight   <= 1'b0;
      stash_waiting     <= 1'b0;
      stash_wait_buffer <= 3'd0;
      stash_free_seen   <= 8'd0;
      unlock_in_flight  <= 1'b0;
    end else begin
      if (grant[CLASS_WRITE]) begin
        write_in_flight <= 1'b1;
        write_free_seen <= ~busy;
      end else if (decision_valid && decision.kind == KIND_WRITE) begin
        write_in_flight <= 1'b0;
      end else begin
        write_free_seen <= write_free_seen | ~busy;
      end
      if (decision_valid && decision.kind == KIND_WRITE && (decision.outcome == OUT_FILL || decision.outcome == OUT_FILL_NOALLOC)) begin
        write_waiting     <= 1'b1;
        write_wait_buffer <= decision.buffer;
      end else if (decision_valid && decision.kind == KIND_WRITE && decision.outcome == OUT_WAIT) begin
        write_waiting     <= !(write_free_seen[decision.buffer] || !busy[decision.buffer] || wake[decision.buffer]);
        write_wait_buffer <= decision.buffer;
      end else if (!busy[write_wait_buffer] || wake[write_wait_buffer]) begin
        write_waiting <= 1'b0;
      end

      if (grant[CLASS_STASH]) begin
        stash_in_flight <= 1'b1;
        stash_free_seen <= ~busy;
      end else if (decision_valid && decision.kind == KIND_STASH) begin
        stash_in_flight <= 1'b0;
      end else begin
        stash_free_seen <= stash_free_seen | ~busy;
      end
      if (decision_valid && decision.kind == KIND_STASH && decision.outcome == OUT_WAIT) begin
        stash_waiting     <= !(stash_free_seen[decision.buffer] || !busy[decision.buffer] || wake[decision.buffer]);
        stash_wait_buffer <= decision.buffer;
      end else if (!busy[stash_wait_buffer] || wake[stash_wait_buffer]) begin
        stash_waiting <= 1'b0;
      end

      if (grant[CLASS_UNLOCK]) begin
        unlock_in_flight <= 1'b1;
      end else if (decision_valid && decision.kind == KIND_UNLOCK) begin
        unlock_in_flight <= 1'b0;
      end
    end
  end

  // second cycle of each slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_second <= 1'b0;
      write_second  <= 1'b0;
      fill_second   <= 1'b0;
    end else begin
      lookup_second <= issue_valid;
      write_second  <= write_slot;
      fill_second   <= array_write_start;
    end
  end

  // The halves that a write stores are taken when its lookup issues; the write stays at the head of the AW order
  // until it is decided, so they hold until its data write.
  always_ff @(posedge clk) begin
    if (grant[CLASS_WRITE]) begin
      write_hit_halves <= write_halves;
    end
  end

  // second-cycle payload takes no reset; the flags above guard it
  always_ff @(posedge clk) begin
    lookup_set          <= line_set(issue.line);
    lookup_first_beat   <= issue.first_beat;
    write_second_set    <= line_set(decision.line);
    write_second_way    <= decision.way;
    fill_second_set     <= array_write_set;
    fill_second_way     <= array_write_way;
  end

  // data macro port
  // Beat 0 of a data write goes at the slot's A edge and beat 1 at its B edge; a lookup reads its first beat at the
  // A edge and the other at the B edge.
  always_comb begin
    data_read = 1'b0;
    data_write = 1'b0;
    data_write_way = 2'd0;
    data_write_halves = 2'b00;
    data_address = {line_set(issue.line), issue.first_beat};
    if (issue_cycle) begin
      if (write_slot) begin
        data_write = 1'b1;
        data_write_way = decision.way;
        data_write_halves = write_hit_halves[0];
        data_address = {line_set(decision.line), 1'b0};
      end else if (array_write_start) begin
        data_write = 1'b1;
        data_write_way = array_write_way;
        data_write_halves = 2'b11;
        data_address = {array_write_set, 1'b0};
      end else begin
        data_read = issue_valid;
      end
    end else begin
      if (write_second) begin
        data_write = 1'b1;
        data_write_way = write_second_way;
        data_write_halves = write_hit_halves[1];
        data_address = {write_second_set, 1'b1};
      end else if (fill_second) begin
        data_write = 1'b1;
        data_write_way = fill_second_way;
        data_write_halves = 2'b11;
        data_address = {fill_second_set, 1'b1};
      end else begin
        data_read = lookup_second;
        data_address = {lookup_set, ~lookup_first_beat};
      end
    end
  end

  // The beat register is the write source in both cycles of a write hit's slot; this select depends on no grant.
  assign array_write_from_beat = write_slot | write_second;
  assign array_write_enable = data_write;
  assign array_write_halves = data_write_halves;

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(ar_valid && !issue_cycle));
  assert property (@(posedge clk) disable iff (!rst_n) !(write_slot && new_read));
  assert property (@(posedge clk) disable iff (!rst_n) !((write_slot || new_read) && |grant));

endmodule
