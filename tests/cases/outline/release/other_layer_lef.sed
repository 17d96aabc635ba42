# Puts cfg_in_data[11] on M7 instead of M5 in the LEF, in the same place.
# The comparison must fail on its layer.
# spoils: lef
# expect: of the LEF .* on another layer than the reference's, such as cfg_in_data\[11\] on M7, not M5
/^  PIN cfg_in_data\[11\]$/,/^  END cfg_in_data\[11\]$/ s/LAYER M5 ;/LAYER M7 ;/
