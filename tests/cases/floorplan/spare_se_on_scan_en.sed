# Moves the scan enable of the spare flip-flop of cluster c00 from its tie
# net onto scan_en in a placed DEF, as a stitch that took spares in would.
# The floorplan check must then fail on the spare inputs.
# Applies from the spares stage on
# Fails on: spare inputs tied
/^ *- spare_c00_tie_flops /s/ ( spare_c00_SDFHx1_0 SE )//
/^ *- scan_en ( PIN scan_en )/s/( PIN scan_en )/& ( spare_c00_SDFHx1_0 SE )/
