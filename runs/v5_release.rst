===================
v5: release 1.4
===================

Release 1.4 is commit 9dfef44. A fresh clone of it, with an empty build folder, ran three commands one after
another (make signoff, then the release run of the sign-off command on the low-power build's configuration,
then make handoff), with ``HANDOFF_RUN``, ``ECO_RUN`` and ``GRADE_RUN`` naming this run, at 8 threads:

==================================================================  ============  ===========================
command                                                             time          result
==================================================================  ============  ===========================
``make signoff``                                                    135.9 min     passed, exit 0
``signoff run signoff/ircr_lp.toml --release -j 8``                 15.6 min      passed, exit 0
``make handoff``                                                    0.2 min       passed, exit 0, no view
                                                                                  to rebuild
==================================================================  ============  ===========================

``make signoff`` rebuilt release 1.1 from synthesis to its filled GDS and views, the ECO from release 1.1's final
database, and the 130 MHz grade and the low-power build from synthesis side by side, and then ran the four
sign-off runs one after another while our own checks of the four layouts ran beside them. The verdict lines::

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
  --release:     SIGNOFF PASS ircr_lp: 31 passed; not applicable: rebuilt, levels, faults
                 note: the kit's extra rules were not run: this is a release of over 10,000 cells

The release report records ``"release": true``, no check left out and nothing pending, with the goals (5 of 5)
and the record check (20 of 20) passing. ``make handoff`` rebuilt no view; it only ran again the TopMetal2 checks
and the list of the ECO's changed nets and masks, which are targets without files.

Each configuration's record check passed 20 of 20 figures against runs s7, s8, g3 and w2, and the goals passed
(release 1.4: power at most 44.0 mW and setup at least +0.30 ns in ``func`` and ``bist``, 5 of 5). The final DEFs
and filled GDS files of releases 1.1, 1.2 and 1.3 are byte-identical to those of run v4 (runs s7, s8 and g3), and
the low-power build's to run w2's. Our own checks now simulate in the team's simulator: the idle figures of
releases 1.1, 1.2 and 1.3 read as before (3.316, 3.332 and 3.770 mW), and their full-load figures 0.01 mW lower
(32.417, 32.433 and 37.469 mW), since the workload's random gaps, and so its windows, moved by a few nanoseconds.

The low-power build against releases 1.2 and 1.3
================================================

Slack in ns from this build's sign-off runs. Release 1.3 runs ``func`` and ``bist`` at 7.692 ns, the others at
8.695 ns, and all three run shift and capture at 40 ns.

===========  =======  ==========  ==========  ==========  ==========  ==========  ==========
mode         corner   setup 1.2   setup 1.3   setup 1.4   hold 1.2    hold 1.3    hold 1.4
===========  =======  ==========  ==========  ==========  ==========  ==========  ==========
func, bist   slow     +1.162      +0.308      +1.242      +0.322      +0.288      +0.306
func, bist   typical  +2.821      +2.241      +2.844      +0.171      +0.154      +0.194
func, bist   fast     +3.561      +3.000      +3.597      +0.062      +0.064      +0.110
shift        slow     +3.620      +3.686      +3.738      +0.323      +0.288      +0.306
capture      slow     +3.620      +3.686      +3.738      +0.322      +0.288      +0.306
shift,       typical  +4.046      +4.078      +4.127      +0.171      +0.154      +0.194
capture
shift,       fast     +4.285      +4.301      +4.348      +0.062      +0.064      +0.110
capture
===========  =======  ==========  ==========  ==========  ==========  ==========  ==========

=============================================  ================  ================  ================
figure                                         release 1.2       release 1.3       release 1.4
=============================================  ================  ================  ================
power at the peak window (sign-off)            49.10 mW          56.27 mW          40.59 mW
  clock tree / sequential                      6.73 / 18.10      7.70 / 20.41      4.63 / 12.40
  combinational / macros                       13.89 / 10.39     16.43 / 11.74     13.64 / 9.92
standard cells at full load (own, typical)     32.433 mW         37.469 mW         27.115 mW
standard cells idle (own, typical)             3.332 mW, 10.3%   3.770 mW, 10.1%   1.657 mW, 6.1%
clock skew at the registers (sign-off)         0.203 ns          0.160 ns          0.213 ns
skew over clk and aclk, own check, slow/fast   0.245 / 0.148     0.268 / 0.116     0.329 / 0.154
port-register skew                             0.108 ns          0.114 ns          0.136 ns
static IR drop, VDD and VSS (sign-off)         0.433%, 0.437%    0.571%, 0.500%    0.37%, 0.38%
synthesized cells                              51,862            52,842            52,616
logic cells (sign-off's count)                 50,432            49,286            50,775
placed cells                                   59,937            60,867            60,170
cell area                                      832,238 um2       839,193 um2       839,361 um2
utilization in the same core                   51.97%            52.20%            52.21%
wire length                                    2,961,822 um      2,903,386 um      2,944,468 um
mutants, all and control                       26/30, 18/20      26/30, 18/20      26/30, 18/20
coverage, lines and branches                   98.86%, 97.49%    98.86%, 97.48%    98.87%, 97.18%
=============================================  ================  ================  ================

Power by unit, from the flow's estimate of each final layout (``make eco-power-estimate``, ``make
grade-130-power-estimate``, ``make grade-lp-power-estimate``), release 1.3 at its own 7.692 ns. The estimate
reads 0.16, 0.18 and 0.12 mW below sign-off's peak figures. "Read registers" are those of every macro, and
"other" holds the spares, the cells that reach only ports, and the decap and antenna cells.

