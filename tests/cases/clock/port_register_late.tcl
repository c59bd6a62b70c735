# Port register behind delay cells
# expect: port_skew
set register [lindex [::flow::port_registers] 0]
set clock_pin [$register findITerm CLK]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
puts "clock_report: three delay cells ahead of [::flow::plain_name $register]/CLK"

# Chain the cells ahead of the clock pin
foreach index {1 2 3} {
    set cell [odb::dbInst_create [::flow::block] $master late_clock_$index]
    set net [odb::dbNet_create [::flow::block] late_clock_net_$index]
    $net setSigType CLOCK
    [$cell findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[$register getLocation]
    $cell setPlacementStatus PLACED
}
estimate_parasitics -placement
