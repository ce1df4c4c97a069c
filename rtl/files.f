rtl/l2c_pkg.sv
rtl/l2c_sync.sv
rtl/l2c_reset_sync.sv
rtl/l2c_clock_gate.sv
rtl/l2c_ecc72_enc.sv
rtl/l2c_ecc72_dec.sv
rtl/l2c_ecc_tag_enc.sv
rtl/l2c_ecc_tag_dec.sv
rtl/l2c_sram_tag.sv
rtl/l2c_sram_data.sv
rtl/l2c_sram_check.sv
rtl/l2c_ring_node.sv
rtl/l2c_regs.sv
rtl/l2c_data_array.sv
rtl/l2c_tag_pipe.sv
rtl/l2c_read_select.sv
rtl/l2c_line_buffers.sv
rtl/l2c_lock_manager.sv
rtl/l2c_request.sv
rtl/l2c_axi_slave.sv
rtl/l2c_stash_port.sv
rtl/l2c_axi_master.sv
rtl/vltava_l2c.sv
