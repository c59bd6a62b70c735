# Clock tree report, one mode and one corner

source $::env(REPO_ROOT)/flow/scripts/common.tcl

set in_db [::flow::env IN_DB]
set mode [::flow::env MODE]
set corner [::flow::env CORNER]
set sdc [::flow::env SDC]
set report [::flow::env REPORT]

# Load one corner only
# With both corners in one session a pin's arrival is the worst of the two,
# so each corner gets a session of its own, as at sign-off.
set_thread_count $::cfg::threads
::flow::read_physical_libs
source $::flow::platform/liberty_suppressions.tcl
suppress_message STA 1140
foreach lib [::flow::stdcell_libs [dict get {slow SS fast FF} $corner]] {
    read_liberty $lib
}
read_liberty [::flow::macro_lib]
read_db $in_db
::flow::set_parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Let the clock through the gates in shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, and
# shift mode holds scan_en at 1, which would leave every gated register
# unclocked here. The constant is moved from the port to the scan flops' SE
# pins, so the gates see a free SE and the registers their real arrival.
set gates_freed 0
if {[sta::pin_case_logic_value [sta::find_pin scan_en]] eq "1"} {
    set gates_freed 1
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
    puts "clock_report: scan_en held at 1 on the scan flops' SE pins only"
}

if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
    puts "clock_report: case $::env(CLOCK_CASE)"
    source $::env(CLOCK_CASE)
}

set block [::flow::block]
set results {}
set failed 0
proc result {key value} {
    upvar #0 results results
    dict set results $key $value
    puts [format "clock_report: %-30s %s" $key $value]
}
proc check {name ok detail} {
    upvar #0 failed failed
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}
proc sta_pin {iterm} {
    return [sta::find_pin "[::flow::plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
}

# Midway between the early and the late rise arrival, in ps; empty where
# the clock does not reach (a stopped gate).
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
        return ""
    }
    return [expr {($late + $early) / 2.0}]
}

proc stats {values} {
    set n [llength $values]
    set sum [tcl::mathop::+ 0.0 {*}$values]
    return [list $n [expr {$sum / $n}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Collect register and SRAM arrivals
set register_arrival {}
set sram_arrival {}
set stopped 0
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        set time [arrival [sta_pin [$inst findITerm CLK]]]
        if {$time eq ""} { incr stopped; continue }
        dict set register_arrival [$inst getName] $time
    } elseif {[llength [::flow::sram_slot $inst]]} {
        set time [arrival [sta_pin [$inst findITerm clk]]]
        if {$time ne ""} { dict set sram_arrival [$inst getName] $time }
    }
}
if {![dict size $register_arrival]} {
    ::flow::fail "no register has a propagated clock arrival"
}

# Report skew and insertion delay at the registers
lassign [stats [dict values $register_arrival]] count mean low high
set register_mean $mean
result parasitics $parasitics
result registers $count
result registers_unclocked $stopped
result insertion_mean_ps [format %.1f $mean]
result insertion_min_ps [format %.1f $low]
result insertion_max_ps [format %.1f $high]
result register_skew_ps [format %.1f [expr {$high - $low}]]

# Compare the mean with sign-off's
# The SDC sources the sign-off helpers for its port budgets. Their mean must
# match the one above, or the port figure below is not sign-off's.
set clock [lindex [all_clocks] 0]
if {[info commands mean_clock_arrival] eq ""} {
    check arrival_mean 0 "the SDC does not source the sign-off clock arrival helpers"
} else {
    set signoff_mean [mean_clock_arrival [get_name $clock]]
    result signoff_mean_ps [format %.1f $signoff_mean]
    check arrival_mean [expr {abs($signoff_mean - $register_mean) < 0.1}] \
        [format "mean register arrival %.1f ps, sign-off's %.1f ps" $register_mean $signoff_mean]
}

if {[dict size $sram_arrival]} {
    lassign [stats [dict values $sram_arrival]] count mean low high
    result srams_clocked $count
    result sram_arrival_min_ps [format %.1f $low]
    result sram_arrival_max_ps [format %.1f $high]
    result sram_offset_from_registers_ps [format %+.1f [expr {$mean - $register_mean}]]
} else {
    result srams_clocked 0
}

# Report the port registers
# Sign-off holds every register on a timed path from an input port or to an
# output port, through any depth of logic, to 5% of the period from the mean
# arrival of all registers. In shift mode sign-off sees only the few ungated
# registers clocked. Here the port registers are found with the gates freed.
set port_limit [expr {0.05 * [get_property $clock period]}]
set port_offsets {}
foreach inst [::flow::port_registers] {
    set time [dict get $register_arrival [$inst getName]]
    dict set port_offsets [::flow::plain_name $inst] [expr {$time - $register_mean}]
}
result port_registers [dict size $port_offsets]
if {[dict size $port_offsets]} {
    set ranked [lsort -real -decreasing -index 1 [lmap {name offset} $port_offsets { list $name [expr {abs($offset)}] }]]
    lassign [lindex $ranked 0] worst port_skew
    lassign [stats [dict values $port_offsets]] count mean low high
    result port_offset_min_ps [format %+.1f $low]
    result port_offset_max_ps [format %+.1f $high]
    result port_skew_ps [format %.1f $port_skew]
    result port_skew_register $worst
    result port_skew_limit_ps [format %.1f $port_limit]
    check port_skew [expr {$port_skew <= $port_limit}] \
        [format "%d port registers, worst %s at %.1f ps from the mean arrival (limit %.1f)" \
            $count $worst $port_skew $port_limit]
} else {
    check port_skew 0 "no port register found"
}

# Walk the clock network from the clk port
set tree_pins {}
set seen {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend tree_pins $iterm
        set inst [$iterm getInst]
        if {[is_register $inst] || [::flow::is_macro $inst]} continue
        set output [$inst getFirstOutput]
        if {$output ne "NULL"} {
            lappend tree_pins $output
            lappend nets [$output getNet]
        }
    }
}
result clock_tree_pins [llength $tree_pins]

