# ------------------------------------------------------------------
# pin_off_layer.sed    abstract LEF with beam_data[0] on Metal4
# ------------------------------------------------------------------
/^  PIN beam_data\[0\]$/,/^  END beam_data\[0\]$/ s/LAYER Metal3 ;/LAYER Metal4 ;/
