# More XOR2x2 buffers near one place in the configuration registers than the
# clusters within reach hold (one each); the pins are the 50 register D pins
# nearest to (50, 27) um in the base, one line each
# expect: no free spare XOR2x2 within 60 um
buffer XOR2x2 u_cfgr.g_tap_default[5].value[20]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[4].value[20]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[0].value[9]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[1].value[9]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[1].value[14]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[5].value[22]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[2].value[14]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[4].value[15]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[6].value[20]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[1].value[11]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[1].value[20]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[1].value[15]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[0].value[20]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[3].value[14]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[2].value[20]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[3].value[15]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[3].value[9]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[1].value[18]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[2].value[11]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[0].value[18]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[3].value[20]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[2].value[15]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[3].value[11]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[0].value[10]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[3].value[18]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[7].value[20]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[1].value[1]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[4].value[22]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[5].value[15]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[0].value[1]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.tap_step[0]$_SDFF_PP1_/D
buffer XOR2x2 u_cfgr.g_tap_default[0].value[0]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[2].value[18]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[0].value[14]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[4].value[18]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[3].value[22]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[2].value[19]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[0].value[2]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[5].value[17]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[1].value[0]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[4].value[14]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[0].value[21]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[1].value[19]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[3].value[1]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[7].value[24]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[7].value[22]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[7].value[11]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[5].value[18]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[6].value[22]$_SDFF_PP0_/D
buffer XOR2x2 u_cfgr.g_tap_default[0].value[19]$_SDFF_PP0_/D
