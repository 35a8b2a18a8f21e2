===============
v9: release 1.7
===============

Release 1.7 is commit 32218e0. A fresh clone of it, with an empty build folder, ran ``make signoff`` with
``HANDOFF_RUN``, ``ECO_RUN`` and ``GRADE_RUN`` naming this run, at eight threads, then ``make scan-test`` beside
it once the layouts were built, ``make handoff``, and the sign-off command's release run of the memory
derivative. This is the release commit itself, so ``make signoff`` judged exactly what the release holds.

====================================================  ============  ==============================================
command                                               time          result
====================================================  ============  ==============================================
``make signoff``                                      184 min       six times ``SIGNOFF PASS``; our own checks
                                                                    pass on five layouts and 7 of 8 on the memory
                                                                    derivative (spare reach), so the target exits 2
``make scan-test DFT_BUILD_JOBS=1`` (beside it)       99 min        6 passed, 0 failed
``make handoff``                                      0.3 min       nothing rebuilt; patterns copied into the six
                                                                    builds' views (41 files each)
``signoff run signoff/ircr_mem.toml --release``       12.9 min      ``SIGNOFF PASS``, release true, nothing left
                                                                    out
====================================================  ============  ==============================================

Sign-off
========

::

  SIGNOFF PASS ircr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ircr_drop_irq: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS ircr_130: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS ircr_lp: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS ircr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ircr_mem: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run of the memory derivative, after ``make signoff``::

  SIGNOFF PASS ircr_mem: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report reads ``"release": true`` with no check left out, its goals 6 of 6 and its record 20 of 20. The
pending list holds no row of the sign-off command's checks, only our own spare row. The release run notes that
the kit's extra DRC rules are not run for a release of over 10,000 cells, as for the earlier releases.

Every configuration's record check in ``make signoff`` passed 20 of 20 figures (runs s7, s8, g3, w2, k4 and n2), and its goals
passed. The memory derivative's figures equal run n2's in every one of its 136 but the RTL simulation's run time.

The five earlier layouts are byte for byte run v6's (final DEF, GDS and netlist of ``ircr``, ``drop_irq``,
``ircr_130``, ``ircr_lp`` and ``ircr_compact``), and the memory derivative's are run n2's.

Our own checks, run by ``make signoff`` beside the sign-off commands:

* releases 1.1 to 1.5: 8 of 8 on each layout, with every damage test, the TopMetal2 checks, the equivalence,
  drop-in, floorplan and synthesis log checks and the compact derivative's gate-test paths as in run v7;
* the memory derivative: 7 of 8, the spare check failing as in run n2::

    FAIL 128 core points lie beyond 150 um of a cluster, the farthest 190.5 um at (1420.1, 661.3)
    reach: 128 of the points beyond 150 um lie inside macros; outside them the farthest is 135.6 um at (10.1, 821.3)

  and the capture case at 20,000 patterns (22 of 22), the damage tests (12 of 12, the capture case's among
  them), the equivalence with its own RTL, the floorplan check (6,699 items), the synthesis log check and the
  scan enable's timing to the bank gates' test pins (setup +15.605 ns, hold +1.006 ns, none untimed).

The spare miss is design review M1, in the pending list with its figure. It is why ``make signoff`` ends with
``Error 2``: ``signoff-own-checks`` runs every check and then fails on that one.

Manufacturing test
==================

``make scan-test`` made every build's patterns again and played them: every pattern passed in the four-state
simulator on its final netlist (1,261, 1,263, 1,375, 1,301, 1,363 and 1,369 runs with the chain test), the
cross-check agreed on 403 of 403 per build, and every redundant verdict was proved again by SAT (834, 834, 714,
725, 3,543 and 3,339 uncollapsed). Every build's patterns, fault list and coverage report are byte for byte those
of runs t1 and n2.

The memory derivative
=====================

======================================  ============================================================
figure                                  run v9 (equal to n2)
======================================  ============================================================
die, core                               1685.28 x 1304.10 um (2,197,774 um2); 1665.12 x 1281.42 um
utilization                             68.39% (sign-off), 68.4% (own check)
setup, slow: func, bist; shift,         +0.546, +0.546; +3.663, +3.663 ns
capture
setup, typical; fast (func and bist)    +2.566 ns; +3.407 ns
hold, fast; typical; slow (every mode)  +0.098; +0.175; +0.311 ns
power at the peak window                40.00 mW (sequential 12.26, combinational 13.39, clock 4.42,
                                        macros 9.93)
idle standard-cell power (own check)    1.508 mW, 5.7% of 26.560 mW
static IR drop                          VDD 0.314%, VSS 0.334%
skew                                    0.158 ns (sign-off); 0.280 / 0.132 ns (own, slow / fast)
cells                                   49,636 logic (sign-off), 51,202 synthesized, 58,026 placed
wire length                             2,372,687 um
spares, decap                           904 (1.56%), 190.5 um inside the estimate macro, 135.6 um
                                        outside the macros; 4.15%
BIST run time (final netlist)           10,443 to 10,449 ``clk`` cycles from idle
stuck-at coverage                       97.64% test, 93.34% fault (collapsed); 96.75% uncollapsed
patterns, tester time                   1,368; 34.38 ms at 25 MHz
======================================  ============================================================

The floorplans' figures are in run n1.

CI passed on a clean clone of 607b77f (19 steps, 8.3 minutes), which adds documents, the run records n1 to n3
and the tools notes to the release commit.

Not run here: the fault-injection testbench's two checks for the derivative's survivors, which came after the
release commit (run n4), and the earlier releases' sign-off release runs (runs v1 to v6 ran them).
