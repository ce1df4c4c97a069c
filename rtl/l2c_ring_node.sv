module l2c_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [1:0]  answer_status,
  input  logic [31:0] answer_data,
  input  logic        core_ready
);

  localparam logic [3:0] NODE = 4'd1;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT,
    ANSWER
  } state_t;

  state_t      state;
  logic        acknowledge_synced;
  logic        core_ready_synced;
  logic        for_node;
  logic        passing;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  // core side synchronizers
  // The acknowledge synchronizer resets to 1, so that after a ring reset no request is raised before an
  // acknowledge left over from an access that the reset cut short has been seen low. By then the core ready
  // synchronizer, reset in the same cycle, also shows a sampled value.
  l2c_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  l2c_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (core_ready_synced)
  );

  // frame decode
  assign for_node = ring_in_valid & ~ring_in_data[47] & (ring_in_data[43:40] == NODE);
  assign passing = ring_in_valid & ~for_node;

  // request fields
  // These cross to the core domain and take no reset, so that a ring reset never changes a request that the core
  // side may be taking. They are loaded only in IDLE, when the core side has no access of this node in hand, and
  // never while the node's own reset holds it there: the core side can still perform a request deferred behind a
  // held unlock for two cycles after the request falls, from these fields.
  always_ff @(posedge ring_clk) begin
    if (for_node && state == IDLE && ring_rst_n) begin
      request_write   <= ring_in_data[46];
      request_address <= ring_in_data[39:32];
      request_data    <= ring_in_data[31:0];
    end
  end

  // access sequence
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state           <= IDLE;
      request         <= 1'b0;
      response_status <= 2'd0;
      response_data   <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (for_node) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          if (!acknowledge_synced) begin
            if (core_ready_synced) begin
              request <= 1'b1;
              state   <= WAIT;
            end else begin
              response_status <= STATUS_CORE_RESET;
              response_data   <= request_data;
              state           <= ANSWER;
            end
          end
        end
        WAIT: begin
          if (acknowledge_synced) begin
            request         <= 1'b0;
            response_status <= answer_status;
            response_data   <= request_write ? request_data : answer_data;
            state           <= ANSWER;
          end else if (!core_ready_synced) begin
            request         <= 1'b0;
            response_status <= STATUS_CORE_RESET;
            response_data   <= request_data;
            state           <= ANSWER;
          end
        end
        ANSWER: begin
          if (!ring_in_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ring output
  // A request to this node that arrives while one is pending leaves the output free in its own cycle, so its
  // busy answer goes out at once and a waiting answer moves on by one cycle.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 48'd0;
    end else if (passing) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= ring_in_data;
    end else if (for_node && state != IDLE) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= {1'b1, ring_in_data[46], STATUS_BUSY, ring_in_data[43:0]};
    end else if (state == ANSWER && !ring_in_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= {1'b1, request_write, response_status, NODE, request_address, response_data};
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

endmodule
