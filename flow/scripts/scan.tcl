# Scan swap and stitching

namespace eval ::scan {}

proc ::scan::scan_masters {} {
    set names {}
    foreach {from to} $::cfg::scan_map { lappend names $to }
    return $names
}

proc ::scan::flops {} {
    set masters [scan_masters]
    set found {}
    foreach inst [[::flow::block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} { lappend found $inst }
    }
    return $found
}

# The net on a port, created when the port has none.
proc ::scan::port_net {name} {
    set block [::flow::block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { ::flow::fail "the design has no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc ::scan::iterm_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { ::flow::fail "[::flow::plain_name $inst] has no pin $pin" }
    return [$iterm getNet]
}

proc ::scan::swap_flops {} {
    set block [::flow::block]
    set map [dict create {*}$::cfg::scan_map]
    set se_net [port_net scan_en]
    # Flops that have no scan twin stop the flow: they would be left out of
    # every chain.
    set unmapped {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[dict exists $map $name]} continue
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* $name] && [lsearch -exact [scan_masters] $name] < 0
            && ![::flow::is_macro $inst]} {
            dict incr unmapped $name
        }
    }
    if {[dict size $unmapped]} {
        ::flow::fail "registers without a scan twin: $unmapped"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set from [[$inst getMaster] getName]
        if {![dict exists $map $from]} continue
        set master [[ord::get_db] findMaster [dict get $map $from]]
        if {$master eq "NULL"} { ::flow::fail "no cell [dict get $map $from]" }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [iterm_net $inst $pin] }
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$new findITerm $pin] connect $net }
        }
        [$new findITerm SE] connect $se_net
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# Position key along a serpentine: vertical strips west to east, upward in
# even strips and downward in odd ones.
proc ::scan::serpentine {flops strips} {
    set die [[::flow::block] getDieArea]
    set x0 [$die xMin]
    set width [expr {max(1, [$die xMax] - $x0)}]
    set keyed {}
    foreach inst $flops {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set strip [expr {min($strips - 1, int(double($x - $x0) / $width * $strips))}]
        set along [expr {$strip % 2 ? -$y : $y}]
        lappend keyed [list $strip $along $x $inst]
    }
    set ordered {}
    foreach item [lsort -command ::scan::compare_keys $keyed] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

proc ::scan::compare_keys {a b} {
    foreach i {0 1 2} {
        set d [expr {[lindex $a $i] - [lindex $b $i]}]
        if {$d != 0} { return [expr {$d < 0 ? -1 : 1}] }
    }
    return 0
}

# Stitches the chains; returns their lengths.
proc ::scan::stitch {} {
    set block [::flow::block]
    set flops [flops]
    set count [llength $flops]
    set chains $::cfg::scan_chains
    if {$count == 0} { ::flow::fail "no scan flops to stitch" }
    if {$count > $chains * $::cfg::scan_max_length} {
        ::flow::fail "$count scan flops exceed $chains chains of $::cfg::scan_max_length"
    }
    foreach inst $flops {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            ::flow::fail "scan flop [::flow::plain_name $inst] is not placed"
        }
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            ::flow::fail "scan flop [::flow::plain_name $inst] is already stitched"
        }
    }
    set ordered [serpentine $flops [expr {$chains / 2}]]
    set lengths {}
    for {set i 0} {$i < $chains} {incr i} {
        set from [expr {int(round(double($i) * $count / $chains))}]
        set to [expr {int(round(double($i + 1) * $count / $chains)) - 1}]
        set members [lrange $ordered $from $to]
        set prev [port_net "scan_in\[$i\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $prev
            set qn [$inst findITerm QN]
            set prev [$qn getNet]
            if {$prev eq "NULL"} {
                set prev [odb::dbNet_create $block "scan_q_[incr ::scan::new_nets]"]
                $qn connect $prev
            }
        }
        # The scan output leaves its tie (if any) for the chain's last stage.
        set out [$block findBTerm "scan_out\[$i\]"]
        if {$out eq "NULL"} { ::flow::fail "the design has no port scan_out\[$i\]" }
        set old [$out getNet]
        if {$old ne "NULL"} {
            $out disconnect
            drop_if_unloaded $old
        }
        $out connect $prev
        lappend lengths [llength $members]
    }
    puts "scan: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
    return $lengths
}

