# Make settings of the corner derivative (LAYOUT=corner)
# The derivative is laid out in BUILD/corner from release 3.0's synthesized
# netlist, which synthesis writes in BUILD at the faster grade's period and
# which is checked by its recorded checksum before it is copied in. Every
# stage from the floorplan on runs at the line clock's period and at the
# derivative's own thread count, and records both in its stamp.
RELEASE_BUILD := $(BUILD)
RELEASE_THREADS := $(THREADS)
override BUILD := $(BUILD)/corner
override WCLK_PERIOD_PS := 964.5
override THREADS := 6
NETLIST_CHECKSUM := flow/layouts/corner_netlist.sha256

# Pin order, clock grade timed and handed off, and the outline that every
# hand-off must keep
PIN_ORDER := flow/pin_order_corner.txt
# Sign-off configurations, each with the folder of its whole run, and the
# hand-off cases that the sign-off sequence runs
SIGNOFF_RUNS := signoff/fsync_corner.toml:signoff_full
HANDOFF_CASES := handoff-spare-cases handoff-outline-cases handoff-grade-cases handoff-view-cases
SIGNOFF_CONFIGS := signoff/fsync_corner.toml
HANDOFF_GRADES := fsync_corner:964.5
TIMING_GRADES := line:964.5:signoff_full:timing_report
LATENCY_PERIODS = 0.9645
OUTLINE_RELEASE = 4.0
OUTLINE_REFERENCE = flow/release_$(OUTLINE_RELEASE)_outline.csv
# Cell name of the hand-off views, so that both layouts' views can stand in
# one library
HANDOFF_CELL := fsync_corner
# Checksum of the derivative's final DEF, beside release 3.0's
RELEASE_SHA := eco/corner_final.sha256
