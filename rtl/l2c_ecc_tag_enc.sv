module l2c_ecc_tag_enc (
  input  logic [21:0] data,
  output logic [5:0]  check
);

  // Hsiao columns: the 20 weight-3 codes in increasing order, then 6'h1f and 6'h3e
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

  always_comb begin
    check = '0;
    for (int index = 0; index < 22; index++) begin
      check = check ^ (COLUMN[index] & {6{data[index]}});
    end
  end

endmodule
