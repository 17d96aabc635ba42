# Names the corner derivative's LEF, model and their files fsync, as
# release 3.0's are. The library session must fail on the two hand-offs
# that name their macro alike.
# spoils: corner
# expect: 2 hand-offs (release, corner) name their macro fsync, so a library that holds them keeps one of them
s/fsync_corner/fsync/g
