# Clock insertion, skew and tree slew of a database after clock tree synthesis
#
# openroad -exit scripts/clock_report.tcl, with CLOCK_ODB and CLOCK_REPORT set. The first session
# starts one session for each corner and mode, because a session that holds several corners mixes
# their clock latencies. CLOCK_SPEF, when set, gives the parasitics: the flow's final extraction, at
# nominal capacitance, is read with its capacitance times 1.12 at the slow corner, 0.88 at the fast one
# and 1.0 at the typical one. Without it the wires are placement estimates.

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set insertion_limit 3.0
set skew_limit 0.6
set limited_clock clk_core

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Driver session

if {![info exists ::env(CLOCK_CORNER)]} {
    set odb [env_or CLOCK_ODB build/windflower_anc/final.odb]
    set report_file [env_or CLOCK_REPORT [file rootname $odb]_clocks.txt]
    set corners [env_or CLOCK_CORNERS {slow fast typ}]
    set modes [env_or CLOCK_MODES {func shift capture bist}]
    if {![file exists $odb]} {
        puts "CLOCK FAIL: no database $odb"
        exit 1
    }
    set lines {}
    set failed 0
    foreach corner $corners {
        foreach mode $modes {
            set ::env(CLOCK_CORNER) $corner
            set ::env(CLOCK_MODE) $mode
            set ::env(CLOCK_ODB) $odb
            set status [catch {exec timeout 1800 openroad -no_init -no_splash -exit -threads 1 $script 2>@1} output]
            set rows [lsearch -all -inline -regexp [split $output \n] {^(clock|miss|done) }]
            if {$status || [lsearch -regexp $rows {^done }] < 0} {
                puts [join [lrange [split $output \n] end-15 end] \n]
                lappend lines "miss $corner $mode: the session failed"
                set failed 1
                continue
            }
            foreach row $rows {
                if {[string match "done *" $row]} {
                    continue
                }
                lappend lines $row
                if {[string match "miss *" $row]} {
                    set failed 1
                }
            }
        }
    }
    set header [format "%-5s %-7s %-9s %6s %9s %7s %9s %6s %9s  %s" corner mode clock sinks insert_ns skew_ns reg_skew pins \
        slew_ns result]
    set text [join [linsert $lines 0 $header] \n]
    set file [open $report_file w]
    puts $file $text
    close $file
    puts $text
    if {$failed} {
        puts "CLOCK FAIL: see $report_file"
        exit 1
    }
    if {[env_or CLOCK_SLEW_LIMIT_NS {}] eq "" && ![string match "*slew limit*" $text]} {
        set slew_result "tree slew reported, as the SDC sets no clock-path limit"
    } else {
        set slew_result "tree slew within its limit"
    }
    puts "CLOCK PASS: insertion of $limited_clock within $insertion_limit ns, skew within $skew_limit ns, $slew_result"
    exit 0
}

# Session of one corner and mode

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_names [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C} \
    typ {typ_1p20V_25C typ_1p20V_25C}]
lassign [dict get $corner_names $corner] cell_corner macro_corner

