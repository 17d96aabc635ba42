# Gives the library of the functional model at SS the name of the
# functional one at FF. The comparison must fail on the library's name.
# spoils: model
# expect: the model .*_SS.lib names its library .*_FF, not
s/^library (\(.*\)_SS) {$/library (\1_FF) {/
