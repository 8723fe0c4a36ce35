# One corner and one mode a session. The block is timed at its ports over a
# grid of clock pin transition, data pin transition and output load, with the
# port delays and the clock uncertainty at 0, so that every figure counts from
# the clock edge at the block's pin. write_models.py turns the table into the
# early and late models.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set name [dict get {slow ss typical tt fast ff} $corner]
set mode $::env(SCE_HANDOFF_MODE)
set out $::env(SCE_HANDOFF_DIR)
set work $out/work
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

source $::env(SCE_FLOW_DIR)/handoff/arcs.tcl
set ::clock_tree_built 1
set sdc $work/characterize_${mode}_$name.sdc
write_derived_sdc $out/sce_$mode.sdc $sdc 1
read_sdc $sdc
if {$mode eq "shift"} {
    hold_scan_enables
}

# Path delay ends are measured against their own bound. Every maximum delay of
# the constraints is one core period and every minimum delay 0.
set bounds {}
set input [open $sdc]
foreach line [split [read $input] \n] {
    if {[regexp {^set_(max|min)_delay .* (\S+)$} $line -> side value]} {
        dict lappend bounds $side [expr {double($value)}]
    }
}
close $input
set max_bound [lsort -unique -real [expr {[dict exists $bounds max] ? [dict get $bounds max] : {}}]]
set min_bound [lsort -unique -real [expr {[dict exists $bounds min] ? [dict get $bounds min] : {}}]]
if {[llength $max_bound] > 1 || $min_bound ni {{} 0.0}} {
    utl::error FLW 941 "characterization: expected one maximum delay and minimum delays of 0, found $bounds"
}

# grid in ps and fF
# The first points stand for the ideal clock and the undriven inputs of the
# comparison with the block. Input transition and output load share a point,
# because no path runs from an input to an output.
set clock_transitions {1 30 90}
set input_transitions {1 30 90 250}
set output_loads {1 4 16 48}
set clocks [clock_ports]
set inputs {}
set outputs {}
foreach port [data_ports] {
    lappend [get_property [get_ports $port] direction]s $port
}

# The setup and recovery figure is the time before the capture edge at the
# pin by which the input must arrive, the hold and removal figure the time
# after it for which it must stay. Outputs are timed from the launch edge.
# Each comes from the worst path of its path group, at the port's edge, less
# the offset of its check: the capture edge or the bound for a late check, 0
# for an early one.
proc offset {end direction side} {
    if {$side eq "min"} {
        return 0.0
    }
    if {[$end is_path_delay]} {
        return $::max_bound
    }
    return [get_property [$end target_clk] period]
}

proc figure {slack offset direction side} {
    if {$direction eq "output" && $side eq "min"} {
        return [format %.3f [expr {$slack - $offset}]]
    }
    return [format %.3f [expr {$offset - $slack}]]
}

proc end_row {end port direction side edge point} {
    set value [figure [sta::time_sta_ui [$end slack]] [offset $end $direction $side] $direction $side]
    if {$direction eq "input"} {
        return [list check $port $edge [check_name $end] [far_end $end input] {*}$point $value]
    }
    return [list delay $port $edge $side [far_end $end output] {*}$point $value \
        [format %.3f [get_property [get_ports $port] slew_${side}_$edge]] [$end is_path_delay]]
}

# Where a port has one path group at an edge, its own slack gives the same
# figure much faster. The two are compared at the first point, and the
# port's slack is used from then on. An edge without a path keeps none.
proc slack_row {template direction side edge point} {
    lassign $template row offset
    set port [lindex $row 1]
    set value [figure [get_property [get_ports $port] slack_${side}_$edge] $offset $direction $side]
    if {$direction eq "input"} {
        return [lreplace $row 5 8 {*}$point $value]
    }
    return [lreplace $row 5 9 {*}$point $value [format %.3f [get_property [get_ports $port] slew_${side}_$edge]]]
}

