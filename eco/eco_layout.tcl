# Layout summary for the ECO comparison

read_db $env(IN_DB)
set block [ord::get_db_block]
set fh [open $env(OUT) w]

# Write the outline
set die [$block getDieArea]
puts $fh [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
set core [$block getCoreArea]
puts $fh [join [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \t]

# Write every port shape
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $fh [join [list pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]] \t]
        }
    }
}

# Write every instance but fill
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill
        continue
    }
    lassign [$inst getLocation] x y
    puts $fh [join [list inst [$inst getName] [$master getName] [$master getType] \
        [$inst getPlacementStatus] $x $y [$inst getOrient]] \t]
}
close $fh
puts "eco_layout: $env(IN_DB) written to $env(OUT), $fill fill cells left out"
