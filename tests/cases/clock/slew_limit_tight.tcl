# Clock slew limit far below any tree
# expect: clock_slew
set ::env(CLOCK_SLEW_LIMIT_PS) 5
