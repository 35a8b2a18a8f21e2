========================================================
s5: make signoff from a clean checkout of the final flow
========================================================

A fresh clone of commit dc8261b, with no build folder, ran ``make signoff THREADS=14`` in 37.6 minutes. It
rebuilt synthesis, the layout through the post-route ECO stage, the filled GDS and the hand-off views, then ran
the sign-off command, our own checks, their damage tests and the TopMetal2 checks. Every part passed::

  SIGNOFF PASS ircr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  own-checks: 8 passed, 0 failed
  8 passed, 0 failed              (own checks on damaged inputs)
  6 passed, 0 failed              (TM2.bR on the filled GDS)
  6 passed, 0 failed              (TM2.bR on drawn faults)

The ECO stage found nothing to repair (``eco: nothing to repair, the routed database is kept unchanged``),
with the fast-corner hold at +0.066 ns against the 0.05 ns that it holds to. The ``record`` check compared 20
figures with those that run s4 wrote and found them all within its bounds. Every figure of the sign-off report
equals run s4's except the RTL check's simulation time, so the layout was rebuilt exactly from the committed
files.

The kit's extra DRC rules ran in this run as in run s4, and every DRC report is empty.
