module l2c_ecc72_dec (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // same columns as l2c_ecc72_enc
  function automatic logic [63:0][7:0] hsiao_columns();
    logic [63:0][7:0] columns;
    int column;
    int weight;
    column = 0;
    for (int code = 0; code < 256; code++) begin
      weight = 0;
      for (int row = 0; row < 8; row++) begin
        weight += (code >> row) & 1;
      end
      if (weight == 3) begin
        columns[column] = 8'(code);
        column++;
      end
    end
    for (int shift = 0; shift < 8; shift++) begin
      columns[56 + shift] = 8'((16'h001f << shift) | (16'h001f >> (8 - shift)));
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] COLUMN = hsiao_columns();

  logic [63:0] flip;
  logic        check_bit_error;

  // data bit in error
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      flip[index] = syndrome == COLUMN[index];
    end
  end

  assign corrected = data ^ flip;

  // a syndrome of weight one points at a check bit
  assign check_bit_error = (syndrome != 8'd0) & ((syndrome & (syndrome - 8'd1)) == 8'd0);

  // every other nonzero syndrome is uncorrectable
  assign single_error = (|flip) | check_bit_error;
  assign double_error = (syndrome != 8'd0) & ~single_error;

endmodule
