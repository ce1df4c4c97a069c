# only the touched nets are routed again
foreach name $::eco_touched {
    set wire [[eco_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set drc_report $reports/eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# router checks
# Antenna repair with diodes would add cells, so a violation stops the run instead.
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
set antenna_violations [check_antennas -report_file $reports/eco_antennas.rpt]
puts "eco: $violations router violations, $antenna_violations antenna violations"
if {$violations != 0 || $antenna_violations != 0} {
    write_db [file rootname $::env(OUTPUT_DB)]_failed.odb
    error "eco: $violations router violations and $antenna_violations antenna violations remain"
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(OUTPUT_VERILOG)

# timing on extracted parasitics
read_signoff_parasitics $::env(OUTPUT_SPEF)
stage_reports $block eco