proc measure {rows_name point inputs outputs} {
    upvar $rows_name rows
    foreach direction {input output} ports [list $inputs $outputs] {
        foreach port $ports {
            foreach side {max min} {
                foreach edge {rise fall} {
                    set key [list $port $side $edge]
                    if {[dict exists $::templates $key]} {
                        set template [dict get $::templates $key]
                        if {$template ne {}} {
                            lappend rows [slack_row $template $direction $side $edge $point]
                        }
                        continue
                    }
                    set found {}
                    set unclocked 0
                    foreach end [port_ends $port $direction $side $edge] {
                        if {$direction eq "input" && [string match output* [$end check_role]]} continue
                        if {$direction eq "input" && [far_end $end input] eq ""} {
                            incr unclocked
                            continue
                        }
                        set row [end_row $end $port $direction $side $edge $point]
                        set group [lrange $row 3 4]
                        set value [lindex $row 8]
                        if {$direction eq "output" && $side eq "min"} {
                            set value [expr {-$value}]
                        }
                        if {![dict exists $found $group] || $value > [lindex [dict get $found $group] 0]} {
                            dict set found $group [list $value $row $end]
                        }
                    }
                    dict for {group entry} $found {
                        lappend rows [lindex $entry 1]
                    }
                    if {$::templates_ready || $unclocked} continue
                    if {[dict size $found] == 0} {
                        dict set ::templates $key {}
                        continue
                    }
                    if {[dict size $found] != 1} continue
                    lassign [lindex [dict values $found] 0] value row end
                    set template [list $row [offset $end $direction $side]]
                    set check [slack_row $template $direction $side $edge $point]
                    if {abs([lindex $check 8] - [lindex $row 8]) > 0.01} {
                        utl::error FLW 942 "characterization: $port $side $edge reads [lindex $row 8] from its path and [lindex $check 8] from its slack"
                    }
                    dict set ::templates $key $template
                }
            }
        }
    }
    set ::templates_ready 1
}

# A net's reduced parasitics keep the port load that they were made with, so
# the parasitics are read again after every change of the load.
proc set_load_and_time {load outputs} {
    set_load $load [get_ports $outputs]
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set ends [find_timing_paths -path_delay min_max]
    unset ends
}

set rows {}
set templates {}
set templates_ready 0
foreach clock_transition $clock_transitions {
    set_input_transition $clock_transition [get_ports $clocks]
    foreach input_transition $input_transitions load $output_loads {
        set_input_transition $input_transition [get_ports $inputs]
        set_load_and_time $load $outputs
        measure rows [list $clock_transition $input_transition $load] $inputs $outputs
    }
    foreach clock [all_clocks] {
        lappend rows [list insertion [get_full_name [lindex [get_property $clock sources] 0]] $clock_transition \
            {*}[register_insertion $clock]]
    }
}
puts "characterization: [llength [lsearch -all -not [dict values $templates] {}]] port edges from their slack"

# ports, outline and input capacitance, with the wire and of the pins alone
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    lappend rows [list port $port [get_property [get_ports $port] direction]]
}
set die [[ord::get_db_block] getDieArea]
lappend rows [list area [format %.4f [expr {double([$die dx]) * [$die dy] / [[ord::get_db_tech] getDbUnitsPerMicron] ** 2}]]]
foreach port [concat $clocks $inputs] {
    set net [get_nets $port]
    lappend rows [list capacitance $port [format %.4f [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]] \
        [format %.4f [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e15}]]]
}

# The checks once more without the derate, at the first point, for the bad
# model of make handoff-bad.
set_input_transition [lindex $clock_transitions 0] [get_ports $clocks]
set_input_transition [lindex $input_transitions 0] [get_ports $inputs]
unset_timing_derate
set_load_and_time [lindex $output_loads 0] $outputs
set sweep {}
measure sweep [list [lindex $clock_transitions 0] [lindex $input_transitions 0] [lindex $output_loads 0]] $inputs {}
foreach row $sweep {
    lappend rows [lreplace $row 0 0 underated]
}

write_rows $work/characterize_${mode}_$name.tsv {kind fields} $rows
puts "views: $mode mode characterized at [string toupper $name], [llength $rows] rows"
