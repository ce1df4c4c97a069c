source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] procs.tcl]
set block [ord::get_db_block]

# array-output registers
# The SRAMs' slow clock-to-output leaves under 1 ns for wire and skew, so each array-output register is put
# in front of the pin that feeds it and held there while the rest is placed. Detailed placement may then
# shift it a few sites to a legal place.
set held [place_array_registers $block 10.0]
puts "global placement: [llength $held] array-output registers held at their macro pins"

global_placement -timing_driven -density $::env(PLACE_DENSITY)

foreach inst $held {
    $inst setPlacementStatus PLACED
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
