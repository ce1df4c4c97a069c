module l2c_axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,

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
  // IDs name line buffers, so bit 3 of an ID is always clear
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   m_axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   m_axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // line buffers
  input  logic [7:0]   fill_request,
  input  logic [7:0]   write_request,
  input  logic [26:0]  buffer_line [8],
  input  logic [7:0]   buffer_critical,
  output logic         fill_taken,
  output logic [2:0]   fill_taken_buffer,
  output logic         write_taken,
  output logic [2:0]   write_taken_buffer,
  output logic [2:0]   memory_buffer,
  output logic         memory_beat,
  input  logic         memory_port_busy,
  input  logic [127:0] memory_data,
  output logic         read_valid,
  output logic [2:0]   read_buffer,
  output logic [127:0] read_data,
  output logic         read_last,
  output logic         write_done,
  output logic [2:0]   write_done_buffer,
  output logic         mem_read_error,
  output logic         mem_write_error
);

  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  logic [2:0] fill_pick;
  logic [2:0] write_pick;
  logic       write_busy;
  logic [2:0] write_buffer;
  logic       second_left;
  logic       second_load;
  logic [2:0] read_id;
  logic [1:0] read_resp;
  logic [2:0] b_id;
  logic [1:0] b_resp;

  always_comb begin
    fill_pick = 3'd0;
    write_pick = 3'd0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (fill_request[entry]) begin
        fill_pick = 3'(entry);
      end
      if (write_request[entry]) begin
        write_pick = 3'(entry);
      end
    end
  end

  // fills: WRAP bursts of two beats, critical beat first, ARID = line buffer
  assign fill_taken = (|fill_request) & (~m_axi_arvalid | m_axi_arready);
  assign fill_taken_buffer = fill_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (fill_taken) begin
      m_axi_arvalid <= 1'b1;
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  // address fields take no reset; ARVALID guards them
  always_ff @(posedge clk) begin
    if (fill_taken) begin
      m_axi_arid[2:0]    <= fill_pick;
      m_axi_araddr[31:4] <= {buffer_line[fill_pick], buffer_critical[fill_pick]};
    end
  end

  // burst form is fixed
  assign m_axi_arid[3] = 1'b0;
  assign m_axi_araddr[3:0] = 4'd0;
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = BURST_WRAP;
  assign m_axi_awid[3] = 1'b0;
  assign m_axi_awaddr[4:0] = 5'd0;
  assign m_axi_awlen = 8'd1;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = BURST_INCR;
  assign m_axi_wstrb = 16'hffff;

  // fill data: pin registers, then into the line buffer named by RID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      m_axi_rready <= core_ready;
      read_valid   <= m_axi_rvalid & m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_rvalid && m_axi_rready) begin
      read_id   <= m_axi_rid[2:0];
      read_data <= m_axi_rdata;
      read_resp <= m_axi_rresp;
      read_last <= m_axi_rlast;
    end
  end

  assign read_buffer = read_id;
  assign mem_read_error = read_valid & (read_resp != 2'd0);

  // evictions and write-throughs: INCR bursts of two beats from beat 0, all strobes set
  // Both beats are read from the line buffers' shared port in a cycle in which no array write owns it.
  assign write_taken = ~write_busy & (|write_request) & ~memory_port_busy;
  assign write_taken_buffer = write_pick;
  assign second_load = second_left & (~m_axi_wvalid | m_axi_wready) & ~memory_port_busy;
  assign memory_buffer = write_busy ? write_buffer : write_pick;
  assign memory_beat = write_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy    <= 1'b0;
      second_left   <= 1'b0;
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid  <= 1'b0;
      m_axi_wlast   <= 1'b0;
    end else if (write_taken) begin
      write_busy    <= 1'b1;
      second_left   <= 1'b1;
      m_axi_awvalid <= 1'b1;
      m_axi_wvalid  <= 1'b1;
      m_axi_wlast   <= 1'b0;
    end else begin
      if (m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
      end
      if (second_load) begin
        second_left  <= 1'b0;
        m_axi_wvalid <= 1'b1;
        m_axi_wlast  <= 1'b1;
      end else if (m_axi_wready) begin
        m_axi_wvalid <= 1'b0;
      end
      if (!m_axi_awvalid && !m_axi_wvalid && !second_left) begin
        write_busy <= 1'b0;
      end
    end
  end

  // write payload takes no reset; AWVALID and WVALID guard it
  always_ff @(posedge clk) begin
    if (write_taken) begin
      write_buffer       <= write_pick;
      m_axi_awid[2:0]    <= write_pick;
      m_axi_awaddr[31:5] <= buffer_line[write_pick];
      m_axi_wdata        <= memory_data;
    end else if (second_load) begin
      m_axi_wdata <= memory_data;
    end
  end

  // write responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      write_done   <= 1'b0;
    end else begin
      m_axi_bready <= core_ready;
      write_done   <= m_axi_bvalid & m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_bvalid && m_axi_bready) begin
      b_id   <= m_axi_bid[2:0];
      b_resp <= m_axi_bresp;
    end
  end

  assign write_done_buffer = b_id;
  assign mem_write_error = write_done & (b_resp != 2'd0);

endmodule
