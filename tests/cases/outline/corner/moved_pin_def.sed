# Moves rx_valid one M5 track east in the DEF. The comparison with the
# outline reference must fail on its place.
# spoils: def
# expect: of the DEF .* moved from the reference's place, such as rx_valid
/^    - rx_valid + NET rx_valid /,/;$/ s/+ FIXED ( 120780 42 ) N ;/+ FIXED ( 120828 42 ) N ;/
