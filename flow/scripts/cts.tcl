# Clock tree stage

source $::env(REPO_ROOT)/flow/scripts/common.tcl
source $::env(REPO_ROOT)/flow/scripts/hold.tcl

set in_db [::flow::env IN_DB]
set out_db [::flow::env OUT_DB]
set sdc [::flow::env SDC]
set report [::flow::env REPORT]
set timing [::flow::env TIMING]

::flow::load_db $in_db
read_sdc $sdc
::flow::apply_dont_use
::set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $::cfg::min_signal_layer-$::cfg::max_signal_layer \
    -clock $::cfg::min_clock_layer-$::cfg::max_signal_layer

set block [::flow::block]
set start_count [llength [$block getInsts]]

# Place the root in the middle of the north band
set core [$block getCoreArea]
set band_bottom [$core yMin]
foreach inst [::flow::srams] {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
}
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {($band_bottom + [$core yMax]) / 2}]

set clk_net [[$block findBTerm clk] getNet]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$clk_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
# The root is a cell outside the tree builder's buffer list: a clock buffer
# of its own list on a net makes it skip that net as already built.
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clk_root_buf]
[$root findITerm A] connect $clk_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {$root_x - [[$root getMaster] getWidth] / 2}] $root_y
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus FIRM
puts [format "cts: root buffer at (%.2f, %.2f) um" \
    [::flow::um [lindex [$root getLocation] 0]] [::flow::um [lindex [$root getLocation] 1]]]

# Buffer the input ports that meet logic directly
# Sign-off wants a buffer at every switching port; placement left 22 inputs
# (redir_valid, req_valid and scan_in bits) driving logic or several loads
# (runs/r08). Each input whose only load is not a buffer, an inverter or a
# delay cell gets a buffer at its pin. The clock and the two test
# inputs, held by case analysis in one mode or both, are left alone.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
set port_buffer_cells {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk scan_en test_mode}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|INV|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set index [incr port_buffers]
    set buffer [odb::dbInst_create $block $port_buffer_master input_buffer_$index]
    set inner [odb::dbNet_create $block input_buffer_net_$index]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffer_cells $buffer
}

# Buffer the output ports
# The 11 scan_out bits came straight from a chain's last flop, and sign-off
# wants a buffer at every switching port (runs/r10). Each output whose
# driver is not already a buffer gets one at its pin; a tied output does
# not switch and keeps its tie cell.
set output_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} continue
    set index [incr output_buffers]
    set buffer [odb::dbInst_create $block $port_buffer_master output_buffer_$index]
    set inner [odb::dbNet_create $block output_buffer_net_$index]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffer_cells $buffer
}

# Timing repair would otherwise take the port buffers out again. Their
# supply pins are joined first: global_connect passes over do-not-touch
# cells.
global_connect
foreach buffer $port_buffer_cells {
    $buffer setDoNotTouch 1
}
detailed_placement
puts "cts: $port_buffers input ports and $output_buffers output ports buffered"

# Take the SRAM clock pins off the tree
# The tree builder gives macro sinks a tree of their own, which clocked the
# SRAMs well ahead of their flops. Their pins are hung back on their bank
# gates once the register tree is built.
set sram_clocks {}
foreach inst [::flow::srams] {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
}

# Upsize the bank gates
# An ICGx1 drives the SRAM's 25 fF clock pin with 150 ps of delay and
# 230 ps of slew. The bank gates alone become ICGx4; repair never picks a
# gate, since ICG* stays barred.
set bank_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach {iterm net} $sram_clocks {
    [[$net getFirstOutput] getInst] swapMaster $bank_gate_master
}

# Move each register clock gate to its registers
# Placed by wire length alone, a gate can sit far from the registers it
# clocks, which left 237 ps of slew on a gated net. Each gate moves to the
# middle of its sinks as an ICGx2, and the tree is built below it there.
set register_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set moved_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] || $master eq [$bank_gate_master getName]} continue
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    if {$sinks == 0} continue
    $inst swapMaster $register_gate_master
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    incr moved_gates
}
detailed_placement
puts "cts: $moved_gates register clock gates moved to their registers"

# Build the tree
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L

