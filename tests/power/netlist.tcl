read_db $::env(INPUT_DB)

# fill cells have no function and only slow the simulation
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(OUTPUT_VERILOG)