read_db $::env(CLOCK_ODB)
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
foreach master [dict keys $macro_masters] {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The SDC's clock-path slew limit is caught on its way in.
set clock_slew_limit [env_or CLOCK_SLEW_LIMIT_NS {}]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
        if {$::clock_slew_limit eq "" || $value < $::clock_slew_limit} {
            set ::clock_slew_limit $value
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
# The extraction is nominal. Its capacitance is taken times 1.12 at the slow corner and 0.88 at the fast
# one, as sign-off takes it, by a copy whose capacitance unit carries the factor.
set spef [env_or CLOCK_SPEF {}]
if {$spef ne ""} {
    set factor [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
    set source [open $spef]
    set text [read $source]
    close $source
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text] != 1} {
        puts "miss $corner $mode: $spef has no line '*C_UNIT 1 PF' to scale"
        exit 1
    }
    set scaled [file join [env_or TMPDIR /tmp] clock_report_[pid].spef]
    set target [open $scaled w]
    puts -nonewline $target $text
    close $target
    unset text
    read_spef $scaled
    file delete $scaled
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source [env_or CLOCK_SDC_DIR $root/constraints]/$mode.sdc
set_propagated_clock [all_clocks]
if {$spef eq ""} {
    estimate_parasitics -placement
}
# Insertion and skew are nominal figures of the corner, so the OCV derates are taken out again.
unset_timing_derate
# The timing graph is built before pins are asked for their arrivals: with parasitics read from a SPEF
# and nothing else to build it, a capture-mode session asked a pin with no graph and stopped (signal 11).
report_worst_slack -max > /dev/null

set register_pattern {^sg13g2_(s?df|s?dl)}
set tree_pattern {^sg13g2_(buf|inv|mux2|slgcp|lgcp|dlygate|clkbuf|clkinv)}

proc load_pins {pin} {
    set loads {}
    # A clock source is a port, and a port's net goes by the port's name.
    set name [get_full_name $pin]
    if {[string first / $name] < 0 && [llength [get_ports -quiet $name]]} {
        set nets [get_nets -quiet $name]
    } else {
        set nets [get_nets -quiet -of_objects $pin]
    }
    foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend loads $load
        }
    }
    return $loads
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set edge [expr {[lindex [$clock waveform] 0] * 1e9}]
    set sinks {}
    set tree {}
    set buffers 0
    set frontier [get_property $clock sources]
    set seen [dict create]
    foreach source $frontier {
        lappend tree $source
    }
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            foreach load [load_pins $pin] {
                set load_name [get_full_name $load]
                if {[dict exists $seen $load_name]} {
                    continue
                }
                dict set seen $load_name 1
                set cell [get_cells -of_objects $load]
                set master [get_property $cell ref_name]
                set port [get_property $load lib_pin_name]
                if {[dict exists $macro_masters $master]} {
                    lappend sinks $load
                } elseif {[regexp $register_pattern $master] && $port in {CLK GATE GATE_N}} {
                    lappend sinks $load
                } elseif {[regexp $tree_pattern $master] && $port in {A A0 A1 CLK}} {
                    lappend tree $load
                    if {[string match sg13g2_buf* $master]} {
                        incr buffers
                    }
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend tree $output
                        lappend next $output
                    }
                }
            }
        }
        set frontier $next
    }

    # Insertion and skew over the register and macro clock pins
    set latest -1e9
    set earliest 1e9
    set latest_pin {}
    set earliest_pin {}
    # Skew over the register clock pins alone is reported beside it, since the SRAM clock pins are advanced
    # by design (specification, clock tree); the judged skew counts every sink.
    set register_latest -1e9
    set register_earliest 1e9
    foreach sink $sinks {
        set latency [expr {[get_property $sink arrival_max_rise] - $edge}]
        if {![dict exists $macro_masters [get_property [get_cells -of_objects $sink] ref_name]]} {
            set register_latest [expr {max($register_latest, $latency)}]
            set register_earliest [expr {min($register_earliest, $latency)}]
        }
        if {$latency > $latest} {
            set latest $latency
            set latest_pin [get_full_name $sink]
        }
        if {$latency < $earliest} {
            set earliest $latency
            set earliest_pin [get_full_name $sink]
        }
    }
    set worst_slew 0.0
    set slew_pin {}
    foreach pin [concat $tree $sinks] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set slew_pin [get_full_name $pin]
        }
    }

    set misses {}
    if {![llength $sinks]} {
        lappend misses "no register or macro clock pin"
    } else {
        set skew [expr {$latest - $earliest}]
        if {$buffers == 0 && [llength $sinks] > 8} {
            lappend misses "no clock buffer in the tree, the database has no clock tree"
        }
        if {$name eq $limited_clock && $latest > $insertion_limit} {
            lappend misses [format "insertion %.3f ns at %s" $latest $latest_pin]
        }
        if {$skew > $skew_limit} {
            lappend misses [format "skew %.3f ns from %s to %s" $skew $earliest_pin $latest_pin]
        }
    }
    # Without a clock-path limit in the SDC the slew is reported and not judged.
    if {$clock_slew_limit ne "" && $worst_slew > $clock_slew_limit} {
        lappend misses [format "slew %.3f ns at %s, limit %.3f" $worst_slew $slew_pin $clock_slew_limit]
    }
    set label [expr {$mode eq "shift" ? "G[string range $name 8 end]" : $name}]
    set register_skew [expr {$register_latest >= $register_earliest ? $register_latest - $register_earliest : 0.0}]
    puts [format "clock %-5s %-7s %-9s %6d %9.3f %7.3f %9.3f %6d %9.3f  %s" $corner $mode $label [llength $sinks] \
        $latest [expr {$latest - $earliest}] $register_skew [llength $tree] $worst_slew \
        [expr {[llength $misses] ? "miss" : "ok"}]]
    foreach miss $misses {
        puts "miss $corner $mode $label: $miss"
    }
}
puts "done $corner $mode"
