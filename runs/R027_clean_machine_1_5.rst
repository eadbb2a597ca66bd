====================================================
R027 Sign-off of 1.5 from a clean checkout, again
====================================================

1. Purpose
==========

`make -j 2 signoff` from a clean checkout of 453baa7 ended with exit 2:
the own checks of the configurations (make targets checks_base,
checks_eco1, checks_eco2 and checks_metal) failed, while the sign-off
command passed. These runs find the causes on a newly installed machine
of the same kind, mend them and run the whole target again from a clean
clone. The layout is that of release 1.5; no design, constraint or flow
file changed.

2. Runs
=======

All runs are clean clones of the commit named, with an empty build
folder, on a newly installed machine of the project's kind, without
pytest.

=== ======== ===================================== =====================================================
Run Commit   Command                               Result
=== ======== ===================================== =====================================================
A   453baa7  make -j 2 -k checks_base checks_eco1  stopped after the base's flow and route check, and
             checks_eco2 checks_metal              the three late-change stages; final DEFs of the
                                                   base and of stepping B byte for byte those of
                                                   R026 (SHA-256 4408825cfe9e4848 and
                                                   848c4d552f93e28c)
B   bf7c7eb  make -j 2 signoff                     checks_base exit 0; checks_eco1 exit 2 at "No
                                                   module named pytest"; stopped during the base's
                                                   sign-off
C   1c40468  make -j 2 signoff                     exit 0 after 3 h 32 min: every own check and
                                                   SIGNOFF PASS on all four configurations (section 5)
=== ======== ===================================== =====================================================

3. The clock-tree check
=======================

make check_clock_tree failed on every configuration at the slow corner
on the OCV share of clk: 0.219 ns against 0.2 ns (R026). On the base of
run A the two sinks of that figure, the latest register
(u_turbo_decoder.g_siso[0].u_siso.alpha_lifo[1017], behind the
alpha_lifo[13] entry gate, 2.725 ns nominal) and the context table's
clock pin (2.444 ns), part below clkbuf_leaf_0_clk, a buf_8 whose input
the clock reaches at 0.396 ns and whose output at 0.674 ns. The check
took the shared tree back at that cell's input, so its 0.278 ns of delay,
one transition for both sinks, was derated as unshared. bf7c7eb takes it
back at the cell's output, as the plan defines the share (section 8).

On the final base of run A the check then gives (scripts/check_clock_tree
at both corners, exit 0):

======================== ============= ==========================================
Figure, slow corner      Limit         Value
======================== ============= ==========================================
clk insertion            3.0 ns        2.862 ns
clk leaf spread          0.25 ns       0.230 ns (2.495 to 2.725 ns)
clk macro offset         0.15 ns       0.052 ns
clk OCV share            0.2 ns        0.191 ns (0.219 ns read at the input)
clk skew with OCV        0.6 ns        0.473 ns, 0.067 ns taken back at
                                       clkbuf_leaf_0_clk/X (0.501 ns)
axil_clk OCV share       0.2 ns        0.134 ns
axil_clk skew with OCV   0.6 ns        0.213 ns (0.223 ns)
axil_clk to clk          0.3 ns        0.141 ns
======================== ============= ==========================================

At the fast corner the clk OCV share is 0.078 ns and the skew with OCV
0.236 ns. The value taken back was compared with the timer's own clock
reconvergence pessimism on the 40 worst setup paths of the slow corner
(an analysis script outside the repository, on the same database and
extraction): on each path with a shared tree the two agree to 0.1 ps,
0.0674 ns at clkbuf_leaf_0_clk/X, 0.1249 ns at the output of the turbo
decoder's first tree buffer and 0.1667 and 0.1848 ns at two buffers of
the register file's tree, and paths between the two clocks have none.

The corrected check still fails on a tree that misses its split. On the
routed base before the touch-up, the tree as its stage builds it, it
fails at the slow corner; the same script on run A's base and `make
check_clock_tree_routed` on run C's gave these lines, and the make target
ended with exit 2:

    FAIL  slow   clk leaf spread                  0.485 ns, limit 0.250 ns, registers from 2.234 to 2.720 ns
    PASS  slow   clk ocv                          0.173 ns, limit 0.200 ns, late u_turbo_decoder.g_siso[0].u_siso.alpha_lifo[1945]$_SDFF_PP0_/CLK, early u_context_table.u_macro/A_CLK
    FAIL  slow   clk skew                         0.789 ns, limit 0.600 ns, 0.616 ns nominal, 0.068 ns of shared tree taken back at clkbuf_leaf_0_clk/X

The touch-up that meets the spread raises the OCV share from 0.173 to
0.191 ns, because it delays the early branches, the context table's
among them.

4. The late changes' model tests
================================

Each late change's checks start with its model tests under pytest
(eco1_tests, eco2_tests, metal_tests). The machine had no pytest, which
only the CI script installed, so in run B checks_eco1 stopped at once
with exit 2. 1c40468 has make install pytest 9.2.0 from PyPI into
build/pytest, over the machine's Python. In run C the environment was
made once and the tests of each late change ran from it: 46 passed for
eco1, 61 for eco2 and 61 for the metal-only change.

5. Sign-off of run C
====================

Every step ended with exit 0: the own checks of the four configurations
(make checks_base and its three late-change counterparts) and the
sign-off command on each. The figures equal those of R026, section 6,
but for the clock-tree check's OCV share and skew.

======================== ========== ========== ========== ==========
Figure                   npusch_rx  eco1       eco2       metal
======================== ========== ========== ========== ==========
Sign-off                 PASS, 29   PASS, 30   PASS, 30   PASS, 30
Own checks               exit 0     exit 0     exit 0     exit 0
Setup, slow              +0.219 ns  +0.219 ns  +0.214 ns  +0.222 ns
Hold, fast               +0.030 ns  +0.030 ns  +0.030 ns  +0.030 ns
Power, typical           26.77 mW   26.80 mW   26.81 mW   26.85 mW
Mutants, all and control 93.3%, 90% 90.0%, 90% 90.0%, 90% 90.0%, 90%
clk insertion, slow      2.862 ns   2.862 ns   2.864 ns   2.865 ns
clk OCV share, slow      0.191 ns   0.191 ns   0.191 ns   0.191 ns
clk skew with OCV, slow  0.473 ns   0.473 ns   0.473 ns   0.471 ns
Model tests (pytest)     -          46 passed  61 passed  61 passed
======================== ========== ========== ========== ==========

The run wrote no record (no --record); the sign-off command's record
check compared each configuration's figures with runs/signoff.csv of
R026 and passed.

6. Not run
==========

make release, make signoff_paths, make static_report and the kit's main
and density rules on 1.5; the test command (.ci/run) on a clean clone of
1c40468.
