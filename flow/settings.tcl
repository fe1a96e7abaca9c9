# ------------------------------------------------------------------
# settings.tcl    flow settings of the beamformer, by stage
# ------------------------------------------------------------------
# Values stay literal, because flow/settings.py reads this file too.

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# Standard-cell area with every flip-flop counted as its scan flip-flop,
# measured on the synthesized netlist of 65,739 logic cells. The plan's
# estimate of 910,000 um2 left 70% of the trial core filled.
set cell_area_um2          1390000
set target_utilization     0.54
set utilization_window     0.04
set aspect_ratio           1.5
set core_margin_um         10.0

set site                   CoreSite
set track_pitch_x_um       0.48
set track_pitch_y_um       0.42
set track_layers           {Metal1 Metal2 Metal3 Metal4 Metal5}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
set sram_master            RM_IHPSG13_1P_256x64_c2_bm_bist
set channel_um             70.0
set channel_logic_um       20.0
set side_passage_um        60.0
set row_halo_x_um          2.0

# Macros of each row from west to east, by a fragment of their path
set north_outer            {u_table.u_sram u_echo.g_bank[0].u_sram}
set north_inner            {u_echo.g_bank[1].u_sram u_echo.g_bank[2].u_sram}
set south_outer            {u_echo.g_bank[3].u_sram u_echo.g_bank[4].u_sram}
set south_inner            {u_echo.g_bank[5].u_sram u_echo.g_bank[6].u_sram}
set north_orientation      R0
set south_orientation      MX

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# Ports in edge order: north to south on the west and east edges,
# west to east on the north and south edges
set pins_west              {smp_data smp_strobe fire_strobe fire_bank}
set pins_east              {beam_valid beam_last beam_id beam_data}
set pins_north             {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hready hclk hresetn ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp irq}
set pins_south             {scan_in test_mode rst_n clk scan_en scan_out}
set pin_layer_vertical     Metal3
set pin_layer_horizontal   Metal4
set pin_length_um          2.0

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
set rail_width_um          0.44
set strap_width_um         2.2
set strap_pitch_um         75.6
set strap_offset_um        13.6
set macro_strap_width_um   2.0
set macro_strap_pitch_um   20.0
set macro_strap_offset_um  10.0

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
set scan_cell              sg13g2_sdfrbpq_1

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
set place_density          0.62
set tie_separation_um      5.0
set dont_use_cells         {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
set min_signal_layer       Metal2
set max_signal_layer       Metal5
set supply_pin_layer       TopMetal1
set forbidden_layer        TopMetal2
set layer_adjustments      {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
