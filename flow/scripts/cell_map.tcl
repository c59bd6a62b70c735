# Cell map dump

source $::env(REPO_ROOT)/flow/scripts/common.tcl

set in_db [::flow::env IN_DB]
set out [::flow::env OUT]
set base_db [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : ""}]
set changed_list [expr {[info exists ::env(CHANGED)] ? $::env(CHANGED) : ""}]

# A picture needs no parallel work, and the stage runs beside routing jobs.
set ::cfg::threads [::flow::env THREADS 2]
::flow::load_db $in_db
set block [::flow::block]
puts "cell_map: read $in_db"

# Name the unit of a cell
# Buffers inserted by the flow carry the name of the step that made them.
set buffer_pattern {^(clkbuf|clkload|clk_root_buf|delaybuf|hold_delay|place|wire|rebuffer|load_slew|max_cap|input_buffer|output_buffer|scan_en_leaf|scan_en_trunk|leaf_split|bank_clock_delay|port_clock_delay|split)}
proc unit_by_name {name} {
    if {[regexp {^g_table\[(\d+)\]\.u_tile\.} $name -> table]} {
        return tile$table
    }
    if {[regexp $::buffer_pattern $name]} {
        return buffers
    }
    if {[regexp {^u_([a-z]+)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {\$_[A-Z]+} $name]} {
        return top
    }
    return ""
}

# Classify the instances
set cells {}
set macros {}
set seeds {}
array set unit {}
foreach inst [$block getInsts] {
    if {[::flow::is_macro $inst]} {
        lappend macros $inst
        set slot [::flow::sram_slot $inst]
        if {[llength $slot]} {
            set unit($inst) tile[lindex $slot 0]
            lappend seeds $inst
        }
        continue
    }
    if {![::flow::is_logic_cell $inst]} continue
    lappend cells $inst
    set name_unit [unit_by_name [::flow::plain_name $inst]]
    if {$name_unit ne "" && $name_unit ne "buffers"} {
        set unit($inst) $name_unit
        lappend seeds $inst
    } elseif {$name_unit eq "buffers"} {
        set buffer($inst) 1
    }
}
puts "cell_map: [llength $cells] logic cells, [llength $macros] macros, [llength $seeds] cells and SRAMs named by unit"

# Give unnamed gates the unit of the nearest named cell
# Synthesis names most gates by number only. Each takes the unit of the named
# register or SRAM fewest nets away. Clock nets and nets of more than
# fanout_limit pins are not walked: a broadcast net would hand whole regions
# to whichever unit reached it first.
set fanout_limit 32
set frontier $seeds
set steps 0
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        set reached $unit($inst)
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [info exists walked($net)]} continue
            set walked($net) 1
            if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fanout_limit} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[info exists unit($neighbour)]} continue
                set unit($neighbour) $reached
                lappend next $neighbour
            }
        }
    }
    set frontier $next
    incr steps
}
puts "cell_map: netlist walk took $steps steps"

# Collect the changed cells
array set change {}
if {$base_db ne ""} {
    puts "cell_map: reading $base_db for comparison"
    set base [odb::dbDatabase_create]
    odb::read_db $base $base_db
    foreach inst [[[$base getChip] getBlock] getInsts] {
        set base_master([$inst getName]) [[$inst getMaster] getName]
    }
    odb::dbDatabase_destroy $base
    foreach inst $cells {
        set name [$inst getName]
        if {![info exists base_master($name)]} {
            set change($inst) added
        } elseif {$base_master($name) ne [[$inst getMaster] getName]} {
            set change($inst) resized
        }
    }
    array unset base_master
    puts "cell_map: [array size change] cells changed against $base_db"
}
if {$changed_list ne ""} {
    set fh [open $changed_list]
    set listed [split [string trim [read $fh]] "\n"]
    close $fh
    set missing 0
    foreach name $listed {
        set name [string trim $name]
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [regsub -all {([\[\]])} $name {\\\1}]]
        }
        if {$inst eq "NULL"} {
            incr missing
            continue
        }
        if {![info exists change($inst)]} { set change($inst) listed }
    }
    puts "cell_map: [llength $listed] names in $changed_list, $missing not in the database"
}

# Write the dump
set counts {}
set fh [open $out w]
puts $fh "# Cell map of $in_db, written by flow/scripts/cell_map.tcl; boxes in um"
puts $fh "source,$in_db"
if {$base_db ne ""} { puts $fh "base,$base_db" }
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $fh [format "%s,%.3f,%.3f,%.3f,%.3f" $kind \
        [::flow::um [$box xMin]] [::flow::um [$box yMin]] [::flow::um [$box xMax]] [::flow::um [$box yMax]]]
}
foreach inst $macros {
    set box [$inst getBBox]
    puts $fh [format "macro,%s,%.3f,%.3f,%.3f,%.3f" [::flow::plain_name $inst] \
        [::flow::um [$box xMin]] [::flow::um [$box yMin]] [::flow::um [$box xMax]] [::flow::um [$box yMax]]]
}
foreach inst $cells {
    if {[info exists buffer($inst)]} {
        set cell_unit buffers
    } elseif {[info exists unit($inst)]} {
        set cell_unit $unit($inst)
    } else {
        set cell_unit other
    }
    set cell_change [expr {[info exists change($inst)] ? $change($inst) : ""}]
    dict incr counts $cell_unit
    if {$cell_change ne ""} { dict incr counts $cell_change }
    set box [$inst getBBox]
    puts $fh [format "cell,%s,%s,%.3f,%.3f,%.3f,%.3f" $cell_unit $cell_change \
        [::flow::um [$box xMin]] [::flow::um [$box yMin]] [::flow::um [$box xMax]] [::flow::um [$box yMax]]]
}
close $fh

# Report the counts
foreach key [lsort -dictionary [dict keys $counts]] {
    puts [format "cell_map:   %-10s %6d" $key [dict get $counts $key]]
}
puts "cell_map: wrote $out"
