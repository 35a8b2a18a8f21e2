====================================
v13: make signoff of release 1.8
====================================

Run v13 is ``make signoff`` from a clean clone of commit 21a3e74 with an empty build folder, at eight threads, in
one run with no restart. Release 1.8 is commit 1df363e, and 21a3e74 adds only README and run record text to it,
which ``make signoff`` does not read. Run v12 had reached release 1.8's layouts and sign-off in steps (its
record), so this run checks that the release rebuilds and signs off as it stands.

Layouts
=======

Every build's final DEF, netlist and GDS equal run v12's byte for byte (SHA-256 of ``final.def``, ``final.v`` and
``final.gds`` of all six builds compared), so run v12's figures in the README hold for this run too. The six
layouts took from 11:35 to 12:12 (``date`` of the run's shell).

Sign-off
========

``make signoff`` ran the sign-off command on each configuration in turn, without ``--record``. The record check
compared each run with ``runs/signoff.csv`` as run v12 left it and passed 20 of 20 every time::

  SIGNOFF PASS ircr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ircr_drop_irq: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS ircr_130: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS ircr_lp: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS ircr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ircr_mem: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` took 219 minutes and ended with exit 2, from our own checks alone (below).

Our own checks
==============

They ran beside the sign-off command and ended at about 14:10:

=====================================================  ================================================
check                                                  result
=====================================================  ================================================
own checks of releases 1.1 to 1.5                      8 of 8 each
own checks of the memory derivative                    7 of 8, spare reach missed (listed, 190.4 um)
damage tests of the own checks                         release 1.1 9 of 9, release 1.4 10 of 10, release
                                                       1.5 12 of 12, memory derivative below
drop-in checks (releases 1.2, 1.3, 1.4)                11 of 11 each, damage tests 6 of 6 (1.3, 1.4)
equivalence of every stitched netlist                  six verdicts EQUIVALENT (the compact derivative's
                                                       also against release 1.4's RTL)
floorplan checks (compact and memory derivatives)      passed
capture case (compact and memory derivatives)          22 of 22 each
scan enable to the 22 bank-gate test pins              compact setup +14.245, hold +1.059 ns;
                                                       memory +13.888, +1.332 ns
synthesis log checks                                   passed, tests 7 of 7
port runs on every final netlist                       6 of 6 builds, 5 of 5 runs each
=====================================================  ================================================

``make signoff``'s own-check branch ended with ``Error 1`` from the memory derivative's spare check, as listed in
``signoff/pending``. That failure also kept make from running the memory derivative's damage tests, since
commit 0bd111c they wait for the build's own checks to pass and not only to have written the power dumps
(``Target 'grade-own-checks-bad' not remade because of errors``). They were then run by hand in the clone with the
same command as the target's: 8 cases passed (skew, decap, the three spare cases, utilization, power and its limit), and the run was stopped by a 15-minute time limit of our own in the scan case, so the scan, capture and reset cases did not finish in run v13 and stay unchecked there. The target's order is not mended yet.
