================
v12: release 1.8
================

Release 1.8 lays every build out again from the mended RTL (run q1). Run v12 is a clean clone of commit 742a7b5
with an empty build folder, which later pulled three commits and rebuilt what they changed:

======================  ============================================================================================
commit                  what it changed in the run
======================  ============================================================================================
742a7b5                 ``make signoff`` built all six layouts
fb160d7                 release 1.1's pins were frozen in the flow, since its first layout had moved 109 of them (the
                        grades in its place take release 1.1's pin file); ``make signoff`` again rebuilt release 1.1
                        from its floorplan on and nothing else
8610bd6                 release 1.2 takes the kit multiplexer for the reset bypass (below);
                        ``make GRADE=drop_irq grade-build`` rebuilt it from synthesis
======================  ============================================================================================

Sign-off
========

The mend moved one recorded figure of every configuration: the SDC's excepted endpoints, 352 to 364 in release
1.1, with the TAP reset's synchronizer. The record check holds such counts exactly, so ``make signoff``'s first
run of the sign-off command on ``ircr`` read::

  fail excepted_endpoints: 364, recorded as 352 (within 0.02)
  SIGNOFF FAIL ircr (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The sign-off command then ran with ``--record``, one configuration at a time, each about 33 minutes (the
kit's extra DRC decks take most of it). Releases 1.1 and 1.2 and the memory derivative ran at commit 8610bd6.
The other three ran later in the same clone, on the layouts that it had built, after it had pulled c6bbb61,
which changes only documents, records and the memory derivative's row of the pending list. ``runs/signoff.csv``
holds the figures of all six runs::

  SIGNOFF PASS ircr: 29 passed (--record)
  SIGNOFF PASS ircr_drop_irq: 30 passed (--record)
  SIGNOFF PASS ircr_mem: 29 passed (--record)
  SIGNOFF PASS ircr_130: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS ircr_lp: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS ircr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.2's first layout (before 8610bd6) failed the crossing check with every other check passing:
synthesis had built the core reset synchronizer's test-mode bypass as a nand2, an o21ai and an a21oi that take
``rst_n`` onto the synchronized reset's net, so ``rst_n`` reached 1,441 registers past the synchronizer in the
bist mode. The 130 MHz grade met the same in run g2 and mends it with a kit ``mux2`` (``grades/ircr_130/rtl.patch``),
which release 1.2 now applies too. With it, ``--only crossings,frozen`` passed (12 of 12 and 6 of 6) before the
full run.

The frozen check of the 130 MHz grade and the low-power build against release 1.1's new database passed
(``--only frozen``, 6 of 6 each), as it did for release 1.2, and again within their full runs.

The compact derivative's sign-off setup (+0.589 ns) is 0.267 ns under the flow's final stage (+0.856 ns), where
the other builds differ by 0.08 to 0.10 ns. Sign-off's worst path is lane 1's accumulator (``first_product`` to
``sum_i[31]``), which the flow's final stage reads at +0.900 ns (its own worst is lane 1's ``product_ic[32]``).
On that path an ``a22oi_1`` and a ``nand2_1`` each drive about 0.1 pF (0.098 and 0.095 pF in the flow, 0.109 and
0.105 pF in sign-off's slow extraction) with slews of 1.1 to 1.4 ns. The two cells take 2.446 ns in the flow and
2.701 ns in sign-off, 0.255 ns of the path's 0.311 ns difference. The setup goal of +0.30 ns holds by 0.29 ns,
so the layout was not changed.

Layouts
=======

=============  ===================================  ==========================
build          flow's final stage (slow setup /     sign-off
               fast hold, ns)
=============  ===================================  ==========================
ircr           +1.222 / +0.098                      setup +1.124, hold +0.062
drop_irq       +0.948 / +0.107                      setup +0.898, hold +0.118
ircr_130       +0.312 / +0.092                      setup +0.232, hold +0.067
ircr_lp        +1.341 / +0.094                      setup +1.238, hold +0.053
ircr_compact   +0.856 / +0.106                      setup +0.589, hold +0.116
ircr_mem       +0.599 / +0.105                      setup +0.510, hold +0.097
=============  ===================================  ==========================

Release 1.1's pins equal release 1.1's first layout's (the pin table written from the new DEF is the committed
one), and so do the compact and memory derivatives' pins.

