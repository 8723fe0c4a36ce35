source $::env(SCRIPTS_DIR)/util.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set share_needed [setting SCE_RC_SHARE 0.9]
set min_length [setting SCE_RC_MIN_LENGTH 5.0]
set min_nets [setting SCE_RC_MIN_NETS 20]
set limit [setting SCE_RC_LIMIT 5.0]
set checked_layers [setting SCE_RC_LAYERS {M2 M3 M4 M5 M6 M7}]
set failures 0

# table as the flow loads it
source [file join [file dirname [info script]] own_layer_table.tcl]
dict set table signal [list [expr {[est::wire_signal_capacitance $scene] * 1e9}] \
    [expr {[est::wire_signal_resistance $scene] * 1e-6}]]
dict set table clock [list [expr {[est::wire_clk_capacitance $scene] * 1e9}] \
    [expr {[est::wire_clk_resistance $scene] * 1e-6}]]

# method
# The extracted wire capacitance of each routing layer is measured on the nets
# that run mostly on it. own_extract.tcl gives every routed net its OpenRCX
# capacitance (ground and coupling, pins excluded) and its routed length on
# each layer. A net counts for a layer when at least SCE_RC_SHARE (0.9) of its
# length lies on that layer and it is at least SCE_RC_MIN_LENGTH (5 um) long.
# Clock nets never count, because part of the tree takes a wider spacing rule.
# The layer's figure is the summed capacitance of its nets over their summed
# total length, so the other layers' share and any via capacitance are charged
# to the dominant layer. It passes when it lies within SCE_RC_LIMIT (5%) of the
# flow's set_layer_rc value and at least SCE_RC_MIN_NETS (20) nets count. The
# set_wire_rc signal and clock values are compared the same way with every
# signal net and every clock net. Resistance is printed for reference only,
# because the extracted figure includes the vias. Beside each figure the check
# prints the half-width of its 95% sampling interval (1.96 standard errors of
# the ratio of sums, from the nets' spread about it), for reference: the
# verdict rests on the figure alone.

# extracted nets
set file [open $::env(SCE_OWN_NETS)]
set header [split [gets $file] \t]
set layers [lrange $header 4 end]
if {[lrange $header 0 3] ne {net use cap res} || [llength $layers] == 0} {
    error "unexpected header in $::env(SCE_OWN_NETS)"
}
foreach key [concat $checked_layers signal clock] {
    dict set sums $key {0 0.0 0.0 0.0 0.0 0.0 0.0}
}
proc add {key cap res length} {
    global sums
    lassign [dict get $sums $key] nets caps resistances lengths cc cl ll
    dict set sums $key [list [incr nets] [expr {$caps + $cap}] [expr {$resistances + $res}] [expr {$lengths + $length}] \
        [expr {$cc + $cap * $cap}] [expr {$cl + $cap * $length}] [expr {$ll + $length * $length}]]
}
set rows 0
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
        error "unparsed line in $::env(SCE_OWN_NETS): $line"
    }
    lassign $fields net use cap res
    set lengths [lrange $fields 4 end]
    set total [tcl::mathop::+ {*}$lengths]
    incr rows
    if {$total <= 0} continue
    add $use $cap $res $total
    if {$use ne "signal" || $total < $min_length} continue
    foreach layer $layers length $lengths {
        if {$layer in $checked_layers && $length >= $share_needed * $total} {
            add $layer $cap $res $total
        }
    }
}
close $file
if {$rows == 0} {
    error "no nets in $::env(SCE_OWN_NETS)"
}

# comparison
foreach key [concat $checked_layers signal clock] {
    lassign [dict get $table $key] table_cap table_res
    lassign [dict get $sums $key] nets caps resistances lengths cc cl ll
    if {$nets < ($key in {signal clock} ? 1 : $min_nets)} {
        puts "FAIL layer_rc_$key $nets nets (at least $min_nets nets of $min_length um with [expr {round(100 * $share_needed)}]% on the layer)"
        incr failures
        continue
    }
    set cap [expr {$caps / $lengths}]
    set deviation [expr {100.0 * ($cap / $table_cap - 1)}]
    set spread [expr {max(0.0, $cc - 2 * $cap * $cl + $cap * $cap * $ll)}]
    set interval [expr {$nets > 1 ? 196.0 * sqrt($nets / ($nets - 1.0) * $spread) / $lengths / $table_cap : 0.0}]
    puts [format "layer_rc: %s extracted %.4f fF/um and %.1f ohm/um over %d nets, %.0f um; table %.4f fF/um and %.1f ohm/um; sampling interval +-%.1f%%" \
        $key $cap [expr {$resistances / $lengths}] $nets $lengths $table_cap $table_res $interval]
    if {abs($deviation) <= $limit} {
        puts [format "PASS layer_rc_%s %+.1f%%" $key $deviation]
    } else {
        puts [format "FAIL layer_rc_%s %+.1f%% (%.0f%%)" $key $deviation $limit]
        incr failures
    }
}
puts "CHECKS DONE"
exit [expr {$failures > 0}]
