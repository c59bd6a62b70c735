# Shared stage set-up

foreach var {FLOW_HOME REPO_ROOT} {
    if {![info exists ::env($var)] || $::env($var) eq ""} {
        error "environment variable $var is not set"
    }
}
source $::env(REPO_ROOT)/flow/settings.tcl

namespace eval ::flow {
    variable platform $::env(FLOW_HOME)/platforms/asap7
    variable vts {L R SL}
    variable stdcell_lib_groups {
        AO     211120 1
        INVBUF 220122 1
        OA     211120 1
        SEQ    220123 0
        SIMPLE 211120 1
    }
}

proc ::flow::env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "environment variable $name is not set"
    }
    return $default
}

# Standard-cell Liberty files of one process corner (SS or FF), the primary
# Vt first, so that its units (ps, fF) are the session's.
proc ::flow::stdcell_libs {corner} {
    variable platform
    variable vts
    variable stdcell_lib_groups
    set files {}
    foreach vt $vts {
        foreach {group date gz} $stdcell_lib_groups {
            set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib
            if {$gz} { append name .gz }
            lappend files $platform/lib/NLDM/$name
        }
    }
    return $files
}

proc ::flow::macro_lib {} {
    variable platform
    return $platform/lib/NLDM/fakeram_256x64.lib
}

proc ::flow::read_physical_libs {} {
    variable platform
    variable vts
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
}

# Two timing corners: slow (SS cells) for setup, fast (FF cells) for hold.
# The SRAM has one (typical) view, read into both.
proc ::flow::read_timing_libs {} {
    variable platform
    source $platform/liberty_suppressions.tcl
    # The SRAM's one view is read into both corners (STA-1140), and the fast
    # libraries differ from the slow ones in a few barred xp cells' arcs
    # (STA-1111).
    suppress_message STA 1140
    suppress_message STA 1111
    define_corners slow fast
    foreach {corner process} {slow SS fast FF} {
        foreach lib [stdcell_libs $process] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner [macro_lib]
    }
}

proc ::flow::set_parasitics {} {
    variable platform
    source $platform/setRC.tcl
    # The platform gives M8 and M9 no resistance; these are the extraction
    # rules' values, so that grid analysis can run.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    # Clock nets run on the upper layers; estimate them at M5's resistance.
    set_wire_rc -clock -layer M5
}

proc ::flow::start {} {
    set_thread_count $::cfg::threads
    read_physical_libs
    read_timing_libs
}

# Loads a database written by an earlier stage.
proc ::flow::load_db {path} {
    start
    read_db $path
    set_parasitics
}

proc ::flow::block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc ::flow::dbu {} {
    return [[block] getDbUnitsPerMicron]
}

proc ::flow::um {value} {
    return [expr {double($value) / [dbu]}]
}

proc ::flow::to_dbu {value} {
    return [expr {round($value * [dbu])}]
}

proc ::flow::snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc ::flow::snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Instance name without the escapes that Verilog names carry in the database.
proc ::flow::plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc ::flow::is_macro {inst} {
    return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

# The table index of an instance inside a tile, or -1.
proc ::flow::tile_of {inst} {
    if {[regexp {^g_table\[(\d+)\]\.u_tile\.} [plain_name $inst] -> t]} {
        return $t
    }
    return -1
}

# {table bank} of an SRAM instance, or {} for anything else.
proc ::flow::sram_slot {inst} {
    if {[regexp {^g_table\[(\d+)\]\.u_tile\.u_bank([01])\.u_ram$} [plain_name $inst] -> t b]} {
        return [list $t $b]
    }
    return {}
}

proc ::flow::srams {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[llength [sram_slot $inst]]} { lappend found $inst }
    }
    return $found
}

# Cells that count as logic: not macros, taps, fill or physical-only cells.
proc ::flow::is_logic_cell {inst} {
    set type [[$inst getMaster] getType]
    return [expr {$type eq "CORE"}]
}

proc ::flow::inst_area {inst} {
    set m [$inst getMaster]
    return [expr {[um [$m getWidth]] * [um [$m getHeight]]}]
}

# Writes a Tcl dict as JSON-like key = value lines, one a line, for reports.
proc ::flow::write_report {path pairs} {
    set fh [open $path w]
    foreach {key value} $pairs {
        puts $fh [format "%-32s %s" $key $value]
    }
    close $fh
}

proc ::flow::fail {message} {
    puts stderr "FLOW-FAIL: $message"
    exit 1
}

# The platform's cells kept out of synthesis stay out of repair too; the
# scan flops and clock gates are placed by the flow, never chosen by repair.
proc ::flow::apply_dont_use {} {
    ::set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Hold repair may use the delay cells that the list above bars.
proc ::flow::free_hold_cells {} {
    ::unset_dont_use $::cfg::hold_buffers
}

# Counts the markers in a detailed router's report
proc ::flow::router_markers {path} {
    if {![file exists $path]} {
        fail "the router wrote no report at $path"
    }
    set markers 0
    set fh [open $path]
    foreach line [split [read $fh] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $fh
    return $markers
}

# Fills the empty sites of every row and reconnects the supplies
proc ::flow::fill_rows {} {
    variable vts
    set fillers {}
    foreach vt $vts {
        lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
}

# Reads the constraints for a built tree
# The port budgets count from the register nearest the mean clock arrival,
# found when the SDC is read and on the parasitics of that moment. Sign-off
# reads the SDC on its own extraction with the clocks propagated, so every
# stage reads it again after the tree is built and after each change of
# parasitic source; read once on the bare database, the scan inputs had
# read 10 ps better hold in the flow than in sign-off (runs/r10).
proc ::flow::read_constraints {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Registers on a timed path from an input port (the clock aside) or to an
# output port: the port registers whose clock arrival sign-off holds to the
# mean. On the r10 layout this found the 204 that sign-off counts.
proc ::flow::port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ne "clk"} { lappend inputs $port }
    }
    set found [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set inst [[get_property $path endpoint] instance]
        if {$inst ne "NULL" && [regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $inst ref_name]]} {
            dict set found [get_full_name $inst] [sta::sta_to_db_inst $inst]
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1000000] {
        set pin [get_property $path startpoint]
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        if {[regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $inst ref_name]]} {
            dict set found [get_full_name $inst] [sta::sta_to_db_inst $inst]
        }
    }
    return [dict values $found]
}

# Repairs slew and load with both test inputs free
# Each mode holds scan_en and test_mode by case analysis, and repair_design
# passes over a net that the analysis holds constant. Sign-off still times
# their slew: the test_mode net reached the far tiles through an INVx1 and a
# BUFx2 at 710 ps (runs/r10). They are freed for the repair and held at 0
# again after it.
proc ::flow::repair_design_free {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $::cfg::slew_margin -cap_margin $::cfg::cap_margin
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
