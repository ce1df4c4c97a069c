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
  input  logic         write_slot,
  input  logic [1:0]   write_way,

  // results
  output logic [127:0] read_data,
  output logic         read_error,
  output logic         beat_corrected,
  output logic         beat_uncorrectable,
  output logic [127:0] beat_q,
  output logic [1:0]   write_poison,
  output logic         poison_counted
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
  logic [1:0]   half_clean_q [4];
  logic [1:0]   partial [2];
  logic [1:0]   partial_q [2];
  logic [1:0]   poison_first;
  logic [1:0]   poison_second;
  logic [1:0]   poison_second_now;
  logic         second_slot;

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

  // poison of partial writes over uncorrectable halves
  // Every way's clean halves and both beats' strobe covers are registered at each select, and picked with the
  // decision's way, which holds the write from its slot to the next cycle: in the slot for beat 0, selected the
  // cycle before, and in the next cycle for beat 1, selected in the slot. The select way comes too late for more
  // logic. Beat 1's poison is also found in the slot from its live terms, so that the write counts one
  // uncorrectable error at the end of the slot, with the line that the slot takes from the decision register.
  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      half_clean_q[way] <= ~double_error[way];
    end
    for (int beat = 0; beat < 2; beat++) begin
      partial_q[beat] <= partial[beat];
    end
    second_slot <= write_slot;
    poison_counted <= |poison_first | |poison_second_now;
  end

  always_comb begin
    for (int beat = 0; beat < 2; beat++) begin
      for (int half = 0; half < 2; half++) begin
        partial[beat][half] = (|write_strobe[beat][8*half +: 8]) & ~(&write_strobe[beat][8*half +: 8]);
      end
    end
  end

  assign poison_first = {2{write_slot}} & partial_q[0] & ~half_clean_q[write_way];
  assign poison_second = {2{second_slot}} & partial_q[1] & ~half_clean_q[write_way];
  assign poison_second_now = {2{write_slot}} & partial_q[1] & double_error[write_way];
  assign write_poison = poison_first | poison_second;

endmodule
