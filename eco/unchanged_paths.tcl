# Unchanged paths across an ECO

source $::env(REPO_ROOT)/flow/scripts/common.tcl

set in_db [::flow::env IN_DB]
set spef [::flow::env SPEF]
set sdc [::flow::env SDC]
set out [::flow::env OUT]
set paths_in [expr {[info exists ::env(PATHS_IN)] ? $::env(PATHS_IN) : ""}]
set ::cfg::threads [::flow::env THREADS 4]
set checks {slow max fast min fast max}
set start_time [clock seconds]

# Names one a line, as a dict, without the escapes that the database keeps
proc read_names {path} {
    set names [dict create]
    set fh [open $path]
    foreach line [split [read $fh] "\n"] {
        set name [string map {\\ ""} [string trim $line]]
        if {$name ne ""} { dict set names $name 1 }
    }
    close $fh
    return $names
}

# Pins of a path end: launch clock, data path, then capture clock
proc path_pins {end} {
    set pins [lreverse [[$end path] pins]]
    set capture [$end target_clk_path]
    if {$capture ne "NULL"} { lappend pins {*}[lreverse [$capture pins]] }
    return $pins
}

# Changed cells and touched nets that a path passes through
# Each pin's verdict is kept, since the clock trees are shared by most paths.
proc changed_on {pins} {
    set hits {}
    foreach pin $pins {
        if {![dict exists $::pin_hits $pin]} {
            set found {}
            if {![$pin is_top_level_port]} {
                set inst [string map {\\ ""} [get_full_name [$pin instance]]]
                if {[dict exists $::changed_cells $inst]} { lappend found $inst }
            }
            set net [$pin net]
            if {$net ne "NULL"} {
                set name [string map {\\ ""} [get_full_name $net]]
                if {[dict exists $::touched_nets $name]} { lappend found $name }
            }
            dict set ::pin_hits $pin $found
        }
        lappend hits {*}[dict get $::pin_hits $pin]
    }
    return [lsort -unique $hits]
}

# One output line: check, rank, pair, end edge, slack, note and route
proc path_row {check rank start end end_edge slack note pins} {
    set route [join [lmap pin $pins {get_full_name $pin}] " "]
    return [join [list $check $rank $start $end $end_edge $slack $note $route] \t]
}

# Read the changed cells and touched nets
set changed_cells [read_names [::flow::env CHANGED_CELLS]]
set touched_nets [read_names [::flow::env TOUCHED_NETS]]
set pin_hits [dict create]
puts "unchanged_paths: [dict size $changed_cells] changed cells, [dict size $touched_nets] touched nets listed"

# Load the database, its extraction and the constraints
::flow::load_db $in_db
read_spef -corner slow $spef
read_spef -corner fast $spef
::flow::read_constraints $sdc
puts "unchanged_paths: $in_db timed on $spef after [expr {[clock seconds] - $start_time}] s"

# Count the nets of changed cells as touched
# A resized cell loads its input nets and drives its output net anew, so
# those nets time differently even when their pins and wires stay.
set added 0
foreach inst [[::flow::block] getInsts] {
    if {![dict exists $changed_cells [::flow::plain_name $inst]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set name [string map {\\ ""} [$net getName]]
        if {![dict exists $touched_nets $name]} {
            dict set touched_nets $name 1
            incr added
        }
    }
}
puts "unchanged_paths: $added nets of changed cells added to the touched nets"

# Open the output
set fh [open $out w]
puts $fh "# unchanged paths of $in_db"
puts $fh [join {check rank startpoint endpoint end_edge slack_ps note route} \t]

# Before: find the worst paths clear of the change
if {$paths_in eq ""} {
    set count [::flow::env PATH_COUNT 5000]
    set keep [::flow::env KEEP 10]
    foreach {scene delay} $checks {
        set check $scene/$delay
        set ends [find_timing_paths -scenes $scene -path_delay $delay -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack]
        set walked 0
        set kept 0
        set first ""
        foreach end $ends {
            incr walked
            set pins [path_pins $end]
            if {[llength [changed_on $pins]]} continue
            incr kept
            set start [get_full_name [get_property $end startpoint]]
            set endpoint [get_full_name [get_property $end endpoint]]
            set edge [string map {^ rise v fall} [$end end_transition]]
            set slack [format %.2f [get_property $end slack]]
            if {$first eq ""} { set first $slack }
            puts $fh [path_row $check $kept $start $endpoint $edge $slack kept $pins]
            if {$kept == $keep} break
        }
        if {$kept == 0} { ::flow::fail "$check: none of [llength $ends] paths is clear of the change" }
        puts [format "unchanged_paths: %-9s %2d kept of %4d walked (%d found), worst %s ps, worst kept %s ps" \
                  $check $kept $walked [llength $ends] [format %.2f [get_property [lindex $ends 0] slack]] $first]
        if {$kept < $keep} { puts "unchanged_paths: $check has only $kept unchanged paths among [llength $ends]" }
    }
    close $fh
    puts "unchanged_paths: wrote $out after [expr {[clock seconds] - $start_time}] s"
    exit
}

# After: time the same pairs again
# The end edge is held, so that a pair is timed on the transition it was
# found on; the start is left free.
set fh_in [open $paths_in]
set lines [split [read $fh_in] "\n"]
close $fh_in
set timed 0
set untimed 0
set rerouted 0
set crossing 0
foreach line $lines {
    set fields [split $line \t]
    if {[llength $fields] < 8 || [string match #* $line] || [lindex $fields 0] eq "check"} continue
    lassign $fields check rank start endpoint edge before note route
    lassign [split $check /] scene delay
    set from [sta::find_pin $start]
    set to [sta::find_pin $endpoint]
    set ends {}
    if {$from ne "NULL" && $from ne "" && $to ne "NULL" && $to ne ""} {
        set ends [find_timing_paths -from $from -${edge}_to $to -scenes $scene -path_delay $delay]
    }
    if {![llength $ends]} {
        incr untimed
        puts $fh [join [list $check $rank $start $endpoint $edge untimed untimed ""] \t]
        puts "unchanged_paths: $check $start -> $endpoint: no path"
        continue
    }
    incr timed
    set end [lindex $ends 0]
    set pins [path_pins $end]
    set slack [format %.2f [get_property $end slack]]

    # Name what differs on the path
    set hits [changed_on $pins]
    set now [join [lmap pin $pins {get_full_name $pin}] " "]
    set note "same route"
    if {$now ne $route} {
        set note "new route"
        incr rerouted
    }
    if {[llength $hits]} {
        append note ", through [llength $hits] changed: [join [lrange $hits 0 2] {, }]"
        incr crossing
    }
    puts $fh [path_row $check $rank $start $endpoint $edge $slack $note $pins]
    puts [format "unchanged_paths: %-9s %2s %8s -> %8s ps  %s" $check $rank $before $slack $note]
}
close $fh
if {$timed + $untimed == 0} { ::flow::fail "$paths_in lists no path" }
puts "unchanged_paths: $timed timed, $untimed untimed, $rerouted on a new route, $crossing through changed logic"
puts "unchanged_paths: wrote $out after [expr {[clock seconds] - $start_time}] s"
