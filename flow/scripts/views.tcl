# Block abstract, netlist and extraction

source $::env(REPO_ROOT)/flow/scripts/common.tcl

set in_db [::flow::env IN_DB]
set out_dir [::flow::env OUT_DIR]
set name [::flow::env NAME]
set ::cfg::threads [::flow::env THREADS $::cfg::threads]

::flow::load_db $in_db
set block [::flow::block]

# Write the abstract LEF
write_abstract_lef -bloat_occupied_layers $out_dir/$name.lef
puts "views: wrote $out_dir/$name.lef"

# Write the gate netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
            || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/$name.v

# Check the netlist for physical-only cells
set fh [open $out_dir/$name.v]
set text [read $fh]
close $fh
foreach master $physical {
    if {[string first "$master " $text] >= 0} {
        ::flow::fail "the netlist still instantiates $master"
    }
}
if {![regexp -line "^module [$block getName]\\M" $text]} {
    ::flow::fail "the netlist has no module [$block getName]"
}
unset text
puts "views: wrote $out_dir/$name.v"

# Extract the routed block
# ASAP7 has one rule set, so the fast corner's SPEF is a copy of the one
# extraction under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::flow::platform/rcx_patterns.rules
write_spef $out_dir/${name}_slow.spef
file copy -force $out_dir/${name}_slow.spef $out_dir/${name}_fast.spef
puts "views: wrote $out_dir/${name}_slow.spef and ${name}_fast.spef"

# Read the abstract back and compare it with the block
# The library takes the file's name.
read_lef -library $out_dir/$name.lef
set library [[ord::get_db] findLib $name]
set abstract [expr {$library eq "NULL" ? "NULL" : [$library findMaster [$block getName]]}]
if {$abstract eq "NULL"} {
    ::flow::fail "$name.lef holds no macro [$block getName]"
}
set die [$block getDieArea]
if {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
    ::flow::fail "$name.lef is [::flow::um [$abstract getWidth]] x [::flow::um [$abstract getHeight]] um,\
        the die [::flow::um [$die dx]] x [::flow::um [$die dy]] um"
}
set ports {}
foreach bterm [$block getBTerms] { lappend ports [$bterm getName] }
set pins {}
foreach mterm [$abstract getMTerms] { lappend pins [$mterm getName] }
if {[lsort $ports] ne [lsort $pins]} {
    ::flow::fail "$name.lef has [llength $pins] pins, the block [llength $ports] ports, or their names differ"
}
puts "views: $name.lef reads back, [::flow::um [$die dx]] x [::flow::um [$die dy]] um, [llength $pins] pins"
