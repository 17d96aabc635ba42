# Checksum of the released final DEF, written by scripts/release_checksum.py. Do not edit.
f1b1461fef87013c57d1e95713f65c3a9443f96dce47cc3f9a38df4d42a45a66  fsync.def
