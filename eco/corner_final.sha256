# Checksum of the released final DEF, written by scripts/release_checksum.py. Do not edit.
50546e152f0293db52a42bb8009d2bc961688d1476899c42a172b5a0c7dbdbda  fsync.def
