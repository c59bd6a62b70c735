# Nets that sign-off's routing check named on the routed ECO and that the
# detailed router did not report (runs/r16): one Corner_Spacing marker on
# M4 at (96.526, 77.988) um between the ECO's net eco_net_139 and the kept
# net g_table[5].u_tile.bank_write_data[103]. Both are routed again by
# make eco-fix. Release 1.1's list named the M3 marker of its own route
# (runs/r15): _01975_ and _02457_.
eco_net_139
g_table\[5\].u_tile.bank_write_data\[103\]
