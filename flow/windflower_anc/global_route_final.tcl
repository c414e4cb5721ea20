source [file join [file dirname [info script]] setup.tcl]

# Second session of the global route: a route from scratch, and repair on its routes
flow_load_stage $build_dir/5_1_grt_repair.odb
set ::clock_tree_built 1
flow_read_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set congestion_file $build_dir/grt_congestion.rpt

# Overflow on the metal layers
# The router's final congestion table has one row a layer, and the overflow of each is summed. The report
# file is kept for reference only, because it lists 2D gcells (all on layer "-") that layer assignment may
# already have resolved. A route with no table cannot be judged, so it returns -1.
proc metal_overflow {output} {
    set rows [regexp -all -inline -line {^Metal\d+\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $output]
    if {[llength $rows] == 0} {
        return -1
    }
    set total 0
    foreach {row overflow} $rows {
        incr total $overflow
    }
    return $total
}

# The incremental passes of the first session can leave a gcell or two over capacity at a macro's pin edge,
# where they cannot rip up other nets, so the whole design is routed again from scratch.
file delete $congestion_file
global_route -congestion_iterations 100 -congestion_report_file $congestion_file -allow_congestion -verbose

# Repair on the final global routes
# The routes from scratch differ from those that the first repair saw: on the first route, 131 slew and
# 73 capacitance misses stood on them (lane 2's filtered-bank write word at 3.7 ns of slew), untouched,
# and setup read -1.07 ns. Slew and capacitance are repaired on these routes with a margin, which buffers
# the long nets, then setup, and hold last. The hold cells of the other modes stay. The rebuffer chains of
# the first session stay too: with them taken out (177 cells), setup repair on these routes ended at
# -0.95 ns by sizing alone and at -0.68 ns with buffering, against -0.41 ns at the end of the first session.
# The repairs follow the order of the first session: the router takes up the changed nets between
# -start_incremental and -end_incremental (parasitics estimated inside that window failed with EST-0005).
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_iterations 1000 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
global_route -start_incremental
flow_fold_at_pins
detailed_placement
file delete $congestion_file
tee -variable route_output [list global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file]

# The incremental route prints no congestion table, but the router warns (GRT-0115) when it ends congested.
# The repaired nets keep the routes that the repair saw: a further route from scratch detoured lane 2's
# filtered-bank write word again (3.0 ns on one wire, -0.79 ns). Only a congested end is routed again from
# scratch, where the overflow is read from the congestion table.
if {[string match *GRT-0115* $route_output]} {
    puts "flow: the incremental route ended congested, so the design is routed again from scratch"
    file delete $congestion_file
    tee -variable route_output [list global_route -congestion_iterations 100 -congestion_report_file $congestion_file \
        -allow_congestion -verbose]
    set overflow [metal_overflow $route_output]
    if {$overflow < 0} {
        flow_fail "no congestion table in the global route output"
    }
} else {
    set overflow 0
}

# Antennas
# The ratio margin covers detailed wires that climb the layers in another order than the global routes.
tee -variable antenna_output {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20}
check_placement -verbose
global_connect
set antenna_nets [check_antennas]
set overflow [expr {max($overflow, [metal_overflow $antenna_output])}]

# Timing on the global routes
estimate_parasitics -global_routing
set summary [open $build_dir/grt_summary.txt w]
puts $summary "overflow_metal $overflow"
puts $summary "antenna_violations $antenna_nets"
puts $summary [format "setup_slow_wns_ns %.3f" [sta::worst_negative_slack -corner slow -max]]
puts $summary [format "setup_slow_tns_ns %.3f" [sta::total_negative_slack -corner slow -max]]
puts $summary [format "hold_fast_wns_ns %.3f" [sta::worst_negative_slack -corner fast -min]]
puts $summary [format "hold_slow_wns_ns %.3f" [sta::worst_negative_slack -corner slow -min]]
puts $summary "max_slew_violations [sta::max_slew_violation_count]"
puts $summary "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/grt_paths.txt

# Detailed routing starts only from a route without overflow.
if {$overflow > 0} {
    flow_write_stage 5_1_grt_congested
    flow_fail "global route leaves an overflow of $overflow on the metal layers"
}
flow_write_stage 5_1_grt
