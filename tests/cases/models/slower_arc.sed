# Adds 1000 ps to the first value of the first timing table. The comparison
# of the models must fail on that value.
# expect: of fsync_FF.lib at .* ps differs* from .* by more than 0.01
0,/^ *values("[0-9]/ s/values("\([0-9]\)/values("1\1/
