=========================
s6: the release run
=========================

On the build of run s5 (clean clone of commit dc8261b), ``signoff run signoff/ircr.toml --release -j 14`` applied
the release bars, under which nothing may be pending. There is no ``signoff/pending`` file. It took 12.9 minutes
and ended::

  SIGNOFF PASS ircr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report records ``"release": true`` and no check left out. A few of its lines::

  PASS  slack        54 of 54 items passed, 148 s
  PASS  electrical   28 of 28 items passed, 130 s
  PASS  mutants      2 of 2 items passed, 412 s
  PASS  drc          3 of 3 items passed, 769 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  lvs          13 of 13 items passed, 620 s
  PASS  record       20 of 20 items passed, 0 s

As the note says, a release leaves the kit's extra DRC rules out on a design of this size. They ran, with every
report empty, in the full runs s4 and s5 on the same layout, which stand as their record. The release counts
only the sign-off bench for mutants, so the same six survivors stand there (26 of 30 and 18 of 20, both above
their bars); the fault testbench of run b3 catches all six outside the sign-off command.

Not applicable, with the command's reasons: ``frozen`` (the configuration freezes nothing), ``rebuilt`` (no
rebuilt view is listed), ``levels`` (no hardened block) and ``faults`` (no project-specific fault is listed).