# Reconnect the SRAM clock pins
foreach {iterm net} $sram_clocks {
    $iterm connect $net
}

# Re-read the constraints for the built tree, on its parasitics
estimate_parasitics -placement
::flow::read_constraints $sdc

# Split the long leaf nets
# The update engine's registers sit by the tiles that they feed, so the leaf
# nets of its gated trees span up to 100 um, and 41 register clock pins came
# over the 60 ps limit at the typical corner after routing (runs/r08). A leaf
# net with a register pin over the target slew at the slow corner is cut in
# two at the median of its longer side, each half behind a buffer of its
# own at its centroid. The worst pin read 112 ps at the slow corner on
# placement parasitics and 128 ps at the typical corner on the routed
# extraction, so the target is 50 ps at the slow corner here.
proc split_leaf {net master} {
    set block [::flow::block]
    set points {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
    }
    if {[llength $points] < 2} { return 0 }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set half [expr {[llength $points] / 2}]
    foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
        set index [incr ::leaf_buffers]
        set buffer [odb::dbInst_create $block $master leaf_split_$index]
        set leaf [odb::dbNet_create $block leaf_split_net_$index]
        $leaf setSigType CLOCK
        set sx 0; set sy 0
        foreach point $group {
            lassign $point iterm x y
            $iterm disconnect
            $iterm connect $leaf
            incr sx $x; incr sy $y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
        $buffer setPlacementStatus PLACED
    }
    return 1
}
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaf_target 50.0
set leaf_buffers 0
set leaf_nets_split 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set over [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set pin [sta::find_pin "[::flow::plain_name $inst]/CLK"]
        if {[get_property $pin slew_max] > $leaf_target} {
            set net [[$inst findITerm CLK] getNet]
            dict set over [$net getName] $net
        }
    }
    if {[dict size $over] == 0} break
    dict for {name net} $over { incr leaf_nets_split [split_leaf $net $leaf_master] }
    detailed_placement
}
puts "cts: $leaf_nets_split leaf nets split with $leaf_buffers buffers"

# Delay the bank gates to the registers' arrival
# A bank gate drives only its SRAM, so the tree builder clocks it as a leaf
# and the SRAM fired up to 190 ps ahead of the flops, taking that time from
# the gate's enable path. Buffers in front of each bank gate's clock pin
# bring its SRAM to the flops' mean arrival at the slow corner.
proc delay_clock_pin {iterm master {prefix bank_clock_delay} {counter ::gate_buffers}} {
    set block [::flow::block]
    set index [incr $counter]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
}

