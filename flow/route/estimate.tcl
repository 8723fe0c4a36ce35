# Global-route parasitics without the pin side of each pin's tie, for the
# repair at global route (route/post_grt.tcl) and for the project's timing
# checks of global-routed databases.
#
# estimate_parasitics -global_routing joins each pin to the centre of its
# 0.57 um gcell by a wire, and puts half of that wire's capacitance on the
# pin and half on the gcell centre. Routed nets reach their pins from the
# nearest track instead. On run r10 the estimate gave the signal nets
# 7,533 fF (11.6%) more capacitance than OpenRCX, 0.085 fF for each um of pin
# tie (least squares over 67,818 nets), and the pin-side halves come to
# 0.089 fF for each um of tie. The estimate is written as SPEF, whose writer
# keeps the capacitance of the wire nodes and leaves out that of the pin
# nodes, and read back. That drops the pin-side halves: the signal nets'
# capacitance then lies 2.5% above OpenRCX, and on the 200 worst endpoints of
# r10 the slack reads 3.8 ps below extraction on average, against 15.3 ps
# with the whole tie (Sokolovite-SCE flow set-up, Global-route estimate).
#
# The procedure sums what the file leaves out and stops the run if that is
# nothing, so that a writer which kept the pin nodes could not bring the bias
# back unnoticed. Nets that repair changes afterwards are estimated again by
# the tool with the whole tie, until the next call.

proc sce_read_spef_sums {file} {
    # Returns the summed net totals and the summed node capacitance of a file
    # in fF, and the number of nets.
    set in [open $file]
    set totals 0.0
    set nodes 0.0
    set nets 0
    set in_caps 0
    set unit ""
    while {[gets $in line] >= 0} {
        set first [string index $line 0]
        if {$first eq "*"} {
            if {[string match {\*C_UNIT *} $line]} {
                set unit [lrange [string trim $line] 1 2]
            } elseif {[string match {\*D_NET *} $line]} {
                set fields [split [string trim $line]]
                if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
                    close $in
                    error "unparsed net header in $file: $line"
                }
                set totals [expr {$totals + [lindex $fields 2]}]
                incr nets
                set in_caps 0
            } elseif {[string match {\*CAP*} $line]} {
                set in_caps 1
            } else {
                set in_caps 0
            }
            continue
        }
        if {!$in_caps || [string trim $line] eq ""} continue
        set fields [split [string trim $line]]
        if {[llength $fields] == 3 && [string is double -strict [lindex $fields 2]]} {
            set nodes [expr {$nodes + [lindex $fields 2]}]
        } elseif {[llength $fields] != 4} {
            close $in
            error "unparsed capacitance line in $file: $line"
        }
    }
    close $in
    if {$unit ne {1 FF}} {
        error "unexpected capacitance unit '$unit' in $file"
    }
    return [list $totals $nodes $nets]
}

proc sce_global_route_estimate {dir} {
    file mkdir $dir
    set stem [file join $dir estimate]
    foreach old [glob -nocomplain -directory $dir estimate*.spef] {
        file delete $old
    }
    estimate_parasitics -global_routing -spef_file $stem.spef
    # One file with one corner, one a corner (estimate_CORNER.spef) with more.
    if {[file exists $stem.spef]} {
        set files [list {} $stem.spef]
    } else {
        set files {}
        foreach file [lsort [glob -nocomplain -directory $dir estimate_*.spef]] {
            lappend files [string range [file rootname [file tail $file]] 9 end] $file
        }
    }
    if {![llength $files]} {
        error "estimate_parasitics wrote no SPEF under $dir"
    }
    foreach {corner file} $files {
        lassign [sce_read_spef_sums $file] totals nodes nets
        set left_out [expr {$totals - $nodes}]
        if {$nets == 0 || $left_out <= 0.001 * $totals} {
            error "the estimate in $file leaves out no pin capacitance ($nets nets, $totals total): the correction does not apply"
        }
        if {$corner eq ""} {
            read_spef $file
        } else {
            read_spef -corner $corner $file
        }
        puts [format "estimate: %s%d nets, %.0f fF of wire, %.0f fF (%.1f%%) of pin ties left out" \
            [expr {$corner eq "" ? "" : "$corner, "}] $nets $nodes $left_out [expr {100.0 * $left_out / $totals}]]
    }
}
