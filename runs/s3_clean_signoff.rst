==========================================
s3: make signoff from a clean checkout
==========================================

A fresh clone of commit 8fc22c4, with an empty HOME and an empty build folder, ran ``make signoff THREADS=14``:
synthesis, the layout to the routed database, fill, the hand-off views, the sign-off command, our own checks,
their tests on damaged inputs, and the TopMetal2 check with its test. It took 37 min 38 s and exited 0.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1428 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ircr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own-checks: 7 passed, 0 failed
    8 passed, 0 failed        (own checks failing on damaged inputs)
    6 passed, 0 failed        (TopMetal2 spacing on the filled GDS)
    6 passed, 0 failed        (TopMetal2 check on drawn faults)

The rebuilt layout gave the same figures as run s2: the ``record`` check held all twenty recorded figures within
its bands, and the density deck passed every layer. This is the run that signs the design off.
