Logic checks on the clock-tree netlist
======================================

The sign-off command's logic and gate-simulation checks need only a
netlist, so they were run on the second clock-tree database (commit
215aaa7 stages, build/flow3) ahead of routing, with a scratch copy of the
configuration that points ``files.odb`` at that database. The whole run on
the final layout is still to come.

The first try stopped at once:

.. code-block:: text

   ERROR structure    0 of 1 items passed, 6 s
        error run: yosys exited with 1: .../layout/final.v:207733:
        ERROR: Failed to detect width for identifier \hold_delay_62!

The bulk hold repair and the bank-clock buffers gave each new net the name
of its new cell. Verilog has one namespace for both, so no reader accepts
the written netlist. The stages now name the nets apart. For this check the
2,904 clashing nets were renamed in a scratch copy of the database:

===========  ======  ============================================================
Check        Result  Notes
===========  ======  ============================================================
equiv        PASS    6 of 6, with ``scan_en`` and ``test_mode`` at 0
rtl          PASS    7 of 7; 10 of 25,610 points rest on 20,000 random cycles
crossings    PASS    2 of 2; shift mode only shifts chains
gatesim      PASS    22 of 22, synthesized and clock-tree netlists, random and
                     all-ones starts
structure    FAIL    4 constant outputs and 40 unread inputs not listed
size         PASS    46,947 logic cells of the 96,000 ceiling
===========  ======  ============================================================

The constant outputs are bit 3 of each slot's alternate table number, which
never exceeds 7 with 8 tables. The unread inputs are block-address bits 39
to 23 (in ``req_addr`` and in the update packet), which the specification's
hash does not read, and the six reserved packet bits. Both are now listed
under ``[[allow]]`` with those reasons, and structure then passes 7 of 7.
The hash could fold the upper address bits too; that is an RTL change left
for before the freeze.
