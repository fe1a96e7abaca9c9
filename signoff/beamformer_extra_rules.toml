# ------------------------------------------------------------------
# beamformer_extra_rules.toml    one-off run of the extra DRC rules
# ------------------------------------------------------------------
# Only the decks of the density release's layout, with the kit's extra rule
# sets, which the block's own configurations leave out. They take
# several times the main deck's time, so every time-out is raised.
include  = ["signoff/beamformer.limits.toml"]
name     = "beamformer_extra_rules"
design   = "design.json"
patience = 4

[vars]
build = "build/beamformer/density"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

[decks]
density     = true
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
