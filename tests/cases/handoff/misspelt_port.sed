# Misspells rx_valid in the budgets of the soft input. The readback must
# then fail while reading the constraints, on the name that matches no port.
# expect: rx_valld
s/get_ports {rx_soft\[\*\] rx_valid}/get_ports {rx_soft[*] rx_valld}/
