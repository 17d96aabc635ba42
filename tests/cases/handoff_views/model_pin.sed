# Renames scan_en in the functional model at SS. The comparison of its pins
# with the LEF's must fail on it.
# spoils: model
# expect: the pins of the model .*_SS.lib against the LEF's: only there \['scan_enable'\], only in the LEF \['scan_en'\]
s/^    pin("scan_en") {$/    pin("scan_enable") {/
