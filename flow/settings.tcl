# Physical-design settings

namespace eval ::cfg {
    # Runs repeat exactly only with a fixed thread count.
    variable threads 8

    # Floorplan
    # Starting utilization: (synthesized std-cell area + macro area) / core.
    variable utilization 0.53
    # Die width over die height; the long side runs along the north edge.
    variable aspect 1.5
    # Die edge to core edge, on every side (a multiple of the 2.16 um grid
    # that holds placement rows and M4 tracks in step).
    variable core_margin 2.16
    # Macro origins: y on the common grid of rows (0.27) and M4 tracks
    # (0.048), so that the SRAM pins sit on tracks; x on the site grid.
    variable macro_grid_y 2.16
    variable macro_grid_x 0.054
    # Height kept free for the shared logic above the tiles.
    variable north_band_min 60.0
    # When the outline cannot hold the tiles with that band, the band may
    # shrink to this, the rest of the logic taking the free tile slots.
    variable north_band_floor 15.0
    # Tile channel: no narrower than this, and sized for the tile's own cells
    # at no more than channel_density.
    variable channel_min 14.0
    variable channel_density 0.55
    # Hold cells expected in front of each SRAM input, and their cell.
    variable hold_cells_per_input 5
    variable sram_inputs 74
    variable hold_cell HB1xp67_ASAP7_75t_L
    # Keep-out around each macro: no rows (so no cells) within it.
    variable halo_x 1.08
    variable halo_y 1.08
    # Tile rows by table count: tiles per row, south row first.
    variable tile_rows {
        8  {4 4}
        9  {5 4}
        10 {5 5}
        11 {4 4 3}
        12 {4 4 4}
    }

    # Pins
    # North edge, west to east, each bus LSB first.
    variable north_pins {
        upd_valid upd_data[71:0] upd_ready req_valid req_addr[39:0] req_taken
        redir_valid redir_ptr[8:0] rsp_valid rsp_pred[47:0] rsp_ptr[8:0]
    }
    variable north_layer M5
    # West edge, north to south.
    variable west_pins {rst_n clk scan_en test_mode scan_in[31:0] scan_out[31:0]}
    variable west_layer M4

    # Vt mix
    variable slvt_max_pct 25.0

    # Taps
    variable tap_cell TAPCELL_ASAP7_75t_L
    variable tap_distance 25.0
    # A cell must lie within this of a tap along both of its wells.
    variable tap_reach 30.0

    # Power grid
    variable pdn_mesh_pitch 5.4
    variable pdn_m7_width 0.544
    variable pdn_m7_pitch 10.8
    variable pdn_m89_width 1.6
    variable pdn_m89_pitch 10.8

    # Slew and capacitance margins (percent) for repair_design: the routed
    # extraction read up to twice the estimate on long nets (runs/r10).
    variable slew_margin 20
    variable cap_margin 20

    # Routing
    variable min_signal_layer M2
    variable max_signal_layer M7
    variable min_clock_layer M4
    # Global-route capacity kept back, by layer (see the route stage).
    variable layer_adjustments {
        M2 0.40
        M3 0.35
        M4 0.25
        M5 0.20
        M6 0.15
        M7 0.15
    }

    # Scan
    variable scan_chains 32
    variable scan_max_length 400
    # Functional flop to scan flop, by master.
    variable scan_map {
        DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
        DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
        DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    }

    # Placement
    variable place_density 0.55
    # Delay cells that the platform bars, freed for hold repair only.
    variable hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

    # Checker limits
    # Starting utilization may differ from the target by this much (rows and
    # grids round the outline).
    variable utilization_tolerance 0.01
    # Utilization after placement and repair.
    variable placed_utilization_max 0.70
    # Channel density after global placement.
    variable channel_density_max 0.60
}