# Removes a net left with no load, and a tie cell that drove only it.
proc ::scan::drop_if_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$inst getITerms]] <= 3} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# Follows a net to the scan inputs it reaches, through buffers and
# inverters. Returns {SI iterms}.
proc ::scan::reached_scan_inputs {net {depth 0}} {
    set found {}
    if {$depth > 64} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && $master in [scan_masters]} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[reached_scan_inputs [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# Whether a net reaches the port through buffers and inverters only.
proc ::scan::reaches_port {net port {depth 0}} {
    if {$depth > 64} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                if {[reaches_port [$out getNet] $port [expr {$depth + 1}]]} { return 1 }
            }
        }
    }
    return 0
}

# Traces every chain from scan_in[i]: {i length end_port}; a chain that
# forks or stops before a scan output ends with an error text instead.
proc ::scan::trace {} {
    set block [::flow::block]
    set result {}
    for {set i 0} {$i < $::cfg::scan_chains} {incr i} {
        set bterm [$block findBTerm "scan_in\[$i\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend result [list $i 0 "scan_in\[$i\] drives nothing"]
            continue
        }
        set net [$bterm getNet]
        set length 0
        set seen {}
        set end ""
        while {1} {
            if {[reaches_port $net "scan_out\[$i\]"]} { set end "scan_out\[$i\]" }
            set sis [reached_scan_inputs $net]
            if {[llength $sis] == 0} {
                if {$end eq ""} { set end "stops after $length flops" }
                break
            }
            if {[llength $sis] > 1} { set end "forks after $length flops"; break }
            set inst [[lindex $sis 0] getInst]
            if {[dict exists $seen [$inst getName]]} { set end "loops"; break }
            dict set seen [$inst getName] 1
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} { set end "stops at an open QN"; break }
            set end ""
        }
        lappend result [list $i $length $end]
    }
    return $result
}

# Drives the loads of a net through buffers, one for each group of nearby
# loads, and returns the new buffers' input terms.
proc ::scan::buffer_groups {net loads master group_um prefix} {
    set block [::flow::block]
    set lib_master [[ord::get_db] findMaster $master]
    set grid [::flow::to_dbu $group_um]
    set groups [dict create]
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        set key "[expr {[$box xMin] / $grid}] [expr {[$box yMin] / $grid}]"
        dict lappend groups $key $iterm
    }
    set inputs {}
    dict for {key members} $groups {
        # Split a crowded group so that no buffer drives over 32 loads
        set members [lsort -command ::scan::compare_x $members]
        for {set start 0} {$start < [llength $members]} {incr start 32} {
            set chunk [lrange $members $start [expr {$start + 31}]]
            set index [incr ::scan::enable_buffers]
            set buffer [odb::dbInst_create $block $lib_master "${prefix}_$index"]
            set out [odb::dbNet_create $block "${prefix}_net_$index"]
            set x 0
            set y 0
            foreach iterm $chunk {
                set box [[$iterm getInst] getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                $iterm disconnect
                $iterm connect $out
            }
            $buffer setLocation [expr {$x / [llength $chunk]}] [expr {$y / [llength $chunk]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm Y] connect $out
            [$buffer findITerm A] connect $net
            lappend inputs [$buffer findITerm A]
        }
    }
    return $inputs
}

proc ::scan::compare_x {a b} {
    set ax [[[$a getInst] getBBox] xMin]
    set bx [[[$b getInst] getBBox] xMin]
    return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

# Builds a two-level buffer tree on scan_en. Both modes hold scan_en
# constant, so repair_design leaves its 8,000 loads on one net, and freed it
# builds a serial chain of over 300 buffers. The tree keeps every load
# within a few buffers of the pin.
proc ::scan::buffer_enable {} {
    set ::scan::enable_buffers 0
    set net [port_net scan_en]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set leaves [buffer_groups $net $loads BUFx4_ASAP7_75t_R 12.0 scan_en_leaf]
    set trunks [buffer_groups $net $leaves BUFx12f_ASAP7_75t_R 60.0 scan_en_trunk]
    puts "scan_en: [llength $loads] loads, [llength $leaves] leaf and [llength $trunks] trunk buffers"
}
