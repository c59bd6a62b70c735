# Read-back of the abstract and the timing models

source $::env(REPO_ROOT)/flow/scripts/common.tcl

set lef [::flow::env LEF]
set models [::flow::env MODELS]

# Read the abstract on the technology alone
read_lef $::flow::platform/lef/asap7_tech_1x_201209.lef
read_lef -library $lef
set macros [[[ord::get_db] findLib [file rootname [file tail $lef]]] getMasters]
if {[llength $macros] != 1} {
    ::flow::fail "$lef holds [llength $macros] macros, not one"
}
set cell [[lindex $macros 0] getName]
set pins {}
foreach mterm [[lindex $macros 0] getMTerms] { lappend pins [$mterm getName] }
set pins [lsort $pins]
puts "views: $lef holds $cell with [llength $pins] pins"

# Compare each model's pins with the abstract's
foreach model $models {
    read_liberty $model
    set library [file rootname [file tail $model]]
    if {[get_lib_cells -quiet $library/$cell] eq ""} {
        ::flow::fail "$model holds no cell $library/$cell"
    }
    set model_pins {}
    foreach pin [get_lib_pins $library/$cell/*] {
        if {![$pin is_bus]} { lappend model_pins [get_full_name $pin] }
    }
    if {[lsort $model_pins] ne $pins} {
        ::flow::fail "$model has [llength $model_pins] pins and $lef [llength $pins], or their names differ"
    }
    puts "views: $model reads back with the same [llength $model_pins] pins"
}
