# Checksum of the released final DEF, written by scripts/release_checksum.py. Do not edit.
898fbac66d4c982a506ab45206726b394a6099beac2bd31e084f30677f52b9ac  fsync.def
