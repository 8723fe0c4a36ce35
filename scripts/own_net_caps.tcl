# Wire capacitance of every net under one kind of parasitics (the set-up of
# scripts/own_timing.tcl), written to SCE_OWN_TABLE as net and fF, and the
# driver-to-endpoint arrivals of the worst path to each endpoint listed in
# SCE_OWN_ENDPOINTS, written to SCE_OWN_PATHS as endpoint, pin and ps. A report
# on the estimates' bias, read by scripts/own_estimate_bias.py.

source [file join [file dirname [info script]] own_timing_setup.tcl]

set scene [sta::cmd_scene]
set table [open [setting SCE_OWN_TABLE] w]
set nets 0
foreach net [get_nets -hierarchical *] {
    set cap [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]
    puts $table "[get_full_name $net]\t[format %.4f $cap]"
    incr nets
}
close $table
if {$nets == 0} {
    error "no nets"
}

set paths [open [setting SCE_OWN_PATHS] w]
set source [open [setting SCE_OWN_ENDPOINTS]]
set count 0
while {[gets $source line] >= 0} {
    lassign [split $line \t] name clock
    if {$name eq "endpoint"} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "no pin $name"
    }
    set path_end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
        error "no path to $name"
    }
    foreach point [get_property $path_end points] {
        set point_pin [get_property $point pin]
        puts $paths [join [list $name [get_full_name $point_pin] [format %.2f [get_property $point arrival]] \
            [expr {[$point_pin is_driver] ? "driver" : "load"}]] \t]
    }
    incr count
}
close $source
close $paths
puts "net_caps: $nets nets, $count paths, $parasitics parasitics, [file tail [setting SCE_OWN_DB]]"
puts "CHECKS DONE"
