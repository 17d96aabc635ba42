# A type that no cluster holds
# expect: no_spare_type.eco:3: no free spare BUFx12
buffer BUFx12 u_tap.u_gate.u_icg/SE
