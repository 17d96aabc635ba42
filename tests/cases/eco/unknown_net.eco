# A gate input on a net that the layout does not have
# expect: unknown_net.eco:3: no net no_such_net
gate NAND2x1 eco_case_net A=no_such_net B=scan_en : u_tap.u_gate.u_icg/SE
