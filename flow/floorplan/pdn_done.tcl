# lift the temporary blockages over the keep-out
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} {
        odb::dbObstruction_destroy $obstruction
    }
}
