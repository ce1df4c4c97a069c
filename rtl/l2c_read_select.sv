module l2c_read_select (
  input  logic         clk,

  // array-output registers of the four ways
  input  logic [127:0] array_data [4],
  input  logic [15:0]  array_check [4],

  // select controls
  input  logic [1:0]   read_way,
  input  logic [1:0]   select_way,
  input  logic         select_from_buffer,
  input  logic [127:0] buffer_data,
  input  logic         select_merge,
  input  logic         select_line_beat,
  input  logic [127:0] write_data [2],
  input  logic [15:0]  write_strobe [2],

  // results
  output logic [127:0] read_data,
  output logic         read_error,
  output logic         beat_corrected,
  output logic         beat_uncorrectable,
  output logic [127:0] beat_q
);

  logic [7:0]   transport_check [8];
  logic [127:0] transport_data [4];
  logic [15:0]  transport_syndrome [4];
  logic [127:0] corrected [4];
  logic [1:0]   single_error [4];
  logic [1:0]   double_error [4];
  logic [127:0] read_beat;
  logic [127:0] selected;
  logic [127:0] merged;

  // transport: syndromes
  // Each half's check bits are recomputed at the array side of transport and compared with the stored ones, so
  // that only the data and the syndromes cross the channel.
  for (genvar way = 0; way < 4; way++) begin : g_syndrome
    for (genvar half = 0; half < 2; half++) begin : g_half
      l2c_ecc72_enc u_enc (
        .data  (array_data[way][64*half +: 64]),
        .check (transport_check[2*way + half])
      );
    end
  end

  // transport registers take no reset; the tag pipeline says when a beat is used
  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      transport_data[way]     <= array_data[way];
      transport_syndrome[way] <= {transport_check[2*way + 1], transport_check[2*way]} ^ array_check[way];
    end
  end

  // select: correction of every way
  for (genvar way = 0; way < 4; way++) begin : g_correct
    for (genvar half = 0; half < 2; half++) begin : g_half
      l2c_ecc72_dec u_dec (
        .data         (transport_data[way][64*half +: 64]),
        .syndrome     (transport_syndrome[way][8*half +: 8]),
        .corrected    (corrected[way][64*half +: 64]),
        .single_error (single_error[way][half]),
        .double_error (double_error[way][half])
      );
    end
  end

  // select: way, then line buffer
  // The R beat takes the hit way, which comes straight from the transport registers; only the beat register takes
  // the way chosen at select, which may be a victim.
  assign read_beat = corrected[read_way];
  assign read_data = select_from_buffer ? buffer_data : read_beat;
  assign read_error = ~select_from_buffer & (|double_error[read_way]);

  assign selected = select_from_buffer ? buffer_data : corrected[select_way];
  assign beat_corrected = ~select_from_buffer & (|single_error[select_way]);
  assign beat_uncorrectable = ~select_from_buffer & (|double_error[select_way]);

  // write merge
  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (select_merge && write_strobe[select_line_beat][byte_index]) begin
        merged[8*byte_index +: 8] = write_data[select_line_beat][8*byte_index +: 8];
      end else begin
        merged[8*byte_index +: 8] = selected[8*byte_index +: 8];
      end
    end
  end

  // beat register: merged write data for the array or a line buffer, or a victim's beat for its eviction; no reset,
  // its users know from the decision when it is valid
  always_ff @(posedge clk) begin
    beat_q <= merged;
  end

endmodule
