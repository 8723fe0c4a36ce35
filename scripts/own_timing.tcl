source [file join [file dirname [info script]] own_timing_setup.tcl]

proc clock_name {path_end} {
    set clock [get_property $path_end endpoint_clock]
    return [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
}

# The launch time is the arrival at the startpoint pin (a register output or
# an input port), so arrival minus launch is the data path alone.
proc row {path_end} {
    set first [lindex [get_property $path_end points] 0]
    return [list [get_full_name [get_property $path_end endpoint]] [clock_name $path_end] \
        [format %.2f [get_property $path_end slack]] \
        [format %.2f [expr {[$path_end data_arrival_time] * 1e12}]] \
        [format %.2f [expr {[$path_end data_required_time] * 1e12}]] \
        [format %.2f [get_property $first arrival]] \
        [get_full_name [get_property $path_end startpoint]]]
}

# endpoints
# Either the worst endpoints of this view, or the endpoints listed in
# SCE_OWN_ENDPOINTS, each with its worst path to the clock given there.
set rows {}
if {[info exists ::env(SCE_OWN_ENDPOINTS)] && $::env(SCE_OWN_ENDPOINTS) ne ""} {
    set file [open $::env(SCE_OWN_ENDPOINTS)]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name clock
        if {$name eq "endpoint"} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend rows [list $name $clock missing missing missing missing none]
            continue
        }
        set best {}
        foreach path_end [find_timing_paths -path_delay max -to $pin -group_path_count 20 -endpoint_path_count 1] {
            set found [row $path_end]
            if {[lindex $found 1] ne $clock} continue
            if {$best eq {} || [lindex $found 2] < [lindex $best 2]} {
                set best $found
            }
        }
        if {$best eq {}} {
            set best [list $name $clock missing missing missing missing none]
        }
        lappend rows $best
    }
    close $file
} else {
    set count [setting SCE_OWN_COUNT]
    set options {}
    if {[info exists ::env(SCE_OWN_CLOCK)] && $::env(SCE_OWN_CLOCK) ne ""} {
        set options [list -to [get_clocks $::env(SCE_OWN_CLOCK)]]
    }
    set seen {}
    foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1 {*}$options] {
        set found [row $path_end]
        if {[dict exists $seen [lindex $found 0]]} continue
        dict set seen [lindex $found 0] 1
        lappend rows $found
        if {[llength $rows] == $count} break
    }
}
if {![llength $rows]} {
    error "no endpoints found"
}

set table [open [setting SCE_OWN_TABLE] w]
puts $table [join {endpoint clock slack arrival required launch startpoint} \t]
foreach found $rows {
    puts $table [join $found \t]
}
close $table
puts "timing: [llength $rows] endpoints, $parasitics parasitics, [file tail [setting SCE_OWN_DB]]"
puts "CHECKS DONE"
