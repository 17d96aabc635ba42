# A clock gate's output named as a load
# expect: pin_not_free.eco:3: pin u_tap.u_gate.u_icg/GCLK is not free
buffer BUFx4 u_tap.u_gate.u_icg/GCLK
