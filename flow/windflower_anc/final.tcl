source [file join [file dirname [info script]] setup.tcl]

flow_load_stage $::env(FINAL_SOURCE)
set ::clock_tree_built 1
flow_read_sdc

# Scan-out buffer names
# The placement stage named them after their port (test_so[3]_chain_buffer). A name with a bracket inside
# it is read back from the SPEF as a bus bit, which left their 32 nets without parasitics at sign-off, so
# the brackets become underscores.
foreach inst [[flow_block] getInsts] {
    set name [$inst getName]
    if {[string match {*_chain_buffer*} $name]} {
        $inst rename [string map {\\ {} [ _ ] _} $name]
    }
}

# Held cells
# global_connect passes over cells held against repair, so their supply pins were on no net (12 pins in
# sign-off's grid check on the first route). The hold is only for the repair, so it is lifted here and the
# supplies are connected. Their pins lie on the row rails.
set held 0
foreach inst [[flow_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr held
    }
}
global_connect
puts "final: $held held cells released and connected to the supplies"

# Spare gates held again for a metal-only change on this database
set spares 0
foreach inst [[flow_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
puts "final: $spares spare gates held"

# Hand-off views, written before extraction, which drops the router's patches
flow_write_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_abstract_lef $build_dir/$design.lef

# Extracted parasitics
# The extraction is read back for each corner, since the timer does not use it otherwise.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/final.spef
}

# Functional timing
set report [open $build_dir/final_timing.txt w]
puts $report [format "setup_slow_wns_ns %.3f" [sta::worst_negative_slack -corner slow -max]]
puts $report [format "setup_slow_tns_ns %.3f" [sta::total_negative_slack -corner slow -max]]
puts $report [format "hold_fast_wns_ns %.3f" [sta::worst_negative_slack -corner fast -min]]
puts $report [format "hold_slow_wns_ns %.3f" [sta::worst_negative_slack -corner slow -min]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $build_dir/final_paths.txt

# Picture without the grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/final.png
