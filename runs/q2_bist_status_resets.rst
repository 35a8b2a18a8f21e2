======================================
q2: BIST_STAT over each reset alone
======================================

A copy of the RTL with one line of the engine removed, the one that opens the BIST clock gate during a core reset,
was found to pass every test that CI runs at commit cfaf94b. The BIST controller and its collars run on that gate, which the
engine closes after every hand-back. Without the line a core reset after BIST never reaches them, so done and the
fail flags stay set and ``BIST_STAT`` keeps reporting the last run. Nothing read ``BIST_STAT`` after a core reset:
the locked testbench's runs do not, and the port run ``pre_lost_core_reset`` resets the core after BIST but reads
only ``PRE_LOST``. A run started at 0 has the controller in its reset state from power-up on, and the runs that
start at random (the testbench's resets run with seed 7 and the port run ``refused_window_read``) passed on the
copy too. In this run the testbench's ten Verilator runs (``tb/run.sh verilator``) passed 10 of 10 on the copy,
and the five earlier port runs 5 of 5. The rest of CI was not run on it.

Fix
===

No RTL changed. ``tests/port_faults.patch`` gains the port run ``bist_status_resets``, and the interface and design
specifications now say what a core reset does to ``BIST_STAT`` (0 from the fourth rising ``tck`` edge after
``rst_n`` rises) and that a bus or TAP reset alone keeps it. The run starts every flop that no reset reaches at a
random value (seed 11) and reads ``BIST_STAT`` after power-up. After BIST to done and the hand-back it reads 0x002
after a bus reset of 4 ``aclk`` cycles and after a TAP reset, and 0x000 after core resets of 4 to 7 ``clk``
cycles, with BIST to done before each (``doc/checks.rst`` gives the timing). ``make port-faults-bad`` applies the
removed line as ``tests/cases/bist_gate_closed_in_reset.patch`` to a copy of the RTL and passes only if the new run
fails there. It is a CI step.

Results
=======

All on this session's checkout, at commit d0e0a88 for the tests.

============================================  ==========================================================
what ran                                      result
============================================  ==========================================================
port runs on the RTL of all six builds        6 of 6 each (``make port-faults``, ``make grade-*-port-faults``)
``bist_status_resets`` on the RTL, seeds 1    pass each
to 6, 8 and 9
the damaged copy (``make port-faults-bad``)   ``bist_status_resets`` fails, the other five pass
the damaged copy, other starts                fails at all four core reset lengths with seeds 3, 7 and 11,
                                              every flop at 1 and no random start
``make port-faults-bad`` with a harmless      fails as it must (``bist_status_resets did not fail``)
patch in place of the damage
port runs on every final netlist              6 of 6 builds, 6 of 6 runs each, 20 minutes
(``make port-faults-netlists``)
============================================  ==========================================================

Lines from ``build/port_faults_bad/bist_status_resets.log`` (seed 11)::

  ERROR 177513.100 ns bench: first BIST: BIST not running 20115 cycles after the request (BIST_STAT 0x000)
  ERROR 682463.100 ns bench: core reset alone of 5 clk cycles: BIST_STAT 0x002, expected 0x000
  ERROR 875613.100 ns bench: core reset alone of 7 clk cycles: BIST_STAT 0x002, expected 0x000

With seed 11 the damaged copy's first run after power-up did not start, and with seed 3 ``BIST_STAT`` read 0x001
before any request and the first run ended with fail flags (0x60E) on fault-free macros. We read both as the
controller's random start state, which no reset reached. That was not probed.

For the netlist runs, the six layouts were built again in this checkout, release 1.1 by ``make final`` at eight
threads and the other five by ``make GRADE=... final`` at four, the thread counts that ``make signoff`` uses.
Their final slow setup and fast hold slacks equal run v12's in the README to the picosecond (release 1.1 +1.222 /
+0.098 ns, the memory derivative +0.599 / +0.105 ns). Their files were not compared byte for byte with run v12's,
whose hashes are not kept. The bench's build on a final netlist took 121 to 176 seconds.

CI on a clean clone of 0d23db8 failed one step of 26, ``model-rebuilt``, which compares the model's regenerated
cases with ``tests/cases`` and took the new patch there for a stale case (``Only in tests/cases:
bist_gate_closed_in_reset.patch``). That step now leaves ``*.patch`` out, and still fails on an altered case file.
CI then passed on a clean clone of cf91b88 with an empty home folder, 26 of 26 steps in 12.9 minutes, with
``port-faults-bad: bist_status_resets fails on the damaged RTL, as it must`` among them.

Later correction
================

The run captures on the fourth rising ``tck`` edge after each core reset, so it never scans with ``tck`` stopped
through the reset. The integration notes' sentence written with it said that software reads 0x000 after resetting
the core, without that bound. That is false for a host whose ``tck`` stands still between scans. Done reaches
``BIST_STAT`` through the two-flop synchronizer on ``tck`` and the register that takes it on ``tck``
(``rtl/ircr_bist.v``), and a scan from Run-Test/Idle captures on its third rising ``tck`` edge, so it reads the
result from before the reset. The integration notes and the design specification's reset table were corrected to
the interface specification's rule afterwards, from a reading of the RTL. No run was made for it.

Not run
=======

The sign-off command and ``make signoff`` did not run, since no RTL, constraint or layout script changed. The new
run was not run in the four-state simulator.
