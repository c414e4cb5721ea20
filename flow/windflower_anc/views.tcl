source [file join [file dirname [info script]] setup.tcl]

# Timing views, one corner a session
# With both corners loaded, the fast view takes the slow corner's clock to output and hides hold misses at
# the chip level.
set corner $::env(VIEW_CORNER)
set corner_libs [dict create $corner [dict get $corner_libs $corner]]
flow_load_stage $build_dir/final.odb

# Parasitics of the corner as sign-off takes them: the rules' capacitance times 1.12 at the slow corner
# and 0.88 at the fast one. The nominal extraction reads the block's worst setup path 0.33 ns faster
# than sign-off does (run eco-swap). The session extracts for itself, since the final stage writes the
# nominal extraction only.
set factor [dict get {slow 1.12 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $build_dir/views_$corner.spef

set ::clock_tree_built 1
flow_read_sdc func
read_spef $build_dir/views_$corner.spef

# The chip's own drivers replace the SDC's, which would count a buffer into every input arc.
set_drive 0 [all_inputs]
write_timing_model -scene $corner -library_name ${design}_$corner $build_dir/${design}_$corner.lib
