# A bad layout for the checker: the first table's bank0 stands unmirrored
# (R0), so its pins face west, away from the tile channel.
# expect: macros
set inst [[::flow::block] findInst {g_table\[0\].u_tile.u_bank0.u_ram}]
if {$inst eq "NULL"} { error "no bank0 of table 0 in the design" }
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
