===================
v6: release 1.5
===================

Release 1.5 is commit ea0a1bf. A fresh clone of it, with an empty build folder, ran three commands one after
another (make signoff, then the release run of the sign-off command on the compact derivative's configuration,
then make handoff), with ``HANDOFF_RUN``, ``ECO_RUN`` and ``GRADE_RUN`` naming this run, at 8 threads:

==================================================================  ============  ===========================
command                                                             time          result
==================================================================  ============  ===========================
``make signoff``                                                    160.0 min     passed, exit 0
``signoff run signoff/ircr_compact.toml --release -j 8``            17.5 min      passed, exit 0
``make handoff``                                                    0.3 min       passed, exit 0, no view
                                                                                  to rebuild
==================================================================  ============  ===========================

``make signoff`` rebuilt release 1.1 from synthesis to its filled GDS and views, the ECO from release 1.1's final
database, and the 130 MHz grade, the low-power build and the compact derivative from synthesis side by side, and
then ran the five sign-off runs one after another while our own checks of the five layouts ran beside them. The
verdict lines::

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
  --release:     SIGNOFF PASS ircr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
                 note: the kit's extra rules were not run: this is a release of over 10,000 cells

The release report records ``"release": true``, no check left out and nothing pending, with the goals (6 of 6)
and the record check (20 of 20) passing. ``make handoff`` rebuilt no view; it only ran again the TopMetal2 checks
and the list of the ECO's changed nets and masks, which are targets without files.

Each configuration's record check passed 20 of 20 figures against runs s7, s8, g3, w2 and k4, and the goals
passed (release 1.5: die at most 2,290,000 um2, power at most 44.0 mW, setup at least +0.30 ns in ``func`` and
``bist``, with the locked goals, 6 of 6). The final DEFs and filled GDS files of releases 1.1 to 1.4 are
byte-identical to those of run v5 (runs s7, s8, g3 and w2), and the compact derivative's final DEF, filled GDS and
netlist to run k4's.

The compact derivative against release 1.4
==========================================

Slack in ns from the two builds' sign-off runs, both at 8.695 ns in ``func`` and ``bist`` and 40 ns in shift and
capture.

===============  =======  ==========  ==========  ==========  ==========
mode             corner   setup 1.4   setup 1.5   hold 1.4    hold 1.5
===============  =======  ==========  ==========  ==========  ==========
func, bist       slow     +1.242      +0.846      +0.306      +0.339
func, bist       typical  +2.844      +2.811      +0.194      +0.196
func, bist       fast     +3.597      +3.589      +0.110      +0.096
shift, capture   slow     +3.738      +3.404      +0.306      +0.314
shift, capture   typical  +4.127      +3.920      +0.194      +0.196
shift, capture   fast     +4.348      +4.193      +0.110      +0.096
===============  =======  ==========  ==========  ==========  ==========

=============================================  ==========================  ==========================
figure                                         release 1.4                 release 1.5
=============================================  ==========================  ==========================
die                                            1988.16 x 1538.46 um,       1719.36 x 1330.56 um,
                                               3,058,705 um2               2,287,712 um2
core and aspect                                1968.00 x 1515.78 um, 1.30  1699.20 x 1307.88 um, 1.30
utilization (our check)                        52.21%                      70.4%
cell area, placed cells                        839,361 um2, 60,170         845,852 um2, 60,626
synthesized and logic cells                    52,616, 50,775              52,892, 50,845
wire length                                    2,944,468 um                2,699,593 um
global route, at its end                       1 track over the adjusted   830 tracks on 390 edges over
                                               capacity                    it, all with free tracks
clock skew at the registers (sign-off)         0.213 ns                    0.276 ns
skew over clk and aclk, own check, slow/fast   0.329 / 0.154 ns            0.431 / 0.216 ns
port-register skew                             0.136 ns                    0.202 ns
static IR drop, VDD and VSS (sign-off)         0.37%, 0.38%                0.361%, 0.368%
power at the peak window (sign-off)            40.59 mW                    40.83 mW
  clock tree / sequential                      4.63 / 12.40                4.55 / 12.29
  combinational / macros                       13.64 / 9.92                14.06 / 9.93
