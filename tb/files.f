tb/l2c_tb_control_if.sv
tb/l2c_ref_model.sv
tb/l2c_bench.sv
tb/l2c_tb_memory.sv
tb/vltava_l2c_tb.sv
