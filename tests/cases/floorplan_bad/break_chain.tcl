# A copy of a stitched block with one scan input taken off its chain, which the
# floorplan rules must reject.
read_db $::env(SCE_CHAIN_IN)
set broken ""
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SI]
    if {[$pin getNet] eq "NULL"} continue
    $pin disconnect
    set broken [$inst getName]
    break
}
if {$broken eq ""} {
    puts "no stitched scan flip-flop found"
    exit 1
}
puts "scan input of $broken disconnected"
write_db $::env(SCE_CHAIN_OUT)