Our own checks
==============

``make signoff``'s own checks ran on every layout: 8 of 8 on releases 1.1 to 1.5 and 7 of 8 on the memory
derivative, whose spare check fails inside the estimate macro as listed (190.4 um, 128 points, 134.6 um outside the
macros). The drop-in checks (11 of 11), the equivalence of every stitched netlist with its RTL and of the compact
derivative's with release 1.4's RTL, the floorplan checks, the synthesis log checks, the scan enable's timing to
the bank gates' test pins (compact: setup +14.245, hold +1.059 ns; memory: +13.888 and +1.332 ns) and the capture
case (22 of 22 each) passed. Release 1.2's own checks ran again on its second layout: 8 of 8, drop-in 11 of 11,
equivalence passed, and the five port runs on its final netlist 5 of 5.

The low-power build's and the compact derivative's damage tests failed once in ``make signoff``, on their power
case alone (``no dumps ... as the power check has not run``): ``make signoff`` asked for a build's checks and
its damage tests in one make under ``-j 2``, and the damage tests started before the power check had written
the dumps that they damage. Commit 0bd111c makes the damage tests wait for the checks; run again on that commit,
they passed (10 of 10 and 12 of 12). The port runs on every final netlist (``make port-faults-netlists``): 6 of 6
builds, 5 of 5 runs each (``release_at_completion`` about 38 s on a netlist). ``make signoff`` ended with
``Error 2`` from the memory derivative's spare check, those two damage tests and the stopped sign-off runs.

Manufacturing test
==================

``make scan-patterns`` and ``make scan-test`` ran on every build's final netlist:

===============  ========  =========  =========  ==============  =============================================
build            patterns  test cov.  time       pattern run     cross-check and redundancy proof
===============  ========  =========  =========  ==============  =============================================
ircr             1,228     97.65%     33.04 ms   1,229 passed    403 of 403; 788 redundant verdicts proved
ircr_drop_irq    1,492     97.69%     40.13 ms   1,493 passed    403 of 403 on the second layout; 740 redundant verdicts proved
ircr_130         1,395     97.75%     37.52 ms   1,396 passed    403 of 403; 708 proved
ircr_lp          1,469     97.49%     39.51 ms   1,470 passed    403 of 403; 643 proved
ircr_compact     1,593     97.35%     42.84 ms   1,594 passed    403 of 403; 3,521 proved
ircr_mem         1,293     97.70%     32.55 ms   1,294 passed    403 of 403; 3,413 proved
===============  ========  =========  =========  ==============  =============================================

Test coverage is of the collapsed faults. On release 1.2's first layout the cross-check disagreed on one fault of
403 (``u_resolver.u_datapath.lanes[0].u_lane.sum_i[1]$_DFF_P_/SCE`` stuck at 0, AU under the test-mode
constraint, detected by 126 strobes in the simulator), so ``make scan-test`` ended 5 passed, 1 failed; that
layout was replaced and its patterns made again. The patterns, fault lists and coverage reports differ from runs
t1 and n2, since every netlist is new.

Hand-off
========

After the last sign-off run the clone pulled 1df363e, and ``make handoff HANDOFF_RUN="run v12" GRADE_RUN="run v12"``
wrote every build's views with its stuck-at patterns, fault list and coverage report (41 files for each of the six
builds). It made the simulation models of the cells again first, and with them the activity dumps and IR reports
of the five builds other than release 1.1; no layout stage ran. CI passed on a clean clone of 1df363e (25 steps, 12.8 minutes).
