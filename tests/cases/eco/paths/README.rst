Bad case for ``eco/unchanged_paths.py``
=======================================

``before.txt`` lists five unchanged paths in the format that
``eco/unchanged_paths.tcl`` writes, their routes cut to the two end pins.
``after_bad.txt`` times the hold path from ``scan_in[8]`` 0.15 ps later,
so the compare must fail at the default limit of 0.1 ps. ``after_good.txt``
moves no path by more than 0.1 ps, so the compare must pass on it.
