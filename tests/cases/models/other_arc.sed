# Turns the first hold arc into a setup arc. The comparison of the models
# must fail on the text.
# expect: fsync_FF.lib differs from .* in its text at line
0,/timing_type : hold_rising;/ s/timing_type : hold_rising;/timing_type : setup_rising;/
