# Spoils the functional constraints: drops the late budget of the aligned
# word outputs, so that they are endpoints that no setup check reaches.
# mode: func
# expect: unconstrained endpoints in func, such as .*dec_
/^set_output_delay {\*}\$wclk_ports -max 430 \$dec_outputs/d
