====================================================
v7: make signoff of the sign-off part of release 1.6
====================================================

A fresh clone of commit 5bd63d8, with an empty build folder, ran ``make signoff`` with ``HANDOFF_RUN``,
``ECO_RUN`` and ``GRADE_RUN`` naming this run, at 8 threads. That commit adds to release 1.5 only the timing of
the scan enable to the compact derivative's bank-gate test pins among the derivative's own checks, so that
``make signoff`` runs it. The manufacturing test's generator, checks and documents came in later commits, which
change no file that ``make signoff`` reads but the hand-off README's text (run v8 holds the rest of the release).

==================  ============  ==============
command             time          result
==================  ============  ==============
``make signoff``    194.0 min     passed, exit 0
==================  ============  ==============

The run shared the machine with the manufacturing test's development, so it took 34 minutes longer than run v6.
The verdict lines::

  release 1.1:   SIGNOFF PASS ircr: 30 passed; not applicable: frozen, rebuilt, levels, faults
                 own-checks: 8 passed, 0 failed
                 9 passed, 0 failed      (own checks on damaged inputs)
                 6 passed, 0 failed      (TM2.bR on the filled GDS, and on drawn faults)
  release 1.2:   SIGNOFF PASS ircr_drop_irq: 31 passed; not applicable: rebuilt, levels, faults
                 own-checks: 8 passed, 0 failed   (on the ECO's layout, in its patched copy)
  release 1.3:   SIGNOFF PASS ircr_130: 31 passed; not applicable: rebuilt, levels, faults
                 own-checks: 8 passed, 0 failed
                 equivalence check: equivalent, exit 0
                 dropin: 11 passed, 0 failed; dropin damage tests: 6 passed, 0 failed
  release 1.4:   SIGNOFF PASS ircr_lp: 31 passed; not applicable: rebuilt, levels, faults
                 own-checks: 8 passed, 0 failed
                 10 passed, 0 failed     (own checks on damaged inputs, the idle bound among them)
                 equivalence check: equivalent, exit 0
                 dropin: 11 passed, 0 failed; dropin damage tests: 6 passed, 0 failed
                 synthesis log: PASS; synthesis log check tests: 7 of 7 passed
  release 1.5:   SIGNOFF PASS ircr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
                 own-checks: 8 passed, 0 failed   (the scan check with its capture case: 30 passed)
                 12 passed, 0 failed     (own checks on damaged inputs, the capture case's two among them)
                 equivalence check: equivalent, exit 0 (against its own RTL)
                 equivalence check: equivalent, exit 0 (against release 1.4's RTL, scan_en and test_mode at 0)
                 floorplan check: 6848 passed, 0 failed (with release 1.1's pin order)
                 synthesis log: PASS
                 capture, slow corner, setup: 22 bank gate test pins, 0 untimed, worst slack 13.312 ns
                 capture, fast corner, hold: 22 bank gate test pins, 0 untimed, worst slack 1.442 ns

Every configuration's record check passed 20 of 20 figures. The final DEF, filled GDS and final netlist of all
five builds are byte-identical to run v6's (15 files compared by SHA-256), so releases 1.1 to 1.5 are unchanged.
The scan enable's timing to the bank-gate test pins, which release 1.5 ran by hand, now runs in ``make signoff``
and read what it read then.

Not run here: the sign-off command's release run (run v6 ran it on the same layouts) and ``make handoff`` (run
v8 ran it on the release commit).
