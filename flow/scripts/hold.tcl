# Hold repair in bulk

namespace eval ::hold {
    # Delay cells, longest first, with their delay in ps at the fast corner
    # into a flop's pin, and at the slow corner into 10 fF after a slow edge
    # (the setup side is judged on the longer figure).
    variable cells {
        HB4xp67_ASAP7_75t_L 29 64
        HB3xp67_ASAP7_75t_L 22 51
        HB2xp67_ASAP7_75t_L 16 39
        HB1xp67_ASAP7_75t_L 11 28
    }
    variable count 0
    # Parasitics after each round; empty inside an incremental global
    # route, where the router keeps the wires' state.
    variable estimate -placement
}

# Timing endpoints that can take a delay cell in front of them: data and scan
# inputs of flops, clock-gate enables and SRAM inputs.
proc ::hold::endpoints {} {
    set found {}
    foreach inst [[::flow::block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
            set names {D SI}
        } elseif {[string match ICG* $master]} {
            set names {ENA}
        } elseif {[::flow::is_macro $inst]} {
            set names {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
                    lappend names [[$iterm getMTerm] getName]
                }
            }
        } else {
            continue
        }
        foreach name $names {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend found $iterm }
        }
    }
    return $found
}

proc ::hold::insert {iterm master} {
    variable count
    set block [::flow::block]
    incr count
    while {[$block findInst hold_delay_$count] ne "NULL" || [$block findNet hold_delay_net_$count] ne "NULL"} {
        incr count
    }
    # Instances and nets share one namespace in Verilog, so their names differ
    set cell [odb::dbInst_create $block $master hold_delay_$count]
    set net [odb::dbNet_create $block hold_delay_net_$count]
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$cell findITerm A] connect $source
    [$cell findITerm Y] connect $net
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

# Puts delay cells in front of every endpoint whose hold slack is under the
# margin, one a round, the longest cell that the hold need and the setup
# slack both allow, and times the design again after each round. Returns
# the cells added and the endpoints still under the margin.
proc ::hold::repair {margin {rounds 10}} {
    variable cells
    variable estimate
    set db [ord::get_db]
    set endpoints [endpoints]
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set inserted 0
        set blocked 0
        set short 0
        set worst 0.0
        foreach iterm $endpoints {
            set pin [sta::find_pin "[::flow::plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
            set hold [get_property $pin slack_min]
            if {$hold eq "" || abs($hold) > 1e6 || $hold >= $margin} continue
            incr short
            set worst [expr {min($worst, $hold)}]
            set setup [get_property $pin slack_max]
            if {$setup eq "" || abs($setup) > 1e6} { set setup 1e6 }
            set need [expr {$margin - $hold}]
            set choice ""
            foreach {name fast slow} $cells {
                if {$setup - $slow < 10} continue
                set choice $name
                if {$fast <= $need} break
            }
            if {$choice eq ""} {
                incr blocked
                continue
            }
            insert $iterm [$db findMaster $choice]
            incr inserted
        }
        puts [format "hold: round %d, worst %.1f ps, %d cells added, %d endpoints held back by setup" \
            $round $worst $inserted $blocked]
        if {!$inserted} break
        incr added $inserted
        if {$estimate ne ""} { estimate_parasitics $estimate }
    }
    return [list $added $short]
}
