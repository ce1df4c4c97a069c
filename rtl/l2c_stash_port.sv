module l2c_stash_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,

  // stash port
  input  logic         stash_valid,
  output logic         stash_ready,
  input  logic [127:0] stash_data,
  input  logic [31:5]  stash_addr,
  input  logic         stash_lock,

  // acceptance, toward the lock manager
  input  logic         lock_room,
  output logic         accepted,
  output logic [26:0]  accepted_line,

  // assembled line, toward the line buffers
  output logic         line_valid,
  output logic [26:0]  line,
  output logic         lock,
  output logic [127:0] beat [2],
  input  logic         take
);

  logic         accept;
  logic         expect_second;
  logic         path_empty;

  logic         edge_valid;
  logic         edge_second;
  logic [127:0] edge_data;
  logic [26:0]  edge_line;
  logic         edge_lock;

  logic         slice_valid;
  logic         slice_second;
  logic [127:0] slice_data;
  logic [26:0]  slice_line;
  logic         slice_lock;

  logic         has_first;

  // handshake at the west edge
  // The port takes one line at a time: READY stays high between the two beats of a line and rises for the next
  // line only once the last one has left the assembly register.
  assign accept = stash_valid & stash_ready;
  assign path_empty = ~edge_valid & ~slice_valid & ~has_first & ~line_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stash_ready   <= 1'b0;
      expect_second <= 1'b0;
    end else begin
      if (accept) begin
        expect_second <= ~expect_second;
        stash_ready   <= ~expect_second;
      end else if (expect_second) begin
        stash_ready <= 1'b1;
      end else begin
        stash_ready <= core_ready & path_empty & lock_room;
      end
    end
  end

  // input registers at the west edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= accept;
    end
  end

  // beat payload takes no reset and no enable; edge_valid marks the cycles in which it holds a beat
  always_ff @(posedge clk) begin
    edge_second <= expect_second;
    edge_data   <= stash_data;
    edge_line   <= stash_addr;
    edge_lock   <= stash_lock;
  end

  assign accepted = edge_valid & ~edge_second;
  assign accepted_line = edge_line;

  // register slice halfway to the centre
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_second <= edge_second;
    slice_data   <= edge_data;
    slice_line   <= edge_line;
    slice_lock   <= edge_lock;
  end

  // line assembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_first  <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      if (take) begin
        has_first  <= 1'b0;
        line_valid <= 1'b0;
      end else if (slice_valid && !slice_second) begin
        has_first <= 1'b1;
      end else if (slice_valid && slice_second) begin
        line_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slice_valid && !slice_second) begin
      beat[0] <= slice_data;
      line    <= slice_line;
      lock    <= slice_lock;
    end
    if (slice_valid && slice_second) begin
      beat[1] <= slice_data;
    end
  end

endmodule
