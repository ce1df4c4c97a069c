# timing of a routed database on extracted parasitics, at the slow and fast corners
set ::clock_tree_built 1
source [file join [file dirname [info script]] ../flow/setup.tcl]
source [file join [file dirname [info script]] ../flow/procs.tcl]
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
read_signoff_parasitics $::env(OUTPUT_SPEF)
stage_reports $block $::env(STAGE)
