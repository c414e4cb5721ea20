# Worst setup and hold path through one net, on sign-off's database and extraction
#
# openroad -exit scripts/path_report.tcl, from the project's root, with PATH_SIGNOFF (a sign-off run's
# folder), PATH_NET, and PATH_CORNER and PATH_MODE (default slow_1p08V_125C and func) set.

set signoff_dir $::env(PATH_SIGNOFF)
set net_name $::env(PATH_NET)
set corner [expr {[info exists ::env(PATH_CORNER)] ? $::env(PATH_CORNER) : "slow_1p08V_125C"}]
set mode [expr {[info exists ::env(PATH_MODE)] ? $::env(PATH_MODE) : "func"}]
set role [lindex [split $corner _] 0]

# The macros' fast view is characterised at -55 C, and sign-off reads it for the -40 C corner.
set macro_corner [string map {m40C m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $signoff_dir/layout/final.odb

# constraints as sign-off reads them
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
source constraints/$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation

# The extraction names its hierarchy divider in the header.
set spef $signoff_dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

puts "path_report: $net_name, $mode, $corner"
report_checks -through [get_nets $net_name] -path_delay max -digits 3
report_checks -through [get_nets $net_name] -path_delay min -digits 3
