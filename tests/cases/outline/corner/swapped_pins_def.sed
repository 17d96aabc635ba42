# Swaps sclk and scan_en, two M4 pins of the west edge, in the DEF. The
# comparison must fail on the pin order.
# spoils: def
# expect: the west edge of the DEF .* leaves the order of flow/pin_order_corner.txt at its pin [0-9]*: scan_en where sclk should be
/^    - sclk + NET sclk /,/;$/ s/+ FIXED ( 42 19548 ) N ;/+ FIXED ( 42 20076 ) N ;/
/^    - scan_en + NET scan_en /,/;$/ s/+ FIXED ( 42 20076 ) N ;/+ FIXED ( 42 19548 ) N ;/
