# worst setup and hold slack at each port, for the comparison of the timing
# model with the block
proc write_port_slacks {file} {
    set table [open $file w]
    puts $table "port\tdirection\tmax\tmin"
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
        if {$port in $clock_ports} continue
        set object [get_ports $port]
        set direction [get_property $object direction]
        set row [list $port $direction]
        foreach side {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -to $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            }
            set slack "-"
            foreach end $ends {
                set value [sta::time_sta_ui [$end slack]]
                if {$slack eq "-" || $value < $slack} {
                    set slack [format %.2f $value]
                }
            }
            lappend row $slack
        }
        puts $table [join $row \t]
    }
    close $table
}

# The stand-alone constraints with plain port delays from the clock edge at the
# pin and without drivers, so that the block and its model see the same inputs.
proc read_comparison_sdc {source target} {
    set input [open $source]
    set output [open $target w]
    foreach line [split [read $input] \n] {
        if {[string match set_driving_cell* $line]} continue
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
        puts $output $line
    }
    close $input
    close $output
    read_sdc $target
}
