# Stage delays of a clock tree: each clock pin of a flip-flop or SRAM of the
# clock SCE_OWN_CLOCK (every SCE_OWN_EVERY-th of them) is traced back through
# the buffers and clock gates that drive it to the clock's input pin, and the
# arrival at each driver's output is written out, one path a line:
#   port,-,0 | cell,driver pin,arrival,net | ... | sink,cell,arrival
# The corner comes from the flow's CORNER, the parasitics from SCE_OWN_SPEF or
# else from the placement estimate. scripts/own_clock_stages.py sums them up.

source [file join [file dirname [info script]] own_clock_setup.tcl]

proc arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "no pin $name"
    }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value]} {
        error "no arrival at $name"
    }
    return $value
}

set clock $::env(SCE_OWN_CLOCK)
set every $::env(SCE_OWN_EVERY)
set out [open $::env(SCE_OWN_STAGES) w]
set count 0
set written 0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {!(($name eq "CLK" && [regexp {^(SDF|DFF)} $master]) || ($name eq "clk" && [string match fakeram* $master]))} continue
    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] < 0} continue
    if {[incr count] % $every != 0} continue
    set chain [list [list sink $master [arrival [get_full_name $pin]]]]
    set iterm [sta::sta_to_db_pin $pin]
    set depth 0
    while 1 {
        if {[incr depth] > 20} {
            error "no clock input within 20 stages of [get_full_name $pin]"
        }
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lappend chain [list port - 0]
            break
        }
        set inst [$driver getInst]
        set driver_name "[$inst getName]/[[$driver getMTerm] getName]"
        lappend chain [list [[$inst getMaster] getName] $driver_name [arrival $driver_name] [$net getName]]
        set input ""
        foreach candidate [$inst getITerms] {
            if {[[$candidate getMTerm] getName] in {A CLK}} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            error "driver $driver_name has no clock input"
        }
        set iterm $input
    }
    puts $out [join [lmap stage [lreverse $chain] {join $stage ,}] " | "]
    incr written
}
close $out
if {$written == 0} {
    error "no clock pin of $clock traced"
}
puts "clock_stages: $clock, $written of $count clock pins traced"
puts "CHECKS DONE"