======================  ===========  ===========  =========
unit (mW), peak window  release 1.2  release 1.3  low-power
======================  ===========  ===========  =========
clock tree              6.732        7.622        4.488
capture                 1.247        1.450        1.303
strip                   3.376        3.661        2.788
lane 0                  4.691        5.555        4.701
lane 1                  4.982        5.792        4.784
lane 2                  4.856        5.656        4.708
lane 3                  4.957        5.798        4.850
peak detector           2.263        2.549        0.309
rotator                 0.003        0.004        0.008
estimator               0.001        0.001        0.001
regenerator             0.021        0.023        0.033
datapath control        1.224        1.387        0.875
engine                  1.585        1.791        0.416
register block          0.972        1.098        0.186
BIST and TAP            0.130        0.160        0.143
capture RAM 0 macro     0.259        0.288        0.063
capture RAM 1 macro     5.060        5.724        5.069
capture RAM 2 macro     0.246        0.282        0.064
capture RAM 3 macro     0.248        0.282        0.064
residual RAM macro      4.089        4.621        4.088
preamble RAM macro      0.888        1.022        0.897
estimate RAMs           0.000        0.000        0.000
read registers          1.067        1.301        0.618
other                   0.042        0.018        0.016
total                   48.940       56.086       40.473
======================  ===========  ===========  =========

======================  ===========  ===========  =========
unit (mW), idle window  release 1.2  release 1.3  low-power
======================  ===========  ===========  =========
clock tree              1.705        1.935        1.007
capture                 0.595        0.684        0.606
strip                   0.000        0.000        0.001
lane 0                  0.001        0.001        0.001
lane 1                  0.001        0.001        0.001
lane 2                  0.001        0.001        0.001
lane 3                  0.001        0.001        0.001
peak detector           0.001        0.001        0.001
rotator                 0.001        0.001        0.001
estimator               0.001        0.001        0.001
regenerator             0.000        0.000        0.000
datapath control        0.015        0.017        0.015
engine                  1.575        1.782        0.403
register block          0.941        1.070        0.162
BIST and TAP            0.076        0.078        0.077
capture RAM 0 macro     0.000        0.000        0.000
capture RAM 1 macro     0.000        0.000        0.000
capture RAM 2 macro     0.000        0.000        0.000
capture RAM 3 macro     0.000        0.000        0.000
residual RAM macro      0.000        0.000        0.000
preamble RAM macro      0.000        0.000        0.000
estimate RAMs           0.000        0.000        0.000
read registers          0.000        0.000        0.000
other                   0.020        0.002        0.002
total                   4.937        5.578        2.283
======================  ===========  ===========  =========

At the peak window, the low-power build's clock tree, engine, peak detector, register block, read registers
and idle capture RAMs account for nearly all of the 8.5 mW saved against release 1.2. The lanes, the filling
capture buffer and the residual RAM do the window's work and are unchanged. When idle, the engine and the register
block no longer take edges, and the always-on capture input stage and the tree that feeds it are most of what is
left.

RTL changes
===========

The build's RTL is release 1.3's with ``grades/ircr_lp/rtl.patch``, each change for a reason from run w1's power
report. Savings measured on the final layout by the flow's estimate, against release 1.2 (run w2):

===================================================  ==================  ===========================
change                                               expected            measured
===================================================  ==================  ===========================
clock gates on the engine's settings and results     1.17 mW             engine 1.585 to 0.416 mW
clock gates on the peak detector's held sums and     1.97 mW             peak detector 2.263 to
squaring pipeline                                                        0.309 mW
clock gates on the capture RAM read registers        0.58 mW             0.581 to 0.092 mW
clock gates on the register block's settings, bus    0.80 mW             register block 0.972 to
transfer fields and read data, and the window's                          0.186 mW
request fields and read word
clock gates on the strip's capture and preamble      0.66 mW             strip 3.376 to 2.788 mW
words
clock gates on the pass context and residual write   0.35 mW             datapath control 1.224 to
registers                                                                0.875 mW
clock gates on the lane increments                   0.31 mW             lanes 19.486 to 19.043 mW
the tree below the gates                             about 1.5 mW        clock tree 6.732 to 4.488 mW
capture RAM pins held while not in use               0.46 mW             capture RAMs 0, 2, 3: 0.753
                                                                         to 0.191 mW
===================================================  ==================  ===========================

The residual loop from the read address to the write-back of that bin stays at four cycles, and four modems
still resolve in 37,043 cycles.

The build's hand-off
====================

``build/ircr_lp/handoff/`` holds the same 38 files as release 1.1's, and its README names commit 9dfef44, this
run and 115 MHz. From its timing reports and IR reports::

  setup: worst slack 1.158 ns, total negative slack 0.000 ns, 0 failing ends    (func, slow)
  hold:  worst slack 0.108 ns, total negative slack 0.000 ns, 0 failing ends     (func, fast)
    worst at peak power                4.997       0.416   1.6% (19.2 mV), margin 14.20 mV   (VDD)
    worst at peak power                5.059       0.422   1.6% (19.2 mV), margin 14.14 mV   (VSS)

The hand-off's IR reads 11% more drop than sign-off's at 9% less power, in the direction of run i1 (run w2).

What was not run
================

The kit's extra DRC rules run in the full sign-off of each configuration inside ``make signoff``, not in the
release run. No fill coupling estimate was made of the low-power build. The comparison with release 1.3 of run w3
is not part of this run.
