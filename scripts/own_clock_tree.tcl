# Insertion delay and skew of each clock at one corner, over the clock pins of
# its flip-flops and SRAMs, against the specification's targets. Clock gates
# and tree cells are left out, since they are not endpoints. The corner comes
# from the flow's CORNER, the parasitics from SCE_OWN_SPEF or else from the
# placement estimate.

source [file join [file dirname [info script]] own_clock_setup.tcl]
set corner [dict get {WC SS TC TT BC FF} $::env(CORNER)]

# sink arrivals
set failed 0
set source [open $::env(SCE_OWN_CLOCK_TARGETS)]
set targets [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*(#|$)}]
close $source
foreach clock {core_clk cfg_clk} {
    set arrivals {}
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
        set name [get_property $pin lib_pin_name]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {!(($name eq "CLK" && [regexp {^(SDF|DFF)} $master]) || ($name eq "clk" && [string match fakeram* $master]))} continue
        if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival]} {
            puts "FAIL clock_tree no arrival at [get_full_name $pin]"
            set failed 1
            continue
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {[llength $arrivals] == 0} {
        puts "FAIL clock_tree $clock reaches no flip-flop"
        set failed 1
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    set sum 0.0
    foreach item $arrivals {
        set sum [expr {$sum + [lindex $item 0]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "clock_tree: %s %s, %d pins, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
        $clock $corner [llength $arrivals] [lindex $earliest 0] [lindex $latest 0] $mean $skew]
    puts "clock_tree:   earliest [lindex $earliest 1], latest [lindex $latest 1]"

    # targets
    set found 0
    foreach line $targets {
        lassign $line name target_corner low high most
        if {$name ne $clock || $target_corner ne $corner} continue
        set found 1
        if {[lindex $earliest 0] < $low || [lindex $latest 0] > $high || $skew > $most} {
            puts [format "FAIL clock_tree %s %s outside %.0f to %.0f ps insertion or %.0f ps skew" $clock $corner $low $high $most]
            set failed 1
        } else {
            puts [format "PASS clock_tree %s %s within %.0f to %.0f ps insertion and %.0f ps skew" $clock $corner $low $high $most]
        }
    }
    if {!$found} {
        puts "FAIL clock_tree no target for $clock at $corner"
        set failed 1
    }
}
puts "CHECKS DONE"
exit $failed
