module l2c_ecc72_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Hsiao columns: the 56 weight-3 codes in increasing order, then the eight rotations of 8'h1f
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

  always_comb begin
    check = '0;
    for (int index = 0; index < 64; index++) begin
      check = check ^ (COLUMN[index] & {8{data[index]}});
    end
  end

endmodule
