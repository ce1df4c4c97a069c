module l2c_data_array #(
  parameter int WAY = 0
) (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [1:0]   write_way,
  input  logic [1:0]   write_halves,
  input  logic [8:0]   address,
  input  logic [127:0] write_data,
  input  logic [15:0]  write_check,
  output logic [127:0] array_q_data,
  output logic [15:0]  array_q_check
);

  logic [1:0]   half_write;
  logic [1:0]   half_enable;
  logic         check_enable;
  logic         check_write;
  logic [15:0]  check_mask;
  logic [127:0] read_data;
  logic [15:0]  read_check;

  // enables
  // A write stores only the halves it names, in this way alone; a read reads every half of every way.
  assign half_write = {2{write && write_way == 2'(WAY)}} & write_halves;
  assign half_enable = {2{read}} | half_write;
  assign check_write = |half_write;
  assign check_enable = read | check_write;
  assign check_mask = {{8{half_write[1]}}, {8{half_write[0]}}};

  // macros
  l2c_sram_data u_data_half0 (
    .clk        (clk),
    .enable     (half_enable[0]),
    .write      (half_write[0]),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (read_data[63:0])
  );

  l2c_sram_data u_data_half1 (
    .clk        (clk),
    .enable     (half_enable[1]),
    .write      (half_write[1]),
    .address    (address),
    .write_data (write_data[127:64]),
    .read_data  (read_data[127:64])
  );

  l2c_sram_check u_check (
    .clk        (clk),
    .enable     (check_enable),
    .write      (check_write),
    .address    (address),
    .write_data (write_check),
    .write_mask (check_mask),
    .read_data  (read_check)
  );

  // array-output registers
  // These sit at the macro pins and take no reset: the pipeline's valid bits say when they are used.
  always_ff @(posedge clk) begin
    array_q_data  <= read_data;
    array_q_check <= read_check;
  end

endmodule
