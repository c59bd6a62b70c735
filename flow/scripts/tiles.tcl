# Table tiles

namespace eval ::tiles {}

proc ::tiles::macro_size {} {
    set m [[ord::get_db] findMaster fakeram_256x64]
    if {$m eq "NULL"} { ::flow::fail "fakeram_256x64 has no LEF" }
    return [list [::flow::um [$m getWidth]] [::flow::um [$m getHeight]]]
}

# Std-cell area of the netlist, and of each table's own logic. Flat
# synthesis keeps the names of registers and macros only, so a table's logic
# is found by connectivity: the combinational cells in the fan-in of that
# table's registers, clock gates and SRAM inputs, and of no other table's.
proc ::tiles::cell_areas {} {
    set block [::flow::block]
    set total 0.0
    set sinks {}
    set tile_flops {}
    set scan_map [dict create {*}$::cfg::scan_map]
    foreach inst [$block getInsts] {
        set t [::flow::tile_of $inst]
        if {![::flow::is_macro $inst]} {
            set total [expr {$total + [::flow::inst_area $inst]}]
        }
        if {$t < 0} continue
        set master [$inst getMaster]
        if {[::flow::is_macro $inst] || [$master isSequential]} {
            dict lappend sinks $t $inst
            if {[dict exists $scan_map [$master getName]]} { dict incr tile_flops $t }
        }
    }
    # owner: inst name -> table, or -2 once two tables share it.
    set owner {}
    dict for {t insts} $sinks {
        set todo {}
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend todo [$iterm getNet] }
            }
            if {![::flow::is_macro $inst]} {
                set name [$inst getName]
                if {![dict exists $owner $name]} { dict set owner $name [list $t $inst] }
            }
        }
        set seen {}
        while {[llength $todo]} {
            set net [lindex $todo end]
            set todo [lrange $todo 0 end-1]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            if {[$net getSigType] in {CLOCK POWER GROUND}} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [::flow::is_macro $inst]} continue
                set name [$inst getName]
                if {[dict exists $owner $name]} {
                    lassign [dict get $owner $name] o
                    if {$o == $t || $o == -2} continue
                    share owner $inst
                    continue
                }
                dict set owner $name [list $t $inst]
                foreach in [$inst getITerms] {
                    if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend todo [$in getNet] }
                }
            }
        }
    }
    set per_tile {}
    dict for {name entry} $owner {
        lassign $entry t inst
        if {$t < 0} continue
        set sum [expr {[dict exists $per_tile $t] ? [dict get $per_tile $t] : 0.0}]
        dict set per_tile $t [expr {$sum + [::flow::inst_area $inst]}]
    }
    return [list $total $per_tile $tile_flops]
}

