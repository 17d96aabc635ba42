# Moves tap_coef[0] 1 um north in the hand-off's pin table. The comparison
# must fail on its place.
# spoils: table
# expect: of the pin table .* moved from the reference's place, such as tap_coef\[0\]
s/^\([0-9]*,tap_coef\[0\],.*\),1\.980,0\.042$/\1,1.980,1.042/
