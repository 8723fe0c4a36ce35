# port checks of the routed block, its characterization and its timing models

# The stand-alone constraints with plain port delays from the clock edge at the
# pin and without drivers, so that the block and its models see the same
# inputs. The reset pins' hold exception becomes a minimum delay of 0 from the
# pin, with the clock latency counted, so that their removal checks and early
# arcs are timed as well. For the characterization (zeroed) the port delays
# and the clock uncertainty are set to 0 and the loads are left to the caller.
proc write_derived_sdc {source target zeroed} {
    set input [open $source]
    set text [string map [list "\\\n" " "] [read $input]]
    close $input
    set output [open $target w]
    foreach line [split $text \n] {
        if {[string match set_driving_cell* $line]} continue
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
        if {[regexp {^set_false_path -hold\s+-from (.*)$} $line -> from] && [string match *get_ports* $from]} {
            set line "set_min_delay -from $from 0"
        }
        if {$zeroed} {
            if {[regexp {^set_(clock_uncertainty|load) } $line]} continue
            regsub {^(set_(?:input|output)_delay) \S+} $line {\1 0} line
        }
        puts $output $line
    }
    close $output
}

# OpenSTA gives no clock edge to a register behind a clock gate whose test
# enable is held at 1, which would leave most of the shift mode untimed. The
# flip-flops' scan enables are held at 1 instead of the pin, so that the
# gates' test enables stay free and every register keeps its clock.
proc hold_scan_enables {} {
    set flops [get_cells -filter "ref_name =~ SDF*" *]
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
}

proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend ports [get_full_name $source]
        }
    }
    return $ports
}

proc data_ports {} {
    set clocks [clock_ports]
    return [lsort [lmap port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clocks} continue
        set name
    }]]
}

# The far end of a path: the capture clock's port at an input, and at an output
# the port that the path starts from. A bound from a reset pin can also end at
# a pin that no clock reaches, where test_mode blocks the synchronizer bypass,
# and has no far end.
proc far_end {end direction} {
    if {$direction eq "input"} {
        set clock [$end target_clk]
        if {$clock eq "NULL"} {
            return ""
        }
        return [get_full_name [lindex [get_property $clock sources] 0]]
    }
    return [get_full_name [lindex [[$end path] pins] end]]
}

# A clock gate's enable is checked as a flip-flop's data input is.
proc check_name {end} {
    return [string map {"clock gating " ""} [$end check_role]]
}

# Worst path to each endpoint of a port, for one edge at the port. A group
# can hold several checks and clocks (path delay bounds), so its worst path
# alone would hide the others. A model's pin is one endpoint with a check for
# each clock, so the models' top level asks for more paths an endpoint.
set ends_per_endpoint 1
proc port_ends {port direction side edge} {
    set object [get_ports $port]
    set counts [list -group_path_count 1000000 -endpoint_path_count $::ends_per_endpoint]
    if {$direction eq "input"} {
        return [find_timing_paths -${edge}_from $object -path_delay $side {*}$counts]
    }
    return [find_timing_paths -${edge}_to $object -path_delay $side {*}$counts]
}

# Rows of port, direction, edge, check, far end and worst slack. Ends that
# reach an output from an input are listed at the output alone.
proc port_check_rows {} {
    set rows {}
    foreach port [data_ports] {
        set direction [get_property [get_ports $port] direction]
        foreach side {max min} {
            foreach edge {rise fall} {
                set worst {}
                foreach end [port_ends $port $direction $side $edge] {
                    set role [check_name $end]
                    if {$direction eq "input" && [string match output* $role]} continue
                    set far [far_end $end $direction]
                    if {$far eq ""} {
                        set role "unclocked $role"
                        set far [get_full_name [$end pin]]
                    }
                    set key [list $role $far]
                    set slack [sta::time_sta_ui [$end slack]]
                    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                        dict set worst $key $slack
                    }
                }
                dict for {key slack} $worst {
                    lappend rows [list $port $direction $edge {*}$key [format %.2f $slack]]
                }
            }
        }
    }
    return $rows
}

# earliest and latest clock arrival at the flip-flops and macros, derate included
proc register_insertion {clock} {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match ICG* [[[$pin instance] cell] name]]} continue
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc write_rows {file header rows} {
    set table [open $file w]
    puts $table [join $header \t]
    foreach row $rows {
        puts $table [join $row \t]
    }
    close $table
}
