===================
v4: release 1.3
===================

Release 1.3 is commit 675bf71. A fresh clone of it, with an empty build folder, ran three commands one after
another (make signoff, then the release run of the sign-off command on the grade's configuration, then make
handoff), with ``HANDOFF_RUN``, ``ECO_RUN`` and ``GRADE_RUN`` naming this run, at 8 threads:

==================================================================  ============  ===========================
command                                                             time          result
==================================================================  ============  ===========================
``make signoff``                                                    108.4 min     passed, exit 0
``signoff run signoff/ircr_130.toml --release -j 8``                13.0 min      passed, exit 0
``make handoff``                                                    0.1 min       passed, exit 0, nothing
                                                                                  to redo
==================================================================  ============  ===========================

``make signoff`` rebuilt release 1.1 from synthesis to its filled GDS and views, the ECO from release 1.1's final
database, and the grade from synthesis, and then ran the three sign-off runs one after another while our own
checks of the three layouts ran beside them. The verdict lines::

  release 1.1:   SIGNOFF PASS ircr: 30 passed; not applicable: frozen, rebuilt, levels, faults
                 own-checks: 8 passed, 0 failed
                 9 passed, 0 failed      (own checks on damaged inputs)
                 6 passed, 0 failed      (TM2.bR on the filled GDS, and on drawn faults)
  release 1.2:   SIGNOFF PASS ircr_drop_irq: 31 passed; not applicable: rebuilt, levels, faults
                 own-checks: 8 passed, 0 failed   (on the ECO's layout, in its patched copy)
  release 1.3:   SIGNOFF PASS ircr_130: 31 passed; not applicable: rebuilt, levels, faults
                 own-checks: 8 passed, 0 failed   (on the grade's layout, in its patched copy)
                 equivalence check: equivalent, exit 0   (stitched netlist against the grade's RTL)
                 dropin: 11 passed, 0 failed
                 dropin damage tests: 6 passed, 0 failed
                 6 passed, 0 failed      (TM2.bR on the grade's filled GDS)
  --release:     SIGNOFF PASS ircr_130: 31 passed; not applicable: rebuilt, levels, faults
                 note: the kit's extra rules were not run: this is a release of over 10,000 cells

The release report records ``"release": true``, no check left out and nothing pending, with the goals (setup
at least 0.10 ns in ``func`` and ``bist``) and the record check passing. Each configuration's record check passed
20 of 20 figures against runs s7, s8 and g3. The final DEFs, netlists
and filled GDS files of all three layouts are byte-identical to those of runs s7 (through v3), s8 (through v3) and
g3, and so the grade's figures below are g3's.

The four-state simulator ran release 1.2's final testbench as a whole, in the copies that this build made: all
twelve runs and the random-start reset run passed on release 1.2's RTL and on the grade's RTL (13 of 13 each,
``tb/run.sh fourstate``, about 25 s each).

The grade against release 1.2
=============================

Slack in ns, from the two sign-off runs of this build. Release 1.2 runs at 8.695 ns and the grade at 7.692 ns in
``func`` and ``bist``; both run shift and capture at 40 ns.

===========  ===============  =================  =================  ==================  ==================
mode         corner           setup, 1.2         setup, grade       hold, 1.2           hold, grade
===========  ===============  =================  =================  ==================  ==================
func, bist   slow             +1.162             +0.308             +0.322              +0.288
func, bist   typical          +2.821             +2.241             +0.171              +0.154
func, bist   fast             +3.561             +3.000             +0.062              +0.064
shift,       slow             +3.620             +3.686             +0.322              +0.288
capture
shift,       typical          +4.046             +4.078             +0.171              +0.154
capture
shift,       fast             +4.285             +4.301             +0.062              +0.064
capture
===========  ===============  =================  =================  ==================  ==================

=============================================  ======================  ======================
figure                                         release 1.2             130 MHz grade
=============================================  ======================  ======================
clock skew at the registers (sign-off)         0.203 ns                0.160 ns
skew over clk and aclk, own check, slow/fast   0.245 / 0.148 ns        0.268 / 0.116 ns
port-register skew                             0.108 ns                0.114 ns
power at the peak window, total (sign-off)     49.10 mW                56.27 mW
  of which clock / sequential                  6.73 / 18.10 mW         7.70 / 20.41 mW
  combinational / macros                       13.89 / 10.39 mW        16.43 / 11.74 mW
standard cells at full load (own, typical)     32.443 mW               37.481 mW
standard cells idle (own, typical)             3.332 mW, 10.3%         3.770 mW, 10.1%
static IR drop, VDD                            0.433%                  0.571%
static IR drop, VSS                            0.437%                  0.500%
synthesized cells                              51,862                  52,842
logic cells (sign-off's count)                 50,432                  49,286
placed cells                                   59,937                  60,867
cell area                                      832,238 um2             839,193 um2
utilization in the same core                   51.97%                  52.20%
wire length                                    2,961,822 um            2,903,386 um
mutants, all and control                       26 of 30, 18 of 20      26 of 30, 18 of 20
=============================================  ======================  ======================

Power at the peak window rose by 14.6%. The clock accounts for 13%: clock-tree, sequential and macro power rose
by 14.4%, 12.8% and 13.0%. Combinational power rose by 18.3%, since the grade's netlist, synthesized and repaired
for the shorter period, has other logic forms and more repair buffers (930 more placed cells). Leakage is
0.014 mW in both. The idle share fell slightly, because the combinational logic, which is still when idle, is
the part that rose most. The worst IR point on ``VDD`` is a clock buffer below the preamble table.

RTL changes
===========

The grade's RTL is release 1.2's with one change (``grades/ircr_130/rtl.patch``): the reset synchronizers'
test-mode bypass is an instance of ``sg13g2_mux2_1``, so that ``test_mode`` at 0 cuts the raw reset from every
core register, which sign-off's crossing check required (run g2). No RTL changed for timing, and the residual
loop from the read address to the write-back of that bin stays at four cycles.

The grade's hand-off
====================

``build/ircr_130/handoff/`` holds the same 38 files as release 1.1's, and its README names commit 675bf71,
this run and 130 MHz. From its timing report and IR report of ``VDD``::

  ircr, mode func, corner slow: parasitics from ircr_slow.spef, constraints ircr_func.sdc
  setup: worst slack 0.232 ns, total negative slack 0.000 ns, 0 failing ends
  hold:  worst slack 0.297 ns, total negative slack 0.000 ns, 0 failing ends

    worst at peak power                6.341       0.528   1.6% (19.2 mV), margin 12.86 mV
    worst at 1.25 x peak power         7.926       0.661   2.0% (24.0 mV), margin 16.07 mV

The hand-off timing comes from the layout tool's timer on the hand-off SPEF and reads setup 0.076 ns below
sign-off's, as for release 1.1. Its IR analysis reads 0.528% on ``VDD`` against sign-off's 0.571%. For release
1.1 the hand-off's analysis read 6 to 7% more drop than sign-off's (run i1); for the grade it reads 7.5% less,
and the cause of this difference was not traced.

What was not run
================

The kit's extra DRC rules run in the full sign-off of each configuration inside ``make signoff``, not in the
release run. The fill coupling estimate of the grade (run f2) is not part of this run.
