read_db $::env(SCE_OWN_DB)
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem flavour]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    if {![$inst swapMaster $twin]} {
        error "[$inst getName] cannot take [$twin getName]"
    }
    incr swapped
}
if {$swapped == 0} {
    error "no cell has an SLVT twin in the database"
}
write_db $::env(SCE_OWN_OUTPUT)
puts "swapped $swapped cells to SLVT"
