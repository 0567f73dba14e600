# Misty-DC supply pins on the boundary ring
# The ring is where the SoC grid joins the block, so only its shapes become pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set pin [odb::dbBPin_create $bterm]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box xMax] > [$core xMin] && [$box xMin] < [$core xMax] && [$box yMax] > [$core yMin] && [$box yMin] < [$core yMax]} {
                continue
            }
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    $pin setPlacementStatus FIRM
}
