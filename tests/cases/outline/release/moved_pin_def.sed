# Moves rx_valid one M5 track east in the DEF. The comparison with release
# 2.0's outline must fail on its place.
# spoils: def
# expect: of the DEF .* moved from the reference's place, such as rx_valid
/^    - rx_valid + NET rx_valid /,/;$/ s/+ FIXED ( 157548 42 ) N ;/+ FIXED ( 157596 42 ) N ;/
