source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)

proc verdict {rule problems} {
    if {[llength $problems]} {
        puts "FAIL $rule: [llength $problems] found, first [lindex $problems 0]"
    } else {
        puts "PASS $rule"
    }
}

proc warnings_in {text} {
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {\[(WARNING|ERROR) } $line] || [regexp -nocase {not found|no match|unknown} $line]} {
            lappend found [string trim $line]
        }
    }
    return $found
}

# constraints as sign-off reads them, one mode after the other
# Shift mode is read into a second session, because its case analysis would
# otherwise stack on top of the functional one.
unset -nocomplain ::env(SCE_SCAN_FREE)
set mode [expr {[info exists ::env(SCE_CI_MODE)] ? $::env(SCE_CI_MODE) : "func"}]
set sdc [expr {$mode eq "func" ? $::env(SCE_FUNC_SDC) : $::env(SCE_SHIFT_SDC)}]
utl::redirectStringBegin
set failed [catch {read_sdc $sdc} message]
set text [utl::redirectStringEnd]
set problems [warnings_in $text]
if {$failed} {
    lappend problems $message
}
verdict "$mode constraints read without a warning" $problems

# endpoints and clocks
# In shift mode OpenSTA passes no clock edge through an ICG whose SE input is
# held at 1, so every register behind a clock gate looks unclocked there.
# Sign-off times them, and only the functional mode is judged here.
estimate_parasitics -placement
if {$mode eq "func"} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
    set text [utl::redirectStringEnd]
    set problems {}
    foreach line [split $text "\n"] {
        if {[string trim $line] ne ""} {
            lappend problems [string trim $line]
        }
    }
    verdict "$mode endpoints constrained and registers clocked" $problems
} else {
    puts "NOT CHECKED $mode endpoints: registers behind clock gates get no clock edge in OpenSTA with scan_en at 1"
}

if {$mode eq "func"} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]

    # macros
    set macros {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend problems "$name is placed [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
            lappend problems "$name is off the placement grid"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend problems "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $macros] != 17} {
        lappend problems "[llength $macros] macros instead of 17"
    }
    verdict "macros legal and apart" $problems

    # supply pins
    set problems {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach net {VDD VSS} {
        utl::redirectStringBegin
        set failed [catch {check_power_grid -net $net -floorplanning} message]
        set text [utl::redirectStringEnd]
        if {$failed} {
            lappend problems "$net grid: $message [lindex [warnings_in $text] 0]"
        }
    }
    verdict "supply pins connected" $problems
}

puts "CHECKS DONE"
