# Clears the change list line of the first used spare, so the map lists it
# as free. The comparison must then fail on a spare that the DEF shows off
# its tie net.
# expect: 1 spares listed against their use, such as spare_[^ ]* (used in the DEF, used_by '')
0,/,eco\/[^,]*$/s/,eco\/[^,]*$/,/
