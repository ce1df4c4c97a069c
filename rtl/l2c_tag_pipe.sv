module l2c_tag_pipe
  import l2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_cycle,
  output logic        core_ready,

  // issue
  input  logic        issue_valid,
  input  lookup_t     issue,

  // transport-stage compare against the line buffers
  output logic        transport_valid,
  output lookup_t     transport,
  input  logic        hazard,
  input  logic        hazard_serve,
  input  logic [2:0]  hazard_buffer,
  input  logic [3:0]  pending_ways,

  // select-stage inputs
  input  logic        free_two,
  input  logic        stash_starved,
  input  logic        free_one,
  input  logic [2:0]  free_first,
  input  logic [2:0]  free_second,
  input  logic [7:0]  read_blocked,
  input  logic        read_room,

  // select controls, one beat a cycle
  output logic [1:0]  read_way,
  output logic [1:0]  select_way,
  output logic        select_from_buffer,
  output logic [2:0]  select_buffer,
  output logic        select_merge,
  output logic        select_line_beat,
  output logic        read_push,
  output logic        read_last,
  output logic [2:0]  read_entry,
  input  logic        beat_corrected,
  input  logic        beat_uncorrectable,
  output logic        write_slot,
  input  logic        poison_counted,

  // decision
  output logic        decision_valid,
  output decision_t   decision,
  output logic        read_in_flight,

  // ecc
  output logic        ecc_data_corrected,
  output logic        ecc_data_uncorrectable,
  output logic        ecc_tag_corrected_late,
  output logic        ecc_tag_uncorrectable_late,
  output logic [26:0] ecc_line_address,
  input  logic        inject_tag_arm,
  input  logic [6:0]  inject_first,
  input  logic [6:0]  inject_second,
  input  logic        inject_both,
  output logic        inject_tag_done
);

  logic [7:0]        sweep_set;

  logic [1:0]        queue_valid;
  tag_update_t       queue_entry [2];
  logic              queue_push;
  logic              queue_pop;
  tag_update_t       queue_new;

  logic              tag_write_now;
  logic [7:0]        tag_address;
  logic [3:0]        tag_enable;
  logic [3:0]        tag_write;
  tag_word_t         tag_write_word;
  logic [5:0]        tag_write_check;
  logic [27:0]       tag_inject_mask;
  logic [31:0]       tag_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       tag_read_data [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0]       tag_array_q [4];

  logic              look_a_valid;
  logic              look_s_valid;
  lookup_t           look_a;
  lookup_t           look_s;

  logic [3:0]        override_match;
  tag_word_t         override_word_next [4];
  logic [3:0]        override_valid;
  tag_word_t         override_word [4];

  logic [5:0]        transport_check [4];
  logic [5:0]        transport_syndrome [4];
  logic [21:0]       transport_corrected [4];
  logic [3:0]        transport_single;
  logic [3:0]        transport_double;
  tag_word_t         transport_decoded [4];
  tag_word_t         transport_word [4];
  logic [3:0]        transport_hit;
  logic [3:0]        decision_match;
  logic [3:0]        tag_error_single;
  logic [3:0]        tag_error_double;

  tag_word_t         word [4];
  logic [3:0]        hit;
  logic              select_hazard;
  logic              select_serve;
  logic [2:0]        select_hazard_buffer;
  logic [3:0]        pending;

  logic [1:0]        round_robin;
  logic              hit_any;
  logic [1:0]        hit_way;
  logic [3:0]        locked;
  logic [3:0]        available;
  logic [3:0]        empty;
  logic              all_locked;
  logic              victim_found;
  logic              use_round_robin;
  logic [1:0]        empty_way;
  logic [1:0]        round_robin_way;
  logic              round_robin_found;
  logic [1:0]        victim;
  logic              victim_dirty;
  logic [1:0]        target;
  logic              no_unlocked_way;
  logic              lock_failed;
  logic              new_lock;
  tag_word_t         allocated_word;
  logic              allocates;
  decision_t         next_decision;

  logic              read_served;
  logic              from_buffer;
  logic              merges;
  logic              first_cycle_count;
  logic              second_cycle_count;
  logic              count_beat;
  logic              count_line;
  logic              data_uncorrectable_beat;
  logic              ecc_tag_corrected;
  logic              ecc_tag_uncorrectable;

  // reset sweep
  // After reset every set is written invalid and unlocked, one set a cycle; core_ready rises when the last is done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_set  <= 8'd0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'hff) begin
        core_ready <= 1'b1;
      end
    end
  end

  // tag write queue
  // Decided updates wait here for a cycle in which the tag macros are not read. Entry 1 is the newer one.
  assign queue_push = decision_valid & decision.tag_write;
  assign queue_new.set = line_set(decision.line);
  assign queue_new.way = decision.way;
  assign queue_new.word = decision.word;
  assign tag_write_now = core_ready & ~issue_valid & queue_valid[0];
  assign queue_pop = tag_write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else begin
      case ({queue_push, queue_pop})
        2'b10: queue_valid <= {queue_valid[0], 1'b1};
        2'b01: queue_valid <= {1'b0, queue_valid[1]};
        default: queue_valid <= queue_valid;
      endcase
    end
  end

  // queue payload takes no reset; queue_valid guards it
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_entry[0] <= queue_valid[1] ? queue_entry[1] : queue_new;
      queue_entry[1] <= queue_new;
    end else if (queue_push) begin
      if (queue_valid[0]) begin
        queue_entry[1] <= queue_new;
      end else begin
        queue_entry[0] <= queue_new;
      end
    end
  end

  // tag port
  // A lookup reads all four ways; otherwise the queue head writes its way, or the sweep writes every way.
  assign tag_inject_mask = (28'd1 << inject_first) | ({28{inject_both}} & (28'd1 << inject_second));
  assign inject_tag_done = inject_tag_arm & tag_write_now;
  assign tag_write_word = core_ready ? queue_entry[0].word : '0;
  assign tag_address = !core_ready ? sweep_set : (issue_valid ? line_set(issue.line) : queue_entry[0].set);

  l2c_ecc_tag_enc u_tag_write_enc (
    .data  (tag_write_word),
    .check (tag_write_check)
  );

  always_comb begin
    tag_write_data = {4'd0, tag_write_check, tag_write_word};
    if (inject_tag_done) begin
      tag_write_data[27:0] = tag_write_data[27:0] ^ tag_inject_mask;
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_tag_way
    assign tag_write[way] = !core_ready || (tag_write_now && queue_entry[0].way == 2'(way));
    assign tag_enable[way] = issue_valid || tag_write[way];
  end

  l2c_sram_tag u_tag_way0 (
    .clk        (clk),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data[0])
  );

  l2c_sram_tag u_tag_way1 (
    .clk        (clk),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data[1])
  );

  l2c_sram_tag u_tag_way2 (
    .clk        (clk),
    .enable     (tag_enable[2]),
    .write      (tag_write[2]),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data[2])
  );

  l2c_sram_tag u_tag_way3 (
    .clk        (clk),
    .enable     (tag_enable[3]),
    .write      (tag_write[3]),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data[3])
  );

  // tag array-output registers, at the macro pins; no reset, read only when a lookup is in transport
  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      tag_array_q[way] <= tag_read_data[way][27:0];
    end
  end

  // pipeline stages
  // A lookup is issued at an A edge and each stage holds it for two cycles: array from the issue edge, transport
  // from the next B edge, select from the next A edge, and the decision is registered at the B edge after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_a_valid    <= 1'b0;
      transport_valid <= 1'b0;
      look_s_valid    <= 1'b0;
      decision_valid  <= 1'b0;
    end else if (issue_cycle) begin
      look_a_valid   <= issue_valid;
      look_s_valid   <= transport_valid;
      decision_valid <= 1'b0;
    end else begin
      transport_valid <= look_a_valid;
      decision_valid  <= look_s_valid;
    end
  end

  // stage payloads take no reset; the valid bits guard them
  always_ff @(posedge clk) begin
    if (issue_cycle) begin
      look_a <= issue;
      look_s <= transport;
    end else begin
      transport <= look_a;
    end
  end

  // bypass, part one
  // In the array cycle the lookup copies every queued update to its set: these were decided before its tag read
  // but are written after it.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      override_match[way] = 1'b0;
      override_word_next[way] = queue_entry[0].word;
      for (int entry = 0; entry < 2; entry++) begin
        if (queue_valid[entry] && queue_entry[entry].set == line_set(look_a.line) && queue_entry[entry].way == 2'(way)) begin
          override_match[way] = 1'b1;
          override_word_next[way] = queue_entry[entry].word;
        end
      end
    end
  end

  // override registers take no reset; they are read only with transport_valid
  always_ff @(posedge clk) begin
    if (!issue_cycle) begin
      override_valid <= override_match;
      override_word  <= override_word_next;
    end
  end

  // transport: tag sec-ded
  for (genvar way = 0; way < 4; way++) begin : g_tag_check
    l2c_ecc_tag_enc u_tag_enc (
      .data  (tag_array_q[way][21:0]),
      .check (transport_check[way])
    );

    assign transport_syndrome[way] = transport_check[way] ^ tag_array_q[way][27:22];

    l2c_ecc_tag_dec u_tag_dec (
      .data         (tag_array_q[way][21:0]),
      .syndrome     (transport_syndrome[way]),
      .corrected    (transport_corrected[way]),
      .single_error (transport_single[way]),
      .double_error (transport_double[way])
    );
  end

  // transport: bypass, part two, and compare
  // The decision registered at the B edge that opens transport is the last update this lookup can miss; it is
  // applied here, over the copied updates, which are applied over the macro's word.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      transport_decoded[way] = tag_word_t'(transport_corrected[way]);
      if (transport_double[way]) begin
        transport_decoded[way].valid = 1'b0;
        transport_decoded[way].dirty = 1'b0;
        transport_decoded[way].lock = 1'b0;
      end
      decision_match[way] = decision_valid && decision.tag_write && line_set(decision.line) == line_set(transport.line) && decision.way == 2'(way);
      if (decision_match[way]) begin
        transport_word[way] = decision.word;
      end else if (override_valid[way]) begin
        transport_word[way] = override_word[way];
      end else begin
        transport_word[way] = transport_decoded[way];
      end
      transport_hit[way] = transport_word[way].valid && transport_word[way].tag == line_tag(transport.line);
      tag_error_single[way] = transport_single[way] & ~decision_match[way] & ~override_valid[way];
      tag_error_double[way] = transport_double[way] & ~decision_match[way] & ~override_valid[way];
    end
  end

  // select-stage registers; no reset, read only with look_s_valid
  always_ff @(posedge clk) begin
    if (issue_cycle) begin
      word                 <= transport_word;
      hit                  <= transport_hit;
      select_hazard        <= hazard;
      select_serve         <= hazard_serve;
      select_hazard_buffer <= hazard_buffer;
      pending              <= pending_ways;
    end
  end

  // select: way choice
  assign hit_any = |hit;

  always_comb begin
    hit_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (hit[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      locked[way] = word[way].valid & word[way].lock;
      available[way] = ~pending[way] & ~locked[way];
      empty[way] = available[way] & ~word[way].valid;
    end
  end

  assign all_locked = &locked;
  assign victim_found = |available;
  assign use_round_robin = ~|empty;

  always_comb begin
    empty_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (empty[way]) begin
        empty_way = 2'(way);
      end
    end
  end

  // the first available way after the pointer, which names the way last taken by round robin
  always_comb begin
    round_robin_way = round_robin;
    round_robin_found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!round_robin_found && available[2'(round_robin + 2'(step))]) begin
        round_robin_way = 2'(round_robin + 2'(step));
        round_robin_found = 1'b1;
      end
    end
  end

  assign victim = use_round_robin ? round_robin_way : empty_way;
  assign victim_dirty = word[victim].valid & word[victim].dirty;
  assign target = hit_any ? hit_way : victim;

  // lock check
  // A locking stash that hits never fails. One that misses a set with no unlocked way fails and writes through.
  // lock_failed and no_unlocked_way stay separate: a lock limit changes only lock_failed, whose failing stash still
  // goes to its target way with the lock clear.
  assign no_unlocked_way = ~hit_any & all_locked;
  assign lock_failed = look_s.lock & no_unlocked_way;
  assign new_lock = look_s.lock & ~lock_failed;

  assign allocated_word.tag = line_tag(look_s.line);
  assign allocated_word.valid = 1'b1;
  assign allocated_word.dirty = look_s.kind == KIND_STASH;
  assign allocated_word.lock = new_lock;

  // select: outcome
  always_comb begin
    next_decision.kind = look_s.kind;
    next_decision.outcome = OUT_RETRY;
    next_decision.line = look_s.line;
    next_decision.entry = look_s.entry;
    next_decision.first_beat = look_s.first_beat;
    next_decision.two_beats = look_s.two_beats;
    next_decision.way = target;
    next_decision.buffer = free_first;
    next_decision.evict = 1'b0;
    next_decision.evict_buffer = free_second;
    next_decision.evict_tag = word[victim].tag;
    next_decision.tag_write = 1'b0;
    next_decision.word = allocated_word;
    next_decision.lock_failed = 1'b0;
    allocates = 1'b0;

    case (look_s.kind)
      KIND_READ, KIND_WRITE: begin
        if (look_s.kind == KIND_READ && (read_blocked[look_s.entry] || !read_room)) begin
          next_decision.outcome = OUT_RETRY;
        end else if (select_hazard && !select_serve) begin
          next_decision.outcome = OUT_WAIT;
          next_decision.buffer = select_hazard_buffer;
        end else if (select_hazard) begin
          next_decision.outcome = look_s.kind == KIND_READ ? OUT_READ_SERVE : OUT_WRITE_MERGE;
          next_decision.buffer = select_hazard_buffer;
        end else if (hit_any) begin
          next_decision.outcome = look_s.kind == KIND_READ ? OUT_READ_HIT : OUT_WRITE_HIT;
          next_decision.word = word[hit_way];
          next_decision.word.dirty = 1'b1;
          next_decision.tag_write = look_s.kind == KIND_WRITE && !word[hit_way].dirty;
        end else if (!free_two || stash_starved) begin
          next_decision.outcome = OUT_RETRY;
        end else if (no_unlocked_way) begin
          next_decision.outcome = OUT_FILL_NOALLOC;
        end else if (!victim_found) begin
          next_decision.outcome = OUT_RETRY;
        end else begin
          next_decision.outcome = OUT_FILL;
          next_decision.evict = victim_dirty;
          next_decision.tag_write = 1'b1;
          allocates = 1'b1;
        end
      end
      KIND_STASH: begin
        next_decision.evict_buffer = free_first;
        if (select_hazard) begin
          next_decision.outcome = OUT_WAIT;
          next_decision.buffer = select_hazard_buffer;
        end else if (hit_any) begin
          next_decision.outcome = OUT_STASH_WAY;
          next_decision.word = word[hit_way];
          next_decision.word.dirty = 1'b1;
          next_decision.word.lock = word[hit_way].lock | new_lock;
          next_decision.tag_write = 1'b1;
          next_decision.lock_failed = lock_failed;
        end else if (no_unlocked_way) begin
          next_decision.outcome = OUT_STASH_THROUGH;
          next_decision.lock_failed = lock_failed;
        end else if (!victim_found || (victim_dirty && !free_one)) begin
          next_decision.outcome = OUT_RETRY;
        end else begin
          next_decision.outcome = OUT_STASH_WAY;
          next_decision.evict = victim_dirty;
          next_decision.tag_write = 1'b1;
          next_decision.lock_failed = lock_failed;
          allocates = 1'b1;
        end
      end
      default: begin
        next_decision.outcome = OUT_UNLOCK;
        next_decision.word = word[hit_way];
        next_decision.word.lock = 1'b0;
        next_decision.tag_write = hit_any && word[hit_way].lock;
      end
    endcase
  end

  // decision register; payload without reset, decision_valid guards it
  always_ff @(posedge clk) begin
    if (!issue_cycle) begin
      decision <= next_decision;
    end
  end

  // round-robin pointer, shared by all sets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_robin <= 2'd0;
    end else if (!issue_cycle && look_s_valid && allocates && use_round_robin) begin
      round_robin <= victim;
    end
  end

  // select controls
  // The first cycle of select takes its controls from the decision being made, the second from the decision
  // register, which then holds the same lookup.
  // These repeat the outcome's conditions for hits and served lines alone, so that the R and merge paths do not
  // wait for the victim choice.
  assign read_served = look_s_valid && look_s.kind == KIND_READ && !read_blocked[look_s.entry] && read_room && (select_hazard ? select_serve : hit_any);
  assign from_buffer = select_hazard && select_serve && look_s.kind != KIND_STASH;
  assign merges = look_s.kind == KIND_WRITE && (select_hazard ? select_serve : hit_any);

  always_comb begin
    if (!issue_cycle) begin
      read_way = hit_way;
      select_way = target;
      select_from_buffer = from_buffer;
      select_buffer = select_hazard_buffer;
      select_merge = merges;
      select_line_beat = look_s.first_beat;
      read_push = read_served;
      read_last = !look_s.two_beats;
      read_entry = look_s.entry;
    end else begin
      read_way = decision.way;
      select_way = decision.way;
      select_from_buffer = decision.outcome == OUT_READ_SERVE || decision.outcome == OUT_WRITE_MERGE;
      select_buffer = decision.buffer;
      select_merge = decision.outcome == OUT_WRITE_HIT || decision.outcome == OUT_WRITE_MERGE;
      select_line_beat = !decision.first_beat;
      read_push = decision_valid && decision.two_beats && (decision.outcome == OUT_READ_HIT || decision.outcome == OUT_READ_SERVE);
      read_last = 1'b1;
      read_entry = decision.entry;
    end
  end

  assign read_in_flight = (look_a_valid && look_a.kind == KIND_READ) || (transport_valid && transport.kind == KIND_READ) || (look_s_valid && look_s.kind == KIND_READ) || (decision_valid && decision.kind == KIND_READ);

  // ecc events
  // Data errors count in beats that are returned or evicted, tag errors once a class for each lookup.
  assign first_cycle_count = look_s_valid && (next_decision.outcome == OUT_READ_HIT || next_decision.evict);
  assign second_cycle_count = decision_valid && ((decision.outcome == OUT_READ_HIT && decision.two_beats) || decision.evict);
  assign count_beat = issue_cycle ? second_cycle_count : first_cycle_count;

  // a write hit's data write, in the slot after its decision
  assign write_slot = issue_cycle & decision_valid & (decision.outcome == OUT_WRITE_HIT);

  // The error address takes the decision's line in a write hit's slot, in which no beat is counted, for the
  // poison that the write may count there.
  assign count_line = count_beat | write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_data_corrected     <= 1'b0;
      data_uncorrectable_beat <= 1'b0;
      ecc_tag_corrected      <= 1'b0;
      ecc_tag_uncorrectable  <= 1'b0;
    end else begin
      ecc_data_corrected     <= count_beat & beat_corrected;
      data_uncorrectable_beat <= count_beat & beat_uncorrectable;
      ecc_tag_corrected      <= issue_cycle & transport_valid & (|tag_error_single);
      ecc_tag_uncorrectable  <= issue_cycle & transport_valid & (|tag_error_double);
    end
  end

  assign ecc_data_uncorrectable = data_uncorrectable_beat | poison_counted;

  // Tag errors reach the register block a cycle after the data errors of their slot, each with its own line: in
  // that cycle both the transport and the select stage hold the lookup that found the tag error, so the error
  // address takes its line whether or not one of its beats is counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_tag_corrected_late     <= 1'b0;
      ecc_tag_uncorrectable_late <= 1'b0;
    end else begin
      ecc_tag_corrected_late     <= ecc_tag_corrected;
      ecc_tag_uncorrectable_late <= ecc_tag_uncorrectable;
    end
  end

  // error address; no reset, it is read only with an event
  always_ff @(posedge clk) begin
    if (count_line) begin
      ecc_line_address <= issue_cycle ? decision.line : look_s.line;
    end else begin
      ecc_line_address <= transport.line;
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) !issue_cycle && look_s_valid |-> read_served == (next_decision.outcome == OUT_READ_HIT || next_decision.outcome == OUT_READ_SERVE));
  assert property (@(posedge clk) disable iff (!rst_n) !issue_cycle && look_s_valid |-> merges == (next_decision.outcome == OUT_WRITE_HIT || next_decision.outcome == OUT_WRITE_MERGE));
  assert property (@(posedge clk) disable iff (!rst_n) !(queue_push && !queue_pop && queue_valid[1]));
  assert property (@(posedge clk) disable iff (!rst_n) !(issue_valid && !issue_cycle));
  assert property (@(posedge clk) disable iff (!rst_n) !(issue_valid && !core_ready));

endmodule