standard cells at full load (own, typical)     27.115 mW                   27.386 mW
standard cells idle (own, typical)             1.657 mW, 6.1%              1.657 mW, 6.1%
decap, spares                                  4.17%; 928 (1.54%),         4.15%; 864 (1.44%),
                                               142.7 um                    146.1 um
mutants, all and control                       26/30, 18/20                26/30, 18/20
coverage, lines and branches                   98.87%, 97.18%              98.87%, 95.77%
=============================================  ==========================  ==========================

Power by unit at the peak and idle windows is in run k4, from our estimate of each final layout. The branch
coverage difference is the gated banks' hold branches, which the locked testbench reaches only through
``test_mode`` (run k4).

The floorplan attempts
======================

Runs k1 to k3 judged three floorplans of the derivative on the build's RTL in the same frozen core, at global
route and after routing, with our power estimate:

======================================================  ================  ===========  ==========
floorplan                                               setup, routed     GR overflow  power
======================================================  ================  ===========  ==========
k1: columns and preamble table 20 um in                 -0.512 ns         783 tracks   40.85 mW
k2: against the core edge, short row pieces left out    +0.745 ns         830 tracks   40.56 mW
k3: columns 20 um in with a lane of no rows beside      -1.653 ns         1,672        41.11 mW
======================================================  ================  ===========  ==========

k2 decided: its columns leave the datapath 30 um more width, and it needed no repair after routing. Trials on
release 1.4's RTL before them removed the 10 um slots of rows between the preamble table and the columns, in
which cells had slowed a lane's multiplier by 1.2 ns. The placer's routability option gave a byte-identical
placement and is not used, and a core derived 0.2% larger read -0.44 ns before the ECO, so the core is frozen.
The layout of k4 is k2 with fill for narrow Metal2 and Metal3 gaps, which the density deck asked for, and an ECO
hold margin of 0.08 ns.

The RTL change
==============

``grades/ircr_compact/rtl.patch`` moves the 22 bank gates' test input from ``test_mode`` to ``scan_en``, through a
port ``gate_test`` on the ten units that hold them, because with ``test_mode`` the bank gates' enables had no scan
test in release 1.4 (L5). The root gates keep ``test_mode``. Our scan check's capture case shows each bank gate
holding with its enable low and loading with it high, and the equivalence check ties the stitched netlist to
release 1.4's RTL with ``scan_en`` and ``test_mode`` at 0.

The build's hand-off
====================

``build/ircr_compact/handoff/`` holds the same 38 files as release 1.1's, and its README names commit ea0a1bf, this
run, release 1.5 and 115 MHz. From its timing reports and IR reports::

  setup: worst slack 0.745 ns, total negative slack 0.000 ns, 0 failing ends    (func, slow)
  hold:  worst slack 0.096 ns, total negative slack 0.000 ns, 0 failing ends    (func, fast)
    worst at peak power                5.168       0.431   1.6% (19.2 mV), margin 14.03 mV   (VDD)
    worst at peak power                5.291       0.441   1.6% (19.2 mV), margin 13.91 mV   (VSS)

The hand-off's IR reads about 19% more drop than sign-off's at 9% less power (37.32 against 40.83 mW), in the
direction of runs i1 and w2.

What was not run
================

The kit's extra DRC rules run in the full sign-off of each configuration inside ``make signoff``, not in the
release run. The scan enable's timing to the bank gates' test pins (``make GRADE=compact grade-gate-test-paths``)
and the fill coupling estimate (run f3) are not part of ``make signoff`` and were not run here; they ran on the
same layout in runs k4 and f3. CI passed on a clean clone of ea0a1bf (14 steps, 6.8 minutes).
