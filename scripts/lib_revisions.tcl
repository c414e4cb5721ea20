# Functional timing of the final layout under the kit's and sign-off's standard-cell Liberty

set script [file normalize [info script]]
set revisions {0.1.4 0.1.3}
set cell_dirs [dict create \
    0.1.4 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib \
    0.1.3 $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib]
set macro_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners [dict create \
    slow {check max spef REVISIONS_SPEF_SLOW cells slow_1p08V_125C macros slow_1p08V_125C} \
    fast {check min spef REVISIONS_SPEF_FAST cells fast_1p32V_m40C macros fast_1p32V_m55C}]

proc fail {message} {
    puts "LIB-REVISIONS FAIL: $message"
    exit 1
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
    if {![file exists $::env($variable)]} {
        fail "no $::env($variable) ($variable)"
    }
    return $::env($variable)
}

# Every message of a reader counts, since a name that it cannot find is only a warning.
proc read_quietly {command path} {
    sta::redirect_string_begin
    set status [catch {$command $path} message]
    set output [sta::redirect_string_end]
    if {$status} {
        fail "$command $path: $message"
    }
    set complaints [lsearch -all -inline -regexp [split $output \n] {(?i)warning|error}]
    if {[llength $complaints]} {
        fail "$command $path: [llength $complaints] messages, the first: [lindex $complaints 0]"
    }
}

set rows 10
if {[info exists ::env(REVISIONS_ROWS)]} {
    set rows $::env(REVISIONS_ROWS)
}

# Driver session

if {![info exists ::env(REVISIONS_SESSION)]} {
    set odb [input_file REVISIONS_ODB]
    set sdc [input_file REVISIONS_SDC]
    dict for {corner settings} $corners {
        input_file [dict get $settings spef]
    }
    if {![info exists ::env(REVISIONS_REPORT)]} {
        fail "REVISIONS_REPORT is not set"
    }
    set report_file $::env(REVISIONS_REPORT)

    # One session for each corner and revision, since a library cannot be unloaded and both revisions carry
    # the same library and cell names. The older revision looks up the newer one's worst endpoints.
    set results [dict create]
    dict for {corner settings} $corners {
        set lookup {}
        foreach revision $revisions {
            set start [clock seconds]
            set ::env(REVISIONS_SESSION) [list $corner $revision]
            set ::env(REVISIONS_LOOKUP) $lookup
            set status [catch {exec timeout 1800 openroad -no_init -no_splash -exit -threads 1 $script 2>@1} output]
            set lines [split $output \n]
            if {$status || [lsearch -exact $lines done] < 0} {
                puts [join [lrange $lines end-15 end] \n]
                fail "the session at $corner with $revision did not finish"
            }
            set worst {}
            set found [dict create]
            foreach line [lsearch -all -inline -regexp $lines {^(path|lookup|negative|crpr) }] {
                switch -- [lindex $line 0] {
                    path {
                        lappend worst [lrange $line 1 2]
                    }
                    lookup {
                        dict set found [lindex $line 2] [lindex $line 1]
                    }
                    negative {
                        dict set results $corner $revision negative [lrange $line 1 2]
                    }
                    crpr {
                        dict set results $corner $revision crpr [lindex $line 1]
                    }
                }
            }
            if {[llength $worst] == 0} {
                fail "the session at $corner with $revision reported no path"
            }
            dict set results $corner $revision worst $worst
            dict set results $corner $revision found $found
            dict set results $corner $revision seconds [expr {[clock seconds] - $start}]
            puts "$corner $revision: worst [lindex $worst 0 0] ns, [dict get $results $corner $revision seconds] s"
            set lookup [lmap row $worst {lindex $row 1}]
        }
    }

    # Report
    lassign $revisions newer older
    set lines [list \
        "Functional timing of windflower_anc under two standard-cell Liberty revisions" \
        "" \
        "database     $odb" \
        "constraints  $sdc" \
        "$newer        [dict get $cell_dirs $newer] (the kit's, read by the flow and its checks)" \
        "$older        [dict get $cell_dirs $older] (the flow platform's, read by sign-off)" \
        "SRAM         $macro_dir with both" \
        "setup        slow corner, parasitics $::env(REVISIONS_SPEF_SLOW)" \
        "hold         fast corner, parasitics $::env(REVISIONS_SPEF_FAST)" \
        "" \
        "Applied, as the constraints give them:"]
    set file [open $sdc]
    foreach line [split [read $file] \n] {
        if {[regexp {^set_(timing_derate|clock_uncertainty|propagated_clock)\M} $line]} {
            lappend lines "  $line"
        }
    }
    close $file
    lappend lines \
        "  clock reconvergence pessimism removal [expr {[dict get $results slow $newer crpr] ? "on" : "off"}]" \
        "Not applied:" \
        "  sign-off's own extraction, for which the flow's stands with its capacitance scaled" \
        "  the reference registers of the port budgets as sign-off picks them at each corner (these constraints fix them)" \
        "  the typical corner and the shift, capture and bist modes" \
        "Change is the $newer slack minus the $older slack, so a negative change means $newer reads the path slower."
    foreach {corner title} {slow "Setup at the slow corner" fast "Hold at the fast corner"} {
        set newer_worst [dict get $results $corner $newer worst]
        set older_worst [dict get $results $corner $older worst]
        set found [dict get $results $corner $older found]
        lappend lines "" "$title, the worst [llength $newer_worst] endpoints under $newer" \
            [format "%5s  %9s  %9s  %9s  %s" rank "$newer ns" "$older ns" "change ns" endpoint]
        set rank 0
        foreach row $newer_worst {
            lassign $row slack endpoint
            if {![dict exists $found $endpoint]} {
                fail "the $older session at $corner did not look up $endpoint"
            }
            set older_slack [dict get $found $endpoint]
            lappend lines [format "%5d  %9.3f  %9.3f  %+9.3f  %s" [incr rank] $slack $older_slack \
                [expr {$slack - $older_slack}] $endpoint]
        }
        lassign [lindex $newer_worst 0] newer_slack newer_endpoint
        lassign [lindex $older_worst 0] older_slack older_endpoint
        lappend lines [format "%5s  %9.3f  %9.3f  %+9.3f" worst $newer_slack $older_slack [expr {$newer_slack - $older_slack}]]
        foreach revision $revisions endpoint [list $newer_endpoint $older_endpoint] {
            lassign [dict get $results $corner $revision negative] count total
            lappend lines [format "  %s worst at %s, %d endpoints below zero, total %.3f ns, session %d s" $revision \
                $endpoint $count $total [dict get $results $corner $revision seconds]]
        }
    }
    set file [open $report_file w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    puts "LIB-REVISIONS DONE: $report_file"
    exit 0
}

# Session of one corner and revision

lassign $::env(REVISIONS_SESSION) corner revision
set settings [dict get $corners $corner]
set check [dict get $settings check]
set odb [input_file REVISIONS_ODB]
set spef [input_file [dict get $settings spef]]
set sdc [input_file REVISIONS_SDC]

read_db $odb
set block [ord::get_db_block]

# Libraries
set cell_lib [dict get $cell_dirs $revision]/sg13g2_stdcell_[dict get $settings cells].lib
if {![file exists $cell_lib]} {
    fail "no $cell_lib"
}
set file [open $cell_lib]
set header [read $file 4000]
close $file
if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $header -> found]} {
    fail "$cell_lib gives no revision"
}
if {$found ne $revision} {
    fail "$cell_lib is revision $found, not $revision"
}
read_quietly read_liberty $cell_lib
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [[$inst getMaster] isBlock]
}
dict for {master is_macro} $masters {
    if {$is_macro} {
        set macro_lib $macro_dir/${master}_[dict get $settings macros].lib
        if {![file exists $macro_lib]} {
            fail "no $macro_lib"
        }
        read_quietly read_liberty $macro_lib
    }
}
dict for {master is_macro} $masters {
    if {[llength [get_lib_cells -quiet */$master]] != 1} {
        fail "$master has no Liberty cell with $revision at $corner"
    }
}

