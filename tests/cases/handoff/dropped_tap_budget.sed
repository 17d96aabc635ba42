# Drops the late budget of the taps and verdict outputs. The readback must
# then fail on those ports, which no setup check reaches any more.
# expect: tap_coef\[0\] is unconstrained
/^set_output_delay .*-max .*tap_coef/d
