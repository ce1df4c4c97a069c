module l2c_regs #(
  parameter int LINE_BUFFERS = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           core_ready,
  input  logic           request,
  input  logic           request_write,
  input  logic [7:0]     request_address,
  // bits above the unlock address are not read, since the ring node echoes write data itself
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]    request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           acknowledge,
  output logic [1:0]     answer_status,
  output logic [31:0]    answer_data,
  input  logic           ecc_data_corrected,
  input  logic           ecc_data_uncorrectable,
  input  logic           ecc_tag_corrected,
  input  logic           ecc_tag_uncorrectable,
  input  logic [26:0]    ecc_line_address,
  output logic           inject_data_arm,
  output logic           inject_tag_arm,
  output logic [6:0]     inject_first,
  output logic [6:0]     inject_second,
  output logic           inject_both,
  input  logic           inject_data_done,
  input  logic           inject_tag_done,
  output logic           unlock_valid,
  output logic [26:0]    unlock_address,
  input  logic           unlock_ready,
  input  logic           unlock_busy,
  input  logic [31:0]    overflow_status,
  input  logic [8*27-1:0] overflow_log,
  input  logic [255:0]   overflow_map,
  output logic           clear_log,
  output logic           clear_map,
  output logic           clear_fell_back,
  input  logic           mem_read_error,
  input  logic           mem_write_error
);

  localparam logic [7:0] ADDRESS_INFO = 8'h00;
  localparam logic [7:0] ADDRESS_ECC_COUNT = 8'h01;
  localparam logic [7:0] ADDRESS_ECC_ADDRESS = 8'h02;
  localparam logic [7:0] ADDRESS_ECC_INJECT = 8'h03;
  localparam logic [7:0] ADDRESS_UNLOCK = 8'h04;
  localparam logic [7:0] ADDRESS_OVERFLOW = 8'h05;
  localparam logic [7:0] ADDRESS_MEM_ERROR = 8'h06;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  localparam logic [7:0] INFO_ID = 8'h4c;
  localparam logic [3:0] REVISION = 4'd0;

  // rev A reads the log count and overrun, and bit 8 (stash fell back) as 0
  localparam logic [31:0] OVERFLOW_READ_MASK = 32'h0000_001f;

  localparam logic [1:0] KIND_DATA_CORRECTED = 2'd1;
  localparam logic [1:0] KIND_DATA_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] KIND_TAG = 2'd3;

  logic        request_synced;
  logic        unlock_take;
  logic        unlock_dropped;
  logic        perform;
  logic        register_write;
  logic [1:0]  read_status;
  logic [31:0] read_data;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [1:0]  corrected_events;
  logic [1:0]  uncorrectable_events;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;
  logic        clear_ecc;
  logic        ecc_event;
  logic        error_valid;
  logic [1:0]  error_kind;
  logic [26:0] error_address;
  logic        fill_error_seen;
  logic        write_error_seen;
  logic        clear_mem_error;

  // request from the ring domain
  l2c_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // The request fields are held by the ring node from before its request rises until the acknowledge is seen, so
  // they are read only in the cycle that perform selects.
  assign perform = request_synced & core_ready & ~acknowledge & ~unlock_valid;
  assign register_write = perform & request_write;

  // read and status decode
  always_comb begin
    read_status = STATUS_OK;
    read_data   = 32'd0;
    case (request_address) inside
      ADDRESS_INFO: begin
        read_data = {16'd0, REVISION, 4'(LINE_BUFFERS), INFO_ID};
      end
      ADDRESS_ECC_COUNT: begin
        read_data = {uncorrectable_count, corrected_count};
      end
      ADDRESS_ECC_ADDRESS: begin
        read_data = {error_valid, 2'd0, error_kind, error_address};
      end
      ADDRESS_ECC_INJECT: begin
        read_data = {15'd0, inject_both, inject_second, inject_first, inject_tag_arm, inject_data_arm};
      end
      ADDRESS_UNLOCK: begin
        read_data = {31'd0, unlock_busy};
      end
      ADDRESS_OVERFLOW: begin
        read_data = overflow_status & OVERFLOW_READ_MASK;
      end
      ADDRESS_MEM_ERROR: begin
        read_data = {30'd0, write_error_seen, fill_error_seen};
      end
      [8'h10 : 8'h17]: begin
        read_data = {5'd0, overflow_log[request_address[2:0] * 27 +: 27]};
      end
      [8'h20 : 8'h27]: begin
        read_data = overflow_map[request_address[2:0] * 32 +: 32];
      end
      default: begin
        read_status = STATUS_NO_REGISTER;
      end
    endcase
  end

  // answer fields
  // These cross to the ring domain and take no reset, so that a core reset never changes an answer that the ring
  // node may be taking.
  always_ff @(posedge clk) begin
    if (perform) begin
      answer_status <= read_status;
      answer_data   <= read_data;
    end
  end

  // handshake
  // An unlock write is acknowledged only once the unlock queue has taken it. A held write whose request fell
  // before the take was given up by a ring reset: its take raises no acknowledge, which would answer the next
  // access in its place.
  assign unlock_take = unlock_valid & unlock_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unlock_dropped <= 1'b0;
    end else if (unlock_take) begin
      unlock_dropped <= 1'b0;
    end else if (unlock_valid && !request_synced) begin
      unlock_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (perform && !(request_write && request_address == ADDRESS_UNLOCK)) begin
      acknowledge <= 1'b1;
    end else if (unlock_take && !unlock_dropped) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // unlock command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unlock_valid   <= 1'b0;
      unlock_address <= 27'd0;
    end else if (register_write && request_address == ADDRESS_UNLOCK) begin
      unlock_valid   <= 1'b1;
      unlock_address <= request_data[26:0];
    end else if (unlock_ready) begin
      unlock_valid <= 1'b0;
    end
  end

  // ecc error counters
  // An error in the cycle of a clearing write is counted after the clear.
  assign clear_ecc = register_write && request_address == ADDRESS_ECC_COUNT;
  assign corrected_events = {1'b0, ecc_data_corrected} + {1'b0, ecc_tag_corrected};
  assign uncorrectable_events = {1'b0, ecc_data_uncorrectable} + {1'b0, ecc_tag_uncorrectable};
  assign corrected_sum = {1'b0, corrected_count} + {15'd0, corrected_events};
  assign uncorrectable_sum = {1'b0, uncorrectable_count} + {15'd0, uncorrectable_events};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_count     <= 16'd0;
      uncorrectable_count <= 16'd0;
    end else if (clear_ecc) begin
      corrected_count     <= {14'd0, corrected_events};
      uncorrectable_count <= {14'd0, uncorrectable_events};
    end else begin
      corrected_count     <= corrected_sum[15:0] | {16{corrected_sum[16]}};
      uncorrectable_count <= uncorrectable_sum[15:0] | {16{uncorrectable_sum[16]}};
    end
  end

  // latest ecc error
  // Of errors in one cycle, an uncorrectable data error is logged first, then a tag error.
  assign ecc_event = ecc_data_corrected | ecc_data_uncorrectable | ecc_tag_corrected | ecc_tag_uncorrectable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid   <= 1'b0;
      error_kind    <= 2'd0;
      error_address <= 27'd0;
    end else if (ecc_event) begin
      error_valid   <= 1'b1;
      error_address <= ecc_line_address;
      if (ecc_data_uncorrectable) begin
        error_kind <= KIND_DATA_UNCORRECTABLE;
      end else if (ecc_tag_corrected || ecc_tag_uncorrectable) begin
        error_kind <= KIND_TAG;
      end else begin
        error_kind <= KIND_DATA_CORRECTED;
      end
    end else if (clear_ecc) begin
      error_valid   <= 1'b0;
      error_kind    <= 2'd0;
      error_address <= 27'd0;
    end
  end

  // error injection
  // A write in the cycle of an injection takes effect after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_first  <= 7'd0;
      inject_second <= 7'd0;
      inject_both   <= 1'b0;
    end else if (register_write && request_address == ADDRESS_ECC_INJECT) begin
      inject_first  <= request_data[8:2];
      inject_second <= request_data[15:9];
      inject_both   <= request_data[16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_data_arm <= 1'b0;
    end else if (register_write && request_address == ADDRESS_ECC_INJECT) begin
      inject_data_arm <= request_data[0];
    end else if (inject_data_done) begin
      inject_data_arm <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_tag_arm <= 1'b0;
    end else if (register_write && request_address == ADDRESS_ECC_INJECT) begin
      inject_tag_arm <= request_data[1];
    end else if (inject_tag_done) begin
      inject_tag_arm <= 1'b0;
    end
  end

  // overflow clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_log       <= 1'b0;
      clear_map       <= 1'b0;
      clear_fell_back <= 1'b0;
    end else begin
      clear_log       <= register_write && request_address == ADDRESS_OVERFLOW && request_data[0];
      clear_map       <= register_write && request_address == ADDRESS_OVERFLOW && request_data[1];
      clear_fell_back <= register_write && request_address == ADDRESS_OVERFLOW && request_data[8];
    end
  end

  // memory errors
  // An error in the cycle of a clearing write stays set.
  assign clear_mem_error = register_write && request_address == ADDRESS_MEM_ERROR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_error_seen  <= 1'b0;
      write_error_seen <= 1'b0;
    end else begin
      fill_error_seen  <= mem_read_error | (fill_error_seen & ~(clear_mem_error & request_data[0]));
      write_error_seen <= mem_write_error | (write_error_seen & ~(clear_mem_error & request_data[1]));
    end
  end

endmodule
