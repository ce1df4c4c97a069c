module l2c_ecc_tag_dec (
  input  logic [21:0] data,
  input  logic [5:0]  syndrome,
  output logic [21:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // same columns as l2c_ecc_tag_enc
  function automatic logic [21:0][5:0] hsiao_columns();
    logic [21:0][5:0] columns;
    int column;
    int weight;
    column = 0;
    for (int code = 0; code < 64; code++) begin
      weight = 0;
      for (int row = 0; row < 6; row++) begin
        weight += (code >> row) & 1;
      end
      if (weight == 3) begin
        columns[column] = 6'(code);
        column++;
      end
    end
    columns[20] = 6'h1f;
    columns[21] = 6'h3e;
    return columns;
  endfunction

  localparam logic [21:0][5:0] COLUMN = hsiao_columns();

  logic [21:0] flip;
  logic        check_bit_error;

  // data bit in error
  always_comb begin
    for (int index = 0; index < 22; index++) begin
      flip[index] = syndrome == COLUMN[index];
    end
  end

  assign corrected = data ^ flip;

  // a syndrome of weight one points at a check bit
  assign check_bit_error = (syndrome != 6'd0) & ((syndrome & (syndrome - 6'd1)) == 6'd0);

  // every other nonzero syndrome is uncorrectable
  assign single_error = (|flip) | check_bit_error;
  assign double_error = (syndrome != 6'd0) & ~single_error;

endmodule