proc late_arrival {inst pin} {
    return [get_property [sta::find_pin "[::flow::plain_name $inst]/$pin"] arrival_max_rise]
}
estimate_parasitics -placement
set flop_times {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend flop_times [late_arrival $inst CLK]
    }
}
set flop_mean [expr {[tcl::mathop::+ 0.0 {*}$flop_times] / [llength $flop_times]}]
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_step 25.0
set gate_buffers 0
for {set round 0} {$round < 16} {incr round} {
    set inserted 0
    foreach {iterm net} $sram_clocks {
        set sram [$iterm getInst]
        set gate [[$net getFirstOutput] getInst]
        if {$flop_mean - [late_arrival $sram clk] > $delay_step / 2} {
            delay_clock_pin [$gate findITerm CLK] $delay_cell
            incr inserted
        }
    }
    if {!$inserted} break
    estimate_parasitics -placement
}
set offsets {}
foreach {iterm net} $sram_clocks {
    lappend offsets [expr {[late_arrival [$iterm getInst] clk] - $flop_mean}]
}
puts [format "cts: %d buffers ahead of the bank gates, SRAMs %.1f to %+.1f ps from the flops' mean %.1f ps" \
    $gate_buffers [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $flop_mean]

detailed_placement

# Balance the port registers
# Sign-off holds every register on a port path to within 5% of the period
# (58.8 ps) of the mean arrival. The eight sweep_address registers came
# 62 ps late at the slow corner (runs/r10): the builder gave the eight
# sinks of their gate a two-level tree of their own, below five of its
# delay buffers. A port register more than port_target late whose gate
# clocks few sinks gets them all straight on the gate's output, which drops
# those levels; one more than port_target early gets a buffer ahead of its
# clock pin.
proc gate_above {inst} {
    set iterm [$inst findITerm CLK]
    while {1} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getInst] }
        if {![string match BUF* $master]} { return "" }
        set iterm [[$driver getInst] findITerm A]
    }
}
# The buffers and sink pins below a gate's output
proc gate_subtree {gate} {
    set buffers {}
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                # The builder's dummy loads are buffers with no output net
                lappend buffers $inst
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $buffers $sinks]
}
proc flatten_gate {gate} {
    lassign [gate_subtree $gate] buffers sinks
    set top [[$gate findITerm GCLK] getNet]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $top
    }
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    return [llength $buffers]
}
set port_target 30.0
set port_flatten_max 24
set port_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_gates_flattened 0
set port_buffers_removed 0
set port_delay_buffers 0
estimate_parasitics -placement
set port_registers [::flow::port_registers]
proc port_spread {registers mean} {
    set offsets [lmap inst $registers { expr {[late_arrival $inst CLK] - $mean} }]
    return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
lassign [port_spread $port_registers $flop_mean] low high
puts [format "cts: %d port registers, %+.1f to %+.1f ps from the flops' mean before balancing" \
    [llength $port_registers] $low $high]
set flattened {}
foreach inst $port_registers {
    set offset [expr {[late_arrival $inst CLK] - $flop_mean}]
    if {$offset > $port_target} {
        set gate [gate_above $inst]
        if {$gate eq "" || [dict exists $flattened [$gate getName]]} continue
        lassign [gate_subtree $gate] buffers sinks
        if {[llength $buffers] == 0 || [llength $sinks] > $port_flatten_max} continue
        dict set flattened [$gate getName] 1
        incr port_buffers_removed [flatten_gate $gate]
        incr port_gates_flattened
    } elseif {$offset < -$port_target} {
        delay_clock_pin [$inst findITerm CLK] $port_delay_master port_clock_delay ::port_delay_buffers
    }
}
estimate_parasitics -placement
lassign [port_spread $port_registers $flop_mean] low high
puts [format "cts: %d gates flattened (%d buffers removed), %d delay buffers; port registers %+.1f to %+.1f ps from the mean" \
    $port_gates_flattened $port_buffers_removed $port_delay_buffers $low $high]
detailed_placement

# Repair on the propagated clock
estimate_parasitics -placement
::flow::read_constraints $sdc
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
::flow::repair_design_free
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0

# Repair hold with margin
# The margin covers the few ps that a flat top sees worse. repair_timing
# updates required times after every move, about a second an endpoint
# here, and thousands of flops miss by a few ps: delay cells go in front of
# them in bulk first, and repair_timing takes what is left.
set hold_margin [::flow::env HOLD_MARGIN 5]
set before_hold [llength [$block getInsts]]
::flow::free_hold_cells
estimate_parasitics -placement
lassign [::hold::repair $hold_margin] added left
if {$left < 300} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
}

# Repair shift-mode hold
# Functional mode holds scan_en at 0, so the chains are not timed above.
# They get their own hold pass with both test inputs at 1, then functional
# mode is restored.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
lassign [::hold::repair $hold_margin] added left
if {$left < 300} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set hold_cells [expr {[llength [$block getInsts]] - $before_hold}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Write the stage results
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set fig [dict create]
dict set fig root_xy_um [format "%.2f %.2f" [::flow::um [lindex [$root getLocation] 0]] [::flow::um [lindex [$root getLocation] 1]]]
dict set fig input_port_buffers $port_buffers
dict set fig leaf_split_buffers $leaf_buffers
dict set fig cells_added [expr {[llength [$block getInsts]] - $start_count}]
dict set fig hold_cells_added $hold_cells
dict set fig setup_wns_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
dict set fig setup_tns_slow_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
dict set fig hold_wns_fast_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
dict set fig hold_wns_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
dict set fig hold_tns_fast_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]

report_clock_skew -setup -digits 1 > $timing
report_clock_skew -hold -digits 1 >> $timing
report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_cts -out_file [file rootname $report].cts.rpt

write_db $out_db
::flow::write_report $report $fig
dict for {key value} $fig { puts [format "cts: %-28s %s" $key $value] }