# Parasitics
read_quietly read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set output [sta::redirect_string_end]
if {![regexp {Found 0 partially unannotated drivers} $output]} {
    fail "$spef leaves drivers partly unannotated"
}
# Unannotated drivers of nets without loads (the tree's dummy loads, unused inputs) are expected.
foreach line [split $output \n] {
    if {![string match " *" $line]} {
        continue
    }
    set name [string trim $line]
    if {[string first / $name] < 0} {
        set loads 0
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                incr loads
            }
        }
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        set loads [llength [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
            [get_ports -quiet -of_objects $net -filter "direction==output"]]]
    }
    if {$loads} {
        fail "$spef does not annotate $name, which drives $loads loads"
    }
}

read_quietly read_sdc $sdc
puts [list crpr [sta::crpr_enabled]]

# Worst endpoints
# Each path group gives its own worst, so the rows are cut after sorting. Every path end is read before any
# pin is looked up, because a slack query on a pin frees the path ends and the next read of one crashes.
set ends [find_timing_paths -path_delay $check -group_path_count $rows -endpoint_path_count 1 -sort_by_slack]
set worst {}
foreach end $ends {
    lappend worst [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
foreach row [lrange [lsort -real -index 0 $worst] 0 [expr {$rows - 1}]] {
    puts [list path {*}$row]
}

set ends [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
set count 0
set total 0.0
foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
        incr count
        set total [expr {$total + $slack}]
    }
}
puts [list negative $count $total]

# Endpoints of the other revision
foreach name $::env(REVISIONS_LOOKUP) {
    if {[string first / $name] < 0} {
        set object [get_ports -quiet $name]
    } else {
        set object [get_pins -quiet $name]
    }
    if {[llength $object] != 1} {
        fail "no endpoint $name"
    }
    set slack [get_property $object slack_$check]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "$name has no $check path with $revision"
    }
    puts [list lookup $slack $name]
}
puts done
