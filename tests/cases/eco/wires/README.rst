Bad case for ``eco/wire_check.py``
==================================

``original.def`` holds three routed nets. ``eco_good.def`` reroutes net
``a`` through a new cell on net ``d``, both listed in ``touched.txt``, and
writes net ``b``'s unchanged wires in another order, so the check must
pass on it. ``eco_bad.def`` also lengthens the wire of net ``c``, which
the ECO did not touch, so the check must fail on it.

``released.txt`` names net ``c`` as released (its wires destroyed by the
route to clear router markers), so the check must pass on ``eco_bad.def``
with it and count ``c`` apart. ``released_unknown.txt`` names a net that
is in neither DEF, so the check must fail with it.
