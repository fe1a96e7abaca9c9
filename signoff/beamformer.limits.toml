# ------------------------------------------------------------------
# beamformer.limits.toml    specification limits of the beamformer
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Twice the requirement's estimate of 32,000 cells; synthesis is held
# to 1.5 times this setting
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.52
uncertainty_ns = [0.05, 0.2256]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name     = ["smp_data", "smp_strobe"]
modes    = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name     = ["fire_strobe", "fire_bank"]
modes    = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name      = ["beam_data", "beam_id", "beam_valid", "beam_last"]
modes     = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = ["ahb_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Drive and load of every port in every mode
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# One beam sample per core cycle while all six gates are open
[[goal]]
figure = "bench_beam_samples_per_cycle"
min    = 1.0

# Outline frozen at RTL freeze from the 54% starting utilization: core
# 2,437.9 x 1,625.4 um, die 2,472.12 x 1,648.08 um
[[goal]]
figure = "die_area_um2"
max    = 4074300

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.49
max    = 1.51
