# macro clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers around them. Their clock pins come off the clock net
# here and join the register tree after it is built.
global sce_macro_clocks
set sce_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    lappend sce_macro_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "clock tree: [llength $sce_macro_clocks] macro clock pins held off the tree"

source $::env(SCE_FLOW_DIR)/cts/clock_design.tcl
