# Nets that sign-off's routing check named on the routed ECO and that the
# detailed router did not report, one a line. make eco-fix routes them
# again. The list names nets of one route only: release 1.1's pair is in
# this file at fefe5fc and the pair of ccc4388's route at e695657.
