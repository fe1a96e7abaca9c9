# ------------------------------------------------------------------
# beamformer_density.toml    sign-off of the metal density change
# ------------------------------------------------------------------
# The routed release's configuration with its limits, judged on the changed
# layout in the change's own build folder (-D build=FOLDER/density).
include = ["signoff/beamformer.toml"]

[vars]
release = "build/beamformer"

# ------------------------------------------------------------------
# Frozen against the routed release
# ------------------------------------------------------------------
# The change adds supply metal and vias on Metal1 to Metal5 and redraws
# their fill. Cells, nets, placement, clock tree, pins, outline, the
# base layers and the TopMetal1 grid stay as released.
[frozen]
start  = "$release/final.odb"
keep   = ["netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only change after the routed release for the kit's density rules"

[decks]
density = true