# Check the slew on the clock network
# The limit is the SDC's clock-path max transition; CLOCK_SLEW_LIMIT_PS
# replaces it.
set worst_slew 0.0
set worst_pin ""
set register_slew 0.0
set slews {}
foreach iterm $tree_pins {
    set pin [sta_pin $iterm]
    set slew [get_property $pin slew_max]
    dict set slews [get_full_name $pin] $slew
    if {[is_register [$iterm getInst]] || [::flow::is_macro [$iterm getInst]]} {
        set register_slew [expr {max($register_slew, $slew)}]
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
result clock_slew_max_ps [format %.1f $worst_slew]
result clock_slew_worst_pin $worst_pin
result sink_clock_slew_max_ps [format %.1f $register_slew]

set slew_limit ""
set written [file rootname $report].sdc
write_sdc -no_timestamp $written
set fh [open $written]
foreach line [split [read $fh] "\n"] {
    if {[string match "set_max_transition*-clock_path*" $line]
        && [regexp {\s(-?[0-9.]+)\s} $line -> value]} {
        set slew_limit $value
    }
}
close $fh
file delete $written
if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] && $::env(CLOCK_SLEW_LIMIT_PS) ne ""} {
    set slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
}
if {$slew_limit eq ""} {
    puts "clock_report: the SDC sets no clock-path slew limit, slew not checked"
} else {
    set over 0
    dict for {name slew} $slews {
        if {$slew > $slew_limit} {
            incr over
            if {$over <= 20} { puts [format "clock_report: slew %.1f ps at %s" $slew $name] }
        }
    }
    result clock_slew_limit_ps $slew_limit
    result clock_slew_over $over
    check clock_slew [expr {$over == 0}] \
        [format "%d of %d clock pins over %s ps (worst %.1f ps)" $over [llength $tree_pins] $slew_limit $worst_slew]
}

# Report slack
# With the gates freed, scan_en itself is timed as data, so slack is left
# to the stages' own reports.
if {$gates_freed} {
    puts "clock_report: slack not reported in this mode"
} else {
    foreach {key side} {setup max hold min} {
        result ${key}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    }
}

set fh [open $report w]
puts $fh "mode $mode, corner $corner, [file tail $in_db]"
dict for {key value} $results { puts $fh [format "%-30s %s" $key $value] }
close $fh
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report

if {$failed} {
    puts "clock_report: $failed check(s) failed"
    exit 1
}
