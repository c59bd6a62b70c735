# Power grid

# The kit's deck wants 45 nm between V6 cuts and more between V8 cuts than
# the default via arrays leave, so those connections get an explicit cut
# pitch.

namespace eval ::power_grid {}

proc ::power_grid::connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}

proc ::power_grid::build {} {
    connect_supplies
    set_voltage_domain -name CORE -power VDD -ground VSS

    set mesh $::cfg::pdn_mesh_pitch
    set m7w $::cfg::pdn_m7_width
    set m7p $::cfg::pdn_m7_pitch
    set m89w $::cfg::pdn_m89_width
    set m89p $::cfg::pdn_m89_pitch

    define_pdn_grid -name core -voltage_domains CORE -pins {M9}
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $mesh -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width $m7w \
        -spacing [expr {$m7p / 2.0 - $m7w}] -pitch $m7p -offset 1.0
    add_pdn_stripe -grid core -layer M8 -width $m89w \
        -spacing [expr {$m89p / 2.0 - $m89w}] -pitch $m89p -offset 1.0
    add_pdn_stripe -grid core -layer M9 -width $m89w \
        -spacing [expr {$m89p / 2.0 - $m89w}] -pitch $m89p -offset 1.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
    add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # SRAMs: M5 straps across their M4 supply stripes, joined to the mesh's M6.
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
        -halo [list $::cfg::halo_x $::cfg::halo_y $::cfg::halo_x $::cfg::halo_y]
    add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $mesh -offset 2.0
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6}

    pdngen
}
