# A pin of an instance that the layout does not have
# expect: unknown_pin.eco:3: no instance u_hold.no_such_gate.u_icg
buffer BUFx4 u_hold.no_such_gate.u_icg/SE
