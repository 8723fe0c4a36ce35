# Drawing of the clock distribution of a placed block as SVG: each clock
# buffer and gate joined by a straight line to its driver, registers as grey
# dots, macros in grey. core_clk buffers are blue, clock gates red, cfg_clk
# green.
# environment: SCE_CLOCK_PICTURE_ODB, SCE_CLOCK_PICTURE_SVG

read_db $::env(SCE_CLOCK_PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 4.0
set width [expr {$scale * [$die dx] / $dbu}]
set height [expr {$scale * [$die dy] / $dbu}]

proc point {x y} {
    global scale dbu height
    return [list [format %.1f [expr {$scale * $x / $dbu}]] [format %.1f [expr {$height - $scale * $y / $dbu}]]]
}

set svg [open $::env(SCE_CLOCK_PICTURE_SVG) w]
puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">} $width $height]
puts $svg [format {<rect x="0" y="0" width="%.0f" height="%.0f" fill="white" stroke="black"/>} $width $height]

# macros
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [point [$box xMin] [$box yMax]] x y
    puts $svg [format {<rect x="%s" y="%s" width="%.1f" height="%.1f" fill="#dddddd" stroke="#999999"/>} \
        $x $y [expr {$scale * [$box getDX] / $dbu}] [expr {$scale * [$box getDY] / $dbu}]]
}

# clock nets from each clock port
foreach port {core_clk cfg_clk} {
    set colour [expr {$port eq "cfg_clk" ? "#1a9641" : "#2b6cb0"}]
    set pending [list [$block findNet $port]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set source ""
        foreach bterm [$net getBTerms] {
            set source [[lindex [$bterm getBPins] 0] getBBox]
            set source [point [$source xMin] [$source yMin]]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [point {*}[lrange [$iterm getAvgXY] 1 2]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            lassign [point {*}[lrange [$iterm getAvgXY] 1 2]] x y
            set line $colour
            if {[string match ICG* $master]} {
                set line "#c53030"
            }
            if {[regexp {^(BUF|ICG)} $master]} {
                puts $svg [format {<line x1="%s" y1="%s" x2="%s" y2="%s" stroke="%s" stroke-width="1.5"/>} {*}$source $x $y $line]
                puts $svg [format {<circle cx="%s" cy="%s" r="2.5" fill="%s"/>} $x $y $line]
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } else {
                puts $svg [format {<circle cx="%s" cy="%s" r="0.8" fill="#888888"/>} $x $y]
            }
        }
    }
}
puts $svg "</svg>"
close $svg
exit
