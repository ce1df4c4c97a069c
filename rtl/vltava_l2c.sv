module vltava_l2c
  import l2c_pkg::*;
#(
  parameter int LINE_BUFFERS = 4
) (
  // clocks, resets, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // AXI4 slave
  input  logic [3:0]   s_axi_awid,
  input  logic [31:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s_axi_wlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [3:0]   s_axi_arid,
  input  logic [31:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [3:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // AXI4 master
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // stash port
  input  logic         stash_valid,
  output logic         stash_ready,
  input  logic [127:0] stash_data,
  input  logic [31:5]  stash_addr,
  input  logic         stash_lock,

  // register ring
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  // resets
  // The invariant assertions sample core_rst_n at the clock; the logic uses it as an asynchronous reset alone.
  /* verilator lint_off SYNCASYNCNET */
  logic          core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic          ring_rst_n_sync;
  logic          core_ready;
  logic          issue_cycle;

  // new reads, replays and writes
  logic          ar_valid;
  logic          ar_supported;
  logic [26:0]   ar_line;
  logic          ar_first_beat;
  logic          ar_two_beats;
  logic [2:0]    ar_entry;
  logic          ar_allow;
  logic          replay_valid;
  logic [2:0]    replay_entry;
  logic [26:0]   replay_line;
  logic          replay_first_beat;
  logic          replay_two_beats;
  logic          replay_take;
  logic          read_hold;
  logic          read_in_flight;
  logic [7:0]    read_blocked;
  logic          read_room;
  logic          write_valid;
  logic [26:0]   write_line;
  logic [127:0]  write_data [2];
  logic [15:0]   write_strobe [2];
  logic [1:0]    write_halves [2];

  // stashes and unlocks
  logic          stash_accepted;
  logic [26:0]   stash_accepted_line;
  logic          lock_room;
  logic          stash_line_valid;
  logic [26:0]   stash_line;
  logic          stash_line_lock;
  logic [127:0]  stash_beat [2];
  logic          stash_take;
  logic          stash_head_valid;
  logic [2:0]    stash_head_buffer;
  logic [26:0]   stash_head_line;
  logic          stash_head_lock;
  logic          stash_hold;
  logic          unlock_valid;
  logic [26:0]   unlock_address;
  logic          unlock_ready;
  logic          unlock_busy;
  logic          unlock_request_valid;
  logic [26:0]   unlock_request_line;

  // tag pipeline
  logic          issue_valid;
  lookup_t       issue;
  logic          transport_valid;
  lookup_t       transport;
  logic          hazard;
  logic          hazard_serve;
  logic [2:0]    hazard_buffer;
  logic [3:0]    pending_ways;
  logic          free_one;
  logic          free_two;
  logic          stash_starved;
  logic [2:0]    free_first;
  logic [2:0]    free_second;
  logic [1:0]    read_way;
  logic [1:0]    select_way;
  logic          select_from_buffer;
  logic [2:0]    select_buffer;
  logic          select_merge;
  logic          select_line_beat;
  logic          read_push;
  logic          read_last;
  logic [2:0]    read_entry;
  logic          beat_corrected;
  logic          beat_uncorrectable;
  logic          write_slot;
  logic [1:0]    write_poison;
  logic          poison_counted;
  logic          decision_valid;
  decision_t     decision;

  // data path
  logic          data_read;
  logic          data_write;
  logic [1:0]    data_write_way;
  logic [1:0]    data_write_halves;
  logic [8:0]    data_address;
  logic [127:0]  array_write_data;
  logic [15:0]   array_write_check;
  logic [127:0]  array_data [4];
  logic [15:0]   array_check [4];
  logic [127:0]  select_data;
  logic          select_error;
  logic [127:0]  beat_q;
  logic [127:0]  serve_data;

  // line buffers
  logic [7:0]    busy;
  logic [7:0]    wake;
  logic          array_write_valid;
  logic [1:0]    array_write_way;
  logic [7:0]    array_write_set;
  logic          array_write_start;
  logic          array_write_from_beat;
  logic          array_write_enable;
  logic [1:0]    array_write_halves;
  logic [7:0]    fill_request;
  logic [7:0]    write_request;
  logic [26:0]   buffer_line [8];
  logic [7:0]    buffer_critical;
  logic          fill_taken;
  logic [2:0]    fill_taken_buffer;
  logic          write_taken;
  logic [2:0]    write_taken_buffer;
  logic [2:0]    memory_buffer;
  logic          memory_beat;
  logic          memory_port_busy;
  logic [127:0]  memory_data;
  logic          memory_read_valid;
  logic [2:0]    memory_read_buffer;
  logic [127:0]  memory_read_data;
  logic          memory_read_last;
  logic          memory_write_done;
  logic [2:0]    memory_write_buffer;

  // registers
  logic          ring_request;
  logic          ring_request_write;
  logic [7:0]    ring_request_address;
  logic [31:0]   ring_request_data;
  logic          ring_acknowledge;
  logic [1:0]    ring_answer_status;
  logic [31:0]   ring_answer_data;
  logic          ecc_data_corrected;
  logic          ecc_data_uncorrectable;
  logic          ecc_tag_corrected;
  logic          ecc_tag_uncorrectable;
  logic [26:0]   ecc_line_address;
  logic          inject_data_arm;
  logic          inject_tag_arm;
  logic [6:0]    inject_first;
  logic [6:0]    inject_second;
  logic          inject_both;
  logic          inject_data_done;
  logic          inject_tag_done;
  logic [31:0]   overflow_status;
  logic [8*27-1:0] overflow_log;
  logic [255:0]  overflow_map;
  logic          clear_log;
  logic          clear_map;
  /* verilator lint_off UNUSEDSIGNAL */
  logic          clear_fell_back;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          mem_read_error;
  logic          mem_write_error;

  assign scan_out = 8'd0;

  // reset synchronizers
  l2c_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  l2c_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  // front end
  l2c_axi_slave u_axi_slave (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_ready        (core_ready),
    .s_axi_awid        (s_axi_awid),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awlen       (s_axi_awlen),
    .s_axi_awsize      (s_axi_awsize),
    .s_axi_awburst     (s_axi_awburst),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bid         (s_axi_bid),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_arid        (s_axi_arid),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arlen       (s_axi_arlen),
    .s_axi_arsize      (s_axi_arsize),
    .s_axi_arburst     (s_axi_arburst),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rid         (s_axi_rid),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rlast       (s_axi_rlast),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .ar_valid          (ar_valid),
    .ar_supported      (ar_supported),
    .ar_line           (ar_line),
    .ar_first_beat     (ar_first_beat),
    .ar_two_beats      (ar_two_beats),
    .ar_entry          (ar_entry),
    .ar_allow          (ar_allow),
    .replay_valid      (replay_valid),
    .replay_entry      (replay_entry),
    .replay_line       (replay_line),
    .replay_first_beat (replay_first_beat),
    .replay_two_beats  (replay_two_beats),
    .replay_take       (replay_take),
    .read_hold         (read_hold),
    .read_in_flight    (read_in_flight),
    .read_blocked      (read_blocked),
    .read_room         (read_room),
    .read_push         (read_push),
    .read_last         (read_last),
    .read_entry        (read_entry),
    .read_data         (select_data),
    .read_error        (select_error),
    .decision_valid    (decision_valid),
    .decision          (decision),
    .busy              (busy),
    .wake              (wake),
    .write_valid       (write_valid),
    .write_line        (write_line),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_halves      (write_halves)
  );

  l2c_stash_port u_stash_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .core_ready    (core_ready),
    .stash_valid   (stash_valid),
    .stash_ready   (stash_ready),
    .stash_data    (stash_data),
    .stash_addr    (stash_addr),
    .stash_lock    (stash_lock),
    .lock_room     (lock_room),
    .accepted      (stash_accepted),
    .accepted_line (stash_accepted_line),
    .line_valid    (stash_line_valid),
    .line          (stash_line),
    .lock          (stash_line_lock),
    .beat          (stash_beat),
    .take          (stash_take)
  );

  // arbitration and slots
  l2c_request u_request (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .core_ready            (core_ready),
    .issue_cycle           (issue_cycle),
    .ar_valid              (ar_valid),
    .ar_supported          (ar_supported),
    .ar_line               (ar_line),
    .ar_first_beat         (ar_first_beat),
    .ar_two_beats          (ar_two_beats),
    .ar_entry              (ar_entry),
    .ar_allow              (ar_allow),
    .replay_valid          (replay_valid),
    .replay_entry          (replay_entry),
    .replay_line           (replay_line),
    .replay_first_beat     (replay_first_beat),
    .replay_two_beats      (replay_two_beats),
    .read_hold             (read_hold),
    .replay_take           (replay_take),
    .write_valid           (write_valid),
    .write_line            (write_line),
    .write_halves          (write_halves),
    .stash_valid           (stash_head_valid),
    .stash_buffer          (stash_head_buffer),
    .stash_line            (stash_head_line),
    .stash_lock            (stash_head_lock),
    .stash_hold            (stash_hold),
    .unlock_valid          (unlock_request_valid),
    .unlock_line           (unlock_request_line),
    .busy                  (busy),
    .wake                  (wake),
    .array_write_valid     (array_write_valid),
    .array_write_way       (array_write_way),
    .array_write_set       (array_write_set),
    .array_write_start     (array_write_start),
    .array_write_from_beat (array_write_from_beat),
    .array_write_enable    (array_write_enable),
    .array_write_halves    (array_write_halves),
    .decision_valid        (decision_valid),
    .decision              (decision),
    .issue_valid           (issue_valid),
    .issue                 (issue),
    .data_read             (data_read),
    .data_write            (data_write),
    .data_write_way        (data_write_way),
    .data_write_halves     (data_write_halves),
    .data_address          (data_address)
  );

  // tags
  l2c_tag_pipe u_tag_pipe (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .issue_cycle            (issue_cycle),
    .core_ready             (core_ready),
    .issue_valid            (issue_valid),
    .issue                  (issue),
    .transport_valid        (transport_valid),
    .transport              (transport),
    .hazard                 (hazard),
    .hazard_serve           (hazard_serve),
    .hazard_buffer          (hazard_buffer),
    .pending_ways           (pending_ways),
    .free_two               (free_two),
    .stash_starved          (stash_starved),
    .free_one               (free_one),
    .free_first             (free_first),
    .free_second            (free_second),
    .read_blocked           (read_blocked),
    .read_room              (read_room),
    .read_way               (read_way),
    .select_way             (select_way),
    .select_from_buffer     (select_from_buffer),
    .select_buffer          (select_buffer),
    .select_merge           (select_merge),
    .select_line_beat       (select_line_beat),
    .read_push              (read_push),
    .read_last              (read_last),
    .read_entry             (read_entry),
    .beat_corrected         (beat_corrected),
    .beat_uncorrectable     (beat_uncorrectable),
    .write_slot             (write_slot),
    .poison_counted         (poison_counted),
    .decision_valid         (decision_valid),
    .decision               (decision),
    .read_in_flight         (read_in_flight),
    .ecc_data_corrected     (ecc_data_corrected),
    .ecc_data_uncorrectable (ecc_data_uncorrectable),
    .ecc_tag_corrected_late     (ecc_tag_corrected),
    .ecc_tag_uncorrectable_late (ecc_tag_uncorrectable),
    .ecc_line_address       (ecc_line_address),
    .inject_tag_arm         (inject_tag_arm),
    .inject_first           (inject_first),
    .inject_second          (inject_second),
    .inject_both            (inject_both),
    .inject_tag_done        (inject_tag_done)
  );

  l2c_lock_manager u_lock_manager (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .accepted             (stash_accepted),
    .accepted_line        (stash_accepted_line),
    .lock_room            (lock_room),
    .decision_valid       (decision_valid),
    .decision             (decision),
    .stash_hold           (stash_hold),
    .unlock_valid         (unlock_valid),
    .unlock_address       (unlock_address),
    .unlock_ready         (unlock_ready),
    .unlock_busy          (unlock_busy),
    .unlock_request_valid (unlock_request_valid),
    .unlock_request_line  (unlock_request_line),
    .overflow_status      (overflow_status),
    .overflow_log         (overflow_log),
    .overflow_map         (overflow_map),
    .clear_log            (clear_log),
    .clear_map            (clear_map)
  );

  // data ways
  l2c_data_array #(
    .WAY (0)
  ) u_data_way0 (
    .clk           (clk),
    .read          (data_read),
    .write         (data_write),
    .write_way     (data_write_way),
    .write_halves  (data_write_halves),
    .address       (data_address),
    .write_data    (array_write_data),
    .write_check   (array_write_check),
    .array_q_data  (array_data[0]),
    .array_q_check (array_check[0])
  );

  l2c_data_array #(
    .WAY (1)
  ) u_data_way1 (
    .clk           (clk),
    .read          (data_read),
    .write         (data_write),
    .write_way     (data_write_way),
    .write_halves  (data_write_halves),
    .address       (data_address),
    .write_data    (array_write_data),
    .write_check   (array_write_check),
    .array_q_data  (array_data[1]),
    .array_q_check (array_check[1])
  );

  l2c_data_array #(
    .WAY (2)
  ) u_data_way2 (
    .clk           (clk),
    .read          (data_read),
    .write         (data_write),
    .write_way     (data_write_way),
    .write_halves  (data_write_halves),
    .address       (data_address),
    .write_data    (array_write_data),
    .write_check   (array_write_check),
    .array_q_data  (array_data[2]),
    .array_q_check (array_check[2])
  );

  l2c_data_array #(
    .WAY (3)
  ) u_data_way3 (
    .clk           (clk),
    .read          (data_read),
    .write         (data_write),
    .write_way     (data_write_way),
    .write_halves  (data_write_halves),
    .address       (data_address),
    .write_data    (array_write_data),
    .write_check   (array_write_check),
    .array_q_data  (array_data[3]),
    .array_q_check (array_check[3])
  );

  // correction point
  l2c_read_select u_read_select (
    .clk                (clk),
    .array_data         (array_data),
    .array_check        (array_check),
    .read_way           (read_way),
    .select_way         (select_way),
    .select_from_buffer (select_from_buffer),
    .buffer_data        (serve_data),
    .select_merge       (select_merge),
    .select_line_beat   (select_line_beat),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .read_data          (select_data),
    .read_error         (select_error),
    .beat_corrected     (beat_corrected),
    .beat_uncorrectable (beat_uncorrectable),
    .write_slot         (write_slot),
    .write_way          (decision.way),
    .beat_q             (beat_q),
    .write_poison       (write_poison),
    .poison_counted     (poison_counted)
  );

  // line buffers and memory port
  l2c_line_buffers #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_line_buffers (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .issue_cycle           (issue_cycle),
    .transport_valid       (transport_valid),
    .transport             (transport),
    .decision_valid        (decision_valid),
    .decision              (decision),
    .hazard                (hazard),
    .hazard_serve          (hazard_serve),
    .hazard_buffer         (hazard_buffer),
    .pending_ways          (pending_ways),
    .free_one              (free_one),
    .free_two              (free_two),
    .stash_starved         (stash_starved),
    .free_first            (free_first),
    .free_second           (free_second),
    .busy                  (busy),
    .wake                  (wake),
    .beat_q                (beat_q),
    .stash_line_valid      (stash_line_valid),
    .stash_line            (stash_line),
    .stash_lock            (stash_line_lock),
    .stash_beat            (stash_beat),
    .stash_take            (stash_take),
    .stash_head_valid      (stash_head_valid),
    .stash_head_buffer     (stash_head_buffer),
    .stash_head_line       (stash_head_line),
    .stash_head_lock       (stash_head_lock),
    .array_write_valid     (array_write_valid),
    .array_write_way       (array_write_way),
    .array_write_set       (array_write_set),
    .array_write_start     (array_write_start),
    .array_write_from_beat (array_write_from_beat),
    .array_write_enable    (array_write_enable),
    .array_write_halves    (array_write_halves),
    .array_write_data      (array_write_data),
    .array_write_check     (array_write_check),
    .write_poison          (write_poison),
    .inject_data_arm       (inject_data_arm),
    .inject_first          (inject_first),
    .inject_second         (inject_second),
    .inject_both           (inject_both),
    .inject_data_done      (inject_data_done),
    .serve_buffer          (select_buffer),
    .serve_beat            (select_line_beat),
    .serve_data            (serve_data),
    .fill_request          (fill_request),
    .write_request         (write_request),
    .buffer_line           (buffer_line),
    .buffer_critical       (buffer_critical),
    .fill_taken            (fill_taken),
    .fill_taken_buffer     (fill_taken_buffer),
    .write_taken           (write_taken),
    .write_taken_buffer    (write_taken_buffer),
    .memory_buffer         (memory_buffer),
    .memory_beat           (memory_beat),
    .memory_port_busy      (memory_port_busy),
    .memory_data           (memory_data),
    .read_valid            (memory_read_valid),
    .read_buffer           (memory_read_buffer),
    .read_data             (memory_read_data),
    .read_last             (memory_read_last),
    .write_done            (memory_write_done),
    .write_done_buffer     (memory_write_buffer)
  );

  l2c_axi_master u_axi_master (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .core_ready         (core_ready),
    .m_axi_awid         (m_axi_awid),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awsize       (m_axi_awsize),
    .m_axi_awburst      (m_axi_awburst),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (m_axi_awready),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_wvalid       (m_axi_wvalid),
    .m_axi_wready       (m_axi_wready),
    .m_axi_bid          (m_axi_bid),
    .m_axi_bresp        (m_axi_bresp),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready),
    .m_axi_arid         (m_axi_arid),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .fill_request       (fill_request),
    .write_request      (write_request),
    .buffer_line        (buffer_line),
    .buffer_critical    (buffer_critical),
    .fill_taken         (fill_taken),
    .fill_taken_buffer  (fill_taken_buffer),
    .write_taken        (write_taken),
    .write_taken_buffer (write_taken_buffer),
    .memory_buffer      (memory_buffer),
    .memory_beat        (memory_beat),
    .memory_port_busy   (memory_port_busy),
    .memory_data        (memory_data),
    .read_valid         (memory_read_valid),
    .read_buffer        (memory_read_buffer),
    .read_data          (memory_read_data),
    .read_last          (memory_read_last),
    .write_done         (memory_write_done),
    .write_done_buffer  (memory_write_buffer),
    .mem_read_error     (mem_read_error),
    .mem_write_error    (mem_write_error)
  );

  // register ring
  l2c_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n_sync),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data),
    .acknowledge     (ring_acknowledge),
    .answer_status   (ring_answer_status),
    .answer_data     (ring_answer_data),
    .core_ready      (core_ready)
  );

  l2c_regs #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_regs (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .core_ready             (core_ready),
    .request                (ring_request),
    .request_write          (ring_request_write),
    .request_address        (ring_request_address),
    .request_data           (ring_request_data),
    .acknowledge            (ring_acknowledge),
    .answer_status          (ring_answer_status),
    .answer_data            (ring_answer_data),
    .ecc_data_corrected     (ecc_data_corrected),
    .ecc_data_uncorrectable (ecc_data_uncorrectable),
    .ecc_tag_corrected      (ecc_tag_corrected),
    .ecc_tag_uncorrectable  (ecc_tag_uncorrectable),
    .ecc_line_address       (ecc_line_address),
    .inject_data_arm        (inject_data_arm),
    .inject_tag_arm         (inject_tag_arm),
    .inject_first           (inject_first),
    .inject_second          (inject_second),
    .inject_both            (inject_both),
    .inject_data_done       (inject_data_done),
    .inject_tag_done        (inject_tag_done),
    .unlock_valid           (unlock_valid),
    .unlock_address         (unlock_address),
    .unlock_ready           (unlock_ready),
    .unlock_busy            (unlock_busy),
    .overflow_status        (overflow_status),
    .overflow_log           (overflow_log),
    .overflow_map           (overflow_map),
    .clear_log              (clear_log),
    .clear_map              (clear_map),
    .clear_fell_back        (clear_fell_back),
    .mem_read_error         (mem_read_error),
    .mem_write_error        (mem_write_error)
  );

endmodule
