# A bad layout for the checker: every RVT cell with an SLVT twin is swapped
# to it, which lifts SLVT well over a quarter of the cells.
# expect: vt
set swapped 0
foreach inst [[::flow::block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "swapped $swapped cells to SLVT"
