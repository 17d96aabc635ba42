# Make settings of release 3.0's layout (LAYOUT=release, the default)
# The layout is built in BUILD, from the netlist that synthesis writes there.

# Pin order, clock grades timed and handed off, and the outline that every
# hand-off must keep
PIN_ORDER := flow/pin_order.txt
# Sign-off configurations, each with the folder of its whole run, and the
# hand-off cases that the sign-off sequence runs
SIGNOFF_RUNS := signoff/fsync.toml:signoff_full signoff/fsync_1140.toml:signoff_1140
HANDOFF_CASES := handoff-spare-cases handoff-outline-cases handoff-model-cases handoff-grade-cases handoff-view-cases
SIGNOFF_CONFIGS := signoff/fsync.toml signoff/fsync_1140.toml
HANDOFF_GRADES ?= fsync:964.5 fsync_1140:876.8
TIMING_GRADES := line:964.5:signoff_full:timing_report grade:876.8:signoff_1140:timing_report_1140
LATENCY_PERIODS = 0.9645 0.8768
OUTLINE_RELEASE = 2.0
OUTLINE_REFERENCE = flow/release_$(OUTLINE_RELEASE)_outline.csv
# Cell name of the hand-off views
HANDOFF_CELL := fsync
