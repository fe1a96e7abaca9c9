# ------------------------------------------------------------------
# route_settings.tcl    routing, antenna and fill settings
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------
# Clock nets keep to the two upper signal layers, whose resistance is a
# quarter of Metal2's, so the tree's wire delay stays as estimated.
set clock_min_layer         Metal4
set clock_estimate_layer    Metal4

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------
# The SRAM abstract gives no gate or diffusion area, so the checker
# cannot judge nets that cross a macro edge. Each macro input and each
# gate driven by a macro output gets a diode beside it.
set diode_cell              sg13g2_antennanp
set diode_offset_um         4.0
set antenna_iterations      5
set antenna_ratio_margin    30
set antenna_rounds          3

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------
set filler_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------
# Repair on the global route and on the routed database
# ------------------------------------------------------------------
set route_setup_margin_ns   0.0
set route_hold_margin_ns    0.03
set eco_setup_margin_ns     0.0
# Routing every clock net again moves the SRAM clock pins' hold by up to
# about 0.06 ns against the repair's view, and the margin covers that.
set eco_hold_margin_ns      0.08
set macro_output_buffer     sg13g2_buf_4
set macro_input_buffer      sg13g2_buf_4
