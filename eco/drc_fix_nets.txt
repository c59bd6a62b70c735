# Nets that sign-off's routing check named on the routed ECO and that the
# detailed router did not report (runs/r15): one Corner_Spacing marker on
# M3 at (192.627, 71.171) um between the ECO's net _01975_ and the kept
# net _02457_. Both are routed again by make eco-fix.
_01975_
_02457_
