# ------------------------------------------------------------------
# wrong_corner.sed    fast timing model named for the slow corner
# ------------------------------------------------------------------
s/^library (beamformer_fast_1p32V_m40C)/library (beamformer_slow_1p08V_125C)/
