module l2c_lock_manager
  import l2c_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // stashes in flight, from acceptance to their decision
  input  logic           accepted,
  input  logic [26:0]    accepted_line,
  output logic           lock_room,
  input  logic           decision_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  decision_t      decision,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           stash_hold,

  // unlock command
  input  logic           unlock_valid,
  input  logic [26:0]    unlock_address,
  output logic           unlock_ready,
  output logic           unlock_busy,
  output logic           unlock_request_valid,
  output logic [26:0]    unlock_request_line,

  // lock-overflow register
  output logic [31:0]    overflow_status,
  output logic [8*27-1:0] overflow_log,
  output logic [255:0]   overflow_map,
  input  logic           clear_log,
  input  logic           clear_map
);

  localparam int STASHES = 4;
  localparam int UNLOCKS = 4;

  logic [2:0]  stash_count;
  logic [26:0] stash_line [STASHES];
  logic        stash_done;
  logic [2:0]  stash_count_next;

  logic        input_valid;
  logic [26:0] input_line;
  logic        unlock_take;

  logic [2:0]  unlock_count;
  logic [26:0] unlock_line [UNLOCKS];
  logic [2:0]  unlock_older [UNLOCKS];
  logic        unlock_done;
  logic        enter;
  logic [2:0]  enter_slot;
  logic [2:0]  older_next [UNLOCKS];
  logic        head_blocked;
  logic [3:0]  hold_match;

  logic [3:0]  log_count;
  logic        log_overrun;
  logic [26:0] log_entry [8];
  logic        lock_failed;

  // stashes in flight, oldest first
  // A stash enters when its first beat is taken at the west edge and leaves when its lookup is decided.
  assign stash_done = decision_valid && decision.kind == KIND_STASH && (decision.outcome == OUT_STASH_WAY || decision.outcome == OUT_STASH_THROUGH);
  assign stash_count_next = stash_count + 3'(accepted) - 3'(stash_done);
  assign lock_room = stash_count < 3'(STASHES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stash_count <= 3'd0;
    end else begin
      stash_count <= stash_count_next;
    end
  end

  // stash lines take no reset; stash_count guards them
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < STASHES; slot++) begin
      if (accepted && 3'(slot) == stash_count - 3'(stash_done)) begin
        stash_line[slot] <= accepted_line;
      end else if (stash_done && slot < STASHES - 1) begin
        stash_line[slot] <= stash_line[slot + 1];
      end
    end
  end

  // unlock input register
  // An unlock counts as accepted at the edge at which the register write hands it over. It enters the queue one
  // cycle later, when the stashes taken at that same edge are visible here, so that those count as the older ones.
  assign unlock_take = unlock_valid & unlock_ready;
  assign unlock_ready = (unlock_count + 3'(input_valid)) < 3'(UNLOCKS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= unlock_take;
    end
  end

  // input line takes no reset; input_valid guards it
  always_ff @(posedge clk) begin
    if (unlock_take) begin
      input_line <= unlock_address;
    end
  end

  // unlock queue
  // Each entry counts the stashes in flight that are older than it; the count falls as stashes are decided.
  assign unlock_done = decision_valid && decision.kind == KIND_UNLOCK;
  assign enter = input_valid;
  assign enter_slot = unlock_count - 3'(unlock_done);

  always_comb begin
    for (int slot = 0; slot < UNLOCKS; slot++) begin
      older_next[slot] = unlock_older[slot] - 3'(stash_done && unlock_older[slot] != 3'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unlock_count <= 3'd0;
    end else begin
      unlock_count <= unlock_count + 3'(enter) - 3'(unlock_done);
    end
  end

  // queue payload takes no reset; unlock_count guards it
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < UNLOCKS; slot++) begin
      if (enter && 3'(slot) == enter_slot) begin
        unlock_line[slot]  <= input_line;
        unlock_older[slot] <= stash_count_next;
      end else if (unlock_done && slot < UNLOCKS - 1) begin
        unlock_line[slot]  <= unlock_line[slot + 1];
        unlock_older[slot] <= older_next[slot + 1];
      end else begin
        unlock_older[slot] <= older_next[slot];
      end
    end
  end

  // the oldest unlock waits for every older stash to its line
  always_comb begin
    head_blocked = 1'b0;
    for (int slot = 0; slot < STASHES; slot++) begin
      if (3'(slot) < unlock_older[0] && stash_line[slot] == unlock_line[0]) begin
        head_blocked = 1'b1;
      end
    end
  end

  assign unlock_request_line = unlock_line[0];
  assign unlock_busy = (unlock_count != 3'd0) | input_valid;

  // a stash younger than a queued unlock of its line is held until that unlock is decided
  always_comb begin
    for (int slot = 0; slot < UNLOCKS; slot++) begin
      hold_match[slot] = 3'(slot) < unlock_count && unlock_older[slot] == 3'd0 && unlock_line[slot] == stash_line[0];
    end
  end

  // Both answers are registered for the issue stage. A queue that changes at an edge is seen one cycle late,
  // which only delays an unlock or a held stash by a slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unlock_request_valid <= 1'b0;
      stash_hold           <= 1'b0;
    end else begin
      unlock_request_valid <= (unlock_count != 3'd0) & ~head_blocked & ~unlock_done;
      stash_hold           <= (stash_count != 3'd0) & (|hold_match);
    end
  end

  // lock-overflow log and bitmap
  // A clear in the cycle of a failure is applied first, so the failure is kept.
  assign lock_failed = decision_valid & decision.lock_failed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_count   <= 4'd0;
      log_overrun <= 1'b0;
      for (int entry = 0; entry < 8; entry++) begin
        log_entry[entry] <= 27'd0;
      end
    end else begin
      if (clear_log) begin
        log_count   <= 4'(lock_failed);
        log_overrun <= 1'b0;
        for (int entry = 0; entry < 8; entry++) begin
          log_entry[entry] <= 27'd0;
        end
        if (lock_failed) begin
          log_entry[0] <= decision.line;
        end
      end else if (lock_failed) begin
        if (log_count == 4'd8) begin
          log_overrun <= 1'b1;
        end else begin
          log_count <= log_count + 4'd1;
          log_entry[log_count[2:0]] <= decision.line;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_map <= '0;
    end else begin
      for (int set = 0; set < 256; set++) begin
        if (lock_failed && line_set(decision.line) == 8'(set)) begin
          overflow_map[set] <= 1'b1;
        end else if (clear_map) begin
          overflow_map[set] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      overflow_log[27*entry +: 27] = log_entry[entry];
    end
  end

  assign overflow_status = {27'd0, log_overrun, log_count};

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(accepted && stash_count == 3'(STASHES) && !stash_done));
  assert property (@(posedge clk) disable iff (!rst_n) !(stash_done && stash_count == 3'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(unlock_done && unlock_count == 3'd0));

endmodule
