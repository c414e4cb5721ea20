source [file join [file dirname [info script]] setup.tcl]

flow_load_stage $build_dir/4_cts.odb
set ::clock_tree_built 1
flow_read_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Track reserves
# Metal2 carries most of the pin access, so it keeps the largest reserve. These took well under half the
# detailed-routing time of a flat reserve on IHP.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set congestion_file $build_dir/grt_congestion.rpt
file delete $congestion_file
global_route -congestion_iterations 100 -congestion_report_file $congestion_file -allow_congestion -verbose

# Repair on the global routes
# Nets that cross the macro rows between the bands, such as lane 1's handoff word into lane 2's filtered
# bank, detour around the rows on their routes and read up to 2.4 ns worse than on the placement estimate.
# Setup and hold are repaired once more in the functional mode, and the nets that the repair and
# legalisation touched are routed again. The long nets need buffers (sizing alone left -0.83 ns, buffering
# -0.46 ns). No buffer is taken out, so that the hold cells of the scan-mode sessions stay. The rebuffer
# chains that the repair strings stay: removing them after the global routes crashed the router (signal 11
# in GlobalRouter::removeNet), and removing them in a new session cost setup (see the second session).
estimate_parasitics -global_routing
repair_design -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_iterations 1000 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
global_route -start_incremental
flow_fold_at_pins
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

flow_write_stage 5_1_grt_repair