# Marks a cell and its owned fan-in as shared between tables.
proc ::tiles::share {owner_var inst} {
    upvar 1 $owner_var owner
    set todo [list $inst]
    while {[llength $todo]} {
        set inst [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        set name [$inst getName]
        if {![dict exists $owner $name]} continue
        if {[lindex [dict get $owner $name] 0] == -2} continue
        dict set owner $name [list -2 $inst]
        foreach in [$inst getITerms] {
            if {![$in isInputSignal] || [$in getNet] eq "NULL"} continue
            foreach drv [[$in getNet] getITerms] {
                if {[$drv isOutputSignal]} { lappend todo [$drv getInst] }
            }
        }
    }
}

proc ::tiles::master_area {name} {
    set m [[ord::get_db] findMaster $name]
    if {$m eq "NULL"} { ::flow::fail "no cell $name" }
    return [expr {[::flow::um [$m getWidth]] * [::flow::um [$m getHeight]]}]
}

# Area that scan insertion adds to one flop (the largest step in the map).
proc ::tiles::scan_growth {} {
    set growth 0.0
    foreach {from to} $::cfg::scan_map {
        set growth [expr {max($growth, [master_area $to] - [master_area $from])}]
    }
    return $growth
}

# Tile rows for a table count, alternatives after the first.
proc ::tiles::row_options {n} {
    set options {}
    if {[dict exists $::cfg::tile_rows $n]} {
        lappend options [dict get $::cfg::tile_rows $n]
    }
    foreach rows {2 3 4} {
        set per [expr {int(ceil(double($n) / $rows))}]
        set counts {}
        set left $n
        for {set r 0} {$r < $rows} {incr r} {
            set c [expr {min($per, $left)}]
            lappend counts $c
            set left [expr {$left - $c}]
        }
        if {[lsearch -exact $options $counts] < 0 && [lindex $counts end] > 0} {
            lappend options $counts
        }
    }
    return $options
}

# Computes the outline and every macro's place. Fails when no arrangement
# fits the outline at the channel minimum.
proc ::tiles::plan {} {
    lassign [macro_size] mw mh
    set srams [::flow::srams]
    set n_tables [expr {[llength $srams] / 2}]
    if {$n_tables < 1 || [llength $srams] != 2 * $n_tables} {
        ::flow::fail "found [llength $srams] SRAMs named g_table\[t\].u_tile.u_bank{0,1}.u_ram; expected two a table"
    }
    foreach inst [[::flow::block] getInsts] {
        if {[::flow::is_macro $inst] && ![llength [::flow::sram_slot $inst]]} {
            ::flow::fail "macro [::flow::plain_name $inst] is not a tile bank"
        }
    }

    lassign [cell_areas] sc_area tile_area tile_flops
    set macro_area [expr {[llength $srams] * $mw * $mh}]
    set core_target [expr {($sc_area + $macro_area) / $::cfg::utilization}]

    # Die of the given aspect whose core (die less the margin) has the area.
    set m $::cfg::core_margin
    set a [expr {1.0 / $::cfg::aspect}]
    set b [expr {-2.0 * $m * (1.0 + $a)}]
    set c [expr {4.0 * $m * $m - $core_target}]
    set die_w [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set core_w [expr {$die_w - 2.0 * $m}]
    set core_h [expr {$die_w / $::cfg::aspect - 2.0 * $m}]
    # Core width on the 0.432 um grid (sites and M5 tracks), height on the
    # 2.16 um grid (rows and M4 tracks).
    set core_w [expr {round($core_w / 0.432) * 0.432}]
    set core_h [expr {round($core_h / 2.16) * 2.16}]
    set die_w [expr {$core_w + 2.0 * $m}]
    set die_h [expr {$core_h + 2.0 * $m}]

    # Channel need of each tile: its logic, scan growth and hold cells at the
    # channel density, over the tile row's height, plus the keep-outs.
    set row_pitch [::flow::snap_up [expr {$mh + 0.01}] $::cfg::macro_grid_y]
    set hold_area [expr {$::cfg::hold_cells_per_input * $::cfg::sram_inputs * 2 \
        * [master_area $::cfg::hold_cell]}]
    set growth [scan_growth]
    set need_max 0.0
    set need {}
    for {set t 0} {$t < $n_tables} {incr t} {
        set logic [expr {[dict exists $tile_area $t] ? [dict get $tile_area $t] : 0.0}]
        set flops [expr {[dict exists $tile_flops $t] ? [dict get $tile_flops $t] : 0}]
        set cells [expr {$logic + $hold_area + $flops * $growth}]
        set width [expr {$cells / ($::cfg::channel_density * $row_pitch) + 2.0 * $::cfg::halo_x}]
        set width [expr {max($width, $::cfg::channel_min)}]
        dict set need $t [list $logic $flops $cells $width]
        set need_max [expr {max($need_max, $width)}]
    }

    # Arrangements in order of preference, the nominal rows first:
    #  1. channels that meet the need (channel_density) and a north band of
    #     north_band_min;
    #  2. the nominal rows with narrower channels, as long as the densest
    #     channel stays within channel_density_max;
    #  3. the outline wins: other rows, whose channels meet the need, with the
    #     tallest north band (at least north_band_floor);
    #  4. the widest channels at or above channel_min.
    set worst_cells 0.0
    dict for {t v} $need { set worst_cells [expr {max($worst_cells, [lindex $v 2])}] }
    set tried {}
    set options {}
    foreach rows [row_options $n_tables] {
        set cols [tcl::mathfunc::max {*}$rows]
        set pitch [::flow::snap_down [expr {$core_w / $cols}] $::cfg::macro_grid_x]
        set bank1_off [::flow::snap_down [expr {$pitch - $mw}] $::cfg::macro_grid_x]
        set channel [expr {$bank1_off - $mw}]
        set band [expr {$core_h - [llength $rows] * $row_pitch}]
        set usable [expr {($channel - 2.0 * $::cfg::halo_x) * $row_pitch}]
        set density [expr {$usable > 0 ? $worst_cells / $usable : 1e9}]
        lappend tried [format "%s: channel %.2f um (density %.2f), north band %.2f um" \
            [join $rows +] $channel $density $band]
        lappend options [list $rows $cols $pitch $bank1_off $channel $band $density]
    }
    set chosen {}
    set arrangement nominal
    set nominal [lindex $options 0]
    lassign $nominal rows cols pitch bank1_off channel band density
    if {$channel >= $need_max && $band >= $::cfg::north_band_min} {
        set chosen $nominal
    } elseif {$channel >= $::cfg::channel_min && $band >= $::cfg::north_band_min
              && $density <= $::cfg::channel_density_max} {
        set chosen $nominal
        set arrangement [format "nominal, channels narrower than their need (density up to %.2f)" $density]
    }
    if {![llength $chosen]} {
        set best_band -1
        foreach option [lrange $options 1 end] {
            lassign $option rows cols pitch bank1_off channel band density
            if {$channel >= $need_max && $band >= $::cfg::north_band_floor && $band > $best_band} {
                set chosen $option
                set best_band $band
            }
        }
        set arrangement "north band under [format %.0f $::cfg::north_band_min] um"
    }
    if {![llength $chosen]} {
        set best_channel -1
        foreach option $options {
            lassign $option rows cols pitch bank1_off channel band density
            if {$channel >= $::cfg::channel_min && $band >= $::cfg::north_band_floor
                && $channel > $best_channel} {
                set chosen $option
                set best_channel $channel
            }
        }
        set arrangement "channels under their need of [format %.2f $need_max] um"
    }
    if {![llength $chosen]} {
        ::flow::fail "no tile arrangement fits the outline ([join $tried {; }])"
    }
    lassign $chosen rows cols pitch bank1_off channel band density
    if {$rows ne [lindex [row_options $n_tables] 0]} {
        append arrangement "; rows [join $rows +] in place of [join [lindex [row_options $n_tables] 0] +]"
    }

    set cx0 $m
    set cy0 $m
    set tiles {}
    set t 0
    set r 0
    foreach count $rows {
        set y [expr {$cy0 + $r * $row_pitch}]
        for {set col 0} {$col < $count} {incr col} {
            set x [expr {$cx0 + $col * $pitch}]
            set x1 [expr {$x + $bank1_off}]
            dict set tiles $t [dict create row $r col $col \
                bank0 [list $x $y MY] bank1 [list $x1 $y R0] \
                channel [list [expr {$x + $mw}] $y $x1 [expr {$y + $row_pitch}]]]
            incr t
        }
        incr r
    }
    set band_y [expr {$cy0 + [llength $rows] * $row_pitch}]

    set figures [dict create \
        tables $n_tables \
        stdcell_area_um2 [format %.2f $sc_area] \
        macro_area_um2 [format %.2f $macro_area] \
        die_um [format "%.3f x %.3f" $die_w $die_h] \
        core_um [format "%.3f x %.3f" $core_w $core_h] \
        start_utilization [format %.4f [expr {($sc_area + $macro_area) / ($core_w * $core_h)}]] \
        tile_rows [join $rows +] \
        arrangement $arrangement \
        tile_pitch_um [format %.3f $pitch] \
        tile_row_pitch_um [format %.3f $row_pitch] \
        channel_um [format %.3f $channel] \
        channel_need_um [format %.3f $need_max] \
        channel_density_planned [format %.3f $density] \
        north_band_um [format %.3f $band] \
        arrangements_tried [join $tried {; }]]
    dict for {t v} $need {
        lassign $v logic flops cells width
        dict set figures tile${t}_need [format "logic %.1f um2, %d flops, with hold and scan %.1f um2, channel %.2f um" \
            $logic $flops $cells $width]
    }
    return [dict create die [list 0 0 $die_w $die_h] \
        core [list $cx0 $cy0 [expr {$cx0 + $core_w}] [expr {$cy0 + $core_h}]] \
        tiles $tiles band_y $band_y row_pitch $row_pitch figures $figures]
}

proc ::tiles::apply {plan} {
    lassign [dict get $plan die] dx0 dy0 dx1 dy1
    lassign [dict get $plan core] cx0 cy0 cx1 cy1
    initialize_floorplan -die_area [list $dx0 $dy0 $dx1 $dy1] \
        -core_area [list $cx0 $cy0 $cx1 $cy1] -site asap7sc7p5t
    source $::flow::platform/openRoad/make_tracks.tcl

    set by_slot {}
    foreach inst [::flow::srams] { dict set by_slot [::flow::sram_slot $inst] $inst }
    dict for {t tile} [dict get $plan tiles] {
        foreach bank {0 1} {
            set inst [dict get $by_slot [list $t $bank]]
            lassign [dict get $tile bank$bank] x y orient
            place_macro -macro_name [$inst getName] -location [list $x $y] \
                -orientation $orient -exact
            $inst setPlacementStatus FIRM
            set box [$inst getBBox]
            set got [list [::flow::um [$box xMin]] [::flow::um [$box yMin]]]
            if {abs([lindex $got 0] - $x) > 1e-6 || abs([lindex $got 1] - $y) > 1e-6} {
                ::flow::fail "[::flow::plain_name $inst] went to $got, not $x $y"
            }
        }
    }
}

# Channel rectangles {table {x0 y0 x1 y1}} as laid out, read back from the
# macros' places (so that later stages need no plan).
proc ::tiles::channels {} {
    set by_slot {}
    foreach inst [::flow::srams] { dict set by_slot [::flow::sram_slot $inst] [$inst getBBox] }
    set result {}
    set t 0
    while {[dict exists $by_slot [list $t 0]]} {
        set b0 [dict get $by_slot [list $t 0]]
        set b1 [dict get $by_slot [list $t 1]]
        dict set result $t [list [::flow::um [$b0 xMax]] [::flow::um [$b0 yMin]] \
            [::flow::um [$b1 xMin]] [::flow::um [$b1 yMax]]]
        incr t
    }
    return $result
}
