# Spoils the shift constraints: drops the scan outputs' budgets, so that
# every scan_out port is an endpoint that nothing constrains in shift.
# mode: shift
# expect: unconstrained endpoints in shift, such as {scan_out\[
/^set_output_delay {\*}\$sclk_ports/d
