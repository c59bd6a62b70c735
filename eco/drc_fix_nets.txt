# Nets that sign-off's routing check named on the routed ECO and that the
# detailed router did not report, one a line. make eco-fix routes them
# again. The list names nets of one route only: release 1.1's pair is in
# this file at fefe5fc and the pair of ccc4388's route at e695657.
# The ECO of runs/r18 (9110bc8): one Corner_Spacing marker on M4 at
# (153.188, 95.700) um between _02294_ and net2922.
_02294_
net2922
