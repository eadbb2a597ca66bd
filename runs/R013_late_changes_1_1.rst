=======================================
R013 Late changes on the 1.1 base
=======================================

1. Purpose
==========

Both late changes of plan 12 are applied again, the first to the routed
1.1 base of R012 and the second to the database that carries the first,
with the same goals as in 1.0: at most 300 cells added or resized and 800
moved for each, the frozen comparison with the start, equivalence with the
changed RTL and every own check. The first change's stage was rewritten
to plain tool commands before this run.

2. Patches and stages
=====================

The patches of the first change apply to the 1.1 sources as they were.
Of the second change's RTL patch, only the hunk of the register file's
global registers no longer applied, because their block is now clocked by
the register file's root gate; it was rebased at a249f39, and its model
and test patches apply with offsets.

flow/eco_scale.tcl carried its own Liberty function parser and evaluated
the old and new cones on all 16,384 inputs to find their nets. It now
reads the new cone as a table of cells mapped by synthesis, as the second
change does, finds the old cone by the fan-in and fan-out of the changed
registers, ties each port bit to its register's net by bus index, and
shares copying, legalizing, routing, extraction and the limit checks with
flow/eco_hold.tcl in flow/eco_checks.tcl. The stage fell from 1,022 to
375 lines. A swapped pair of port bits in the table is not seen by the
stage but fails the netlist equivalence, which was tried once.

The second change first stopped twice on the 1.1 base:

::

    eco_hold: none of 7 nets can take another load
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net axil_rst_n_branch_6

In 1.1 the LOOP_CONTROL flops sit under the register file's root gate,
whose leaves next to them are full, and the reset and scan_en trees are
designed, held and full at fanout 8 near them. The stage now takes, for
each new flop, the nearest leaf with room of the same tree, found by
walking that tree from its root, and frees a held tree net only while the
flop joins it (commits 541f4e1 and c041910).

3. Result
=========

The figures of both changes, from the stages' own reports, are listed in
the following table. The 1.0 columns come from R008 and R009.

=============================== ========== ========== ========== ==========
Figure                          ECO 1, 1.0 ECO 1, 1.1 ECO 2, 1.0 ECO 2, 1.1
=============================== ========== ========== ========== ==========
Cells added                     101        102        104        99
Cells removed                   61         60         0          0
Cells resized                   0          0          0          0
Cells moved                     0          0          0          0
Fanout buffers of the cone      6          7
Scan chain of the new flops                           15, 1,398  15, 1,398
Router DRC markers              0          0          0          0
Worst setup through the change  +2.413 ns  +1.687 ns  +0.295 ns  +0.185 ns
Worst hold through the change   +0.398 ns  +0.452 ns  +0.180 ns  +0.224 ns
Design setup, slow corner       +0.219 ns  +0.102 ns  +0.219 ns  +0.102 ns
=============================== ========== ========== ========== ==========

The new cone's setup is 0.7 ns lower than with the old stage, because
every new cell starts at the old cone's centroid rather than being spread
by the old stage's iterations. It is far from binding. The sign-off
figures of both configurations are in R014.
