==========================================
w2: the low-power build's first layouts
==========================================

The low-power build runs the whole flow with ``GRADE=lp`` in about 75 seconds at eight threads, from synthesis to
the final database, so every measure was judged on the final layout, which is what sign-off reads, rather than
at placement. Each layout's netlist ran the workload to dump the peak and idle windows, and the flow's power
estimate (``scripts/power_estimate.tcl`` and ``scripts/power_units.py``, ``make GRADE=lp grade-power-estimate``)
read them at the typical corner, as run w1 read release 1.2.

Two layouts
===========

``lp0`` is release 1.3's RTL at release 1.1's clocks in the build's outline and pins, with no change for power, as
the starting point in this flow. ``lp1`` adds ``grades/ircr_lp/rtl.patch``: 22 clock gates on the banks that
held in run w1, plus the squaring pipeline's gate, four read flags, and the capture RAMs' address and data pins
held while a macro is not in use.

==================  ==========  ==========  ==========
peak window (mW)    w1 (1.2)    lp0         lp1
==================  ==========  ==========  ==========
sequential          17.945      17.948      12.288
combinational       13.886      13.747      13.614
clock tree          6.734       6.598       4.637
macros              10.374      10.374      9.910
total               48.940      48.668      40.450
==================  ==========  ==========  ==========

==================  ==========  ==========  ==========
unit (mW)           w1 (1.2)    lp0         lp1
==================  ==========  ==========  ==========
clock tree          6.732       6.595       4.489
peak detector       2.263       2.254       0.309
engine              1.585       1.584       0.415
register block      0.972       0.968       0.186
strip               3.376       3.392       2.784
datapath control    1.224       1.218       0.875
capture RAM read    0.581       0.580       0.092
registers
capture RAMs 0,     0.753       0.750       0.188
2 and 3
lanes 0 to 3        19.486      19.347      19.044
capture RAM 1       5.060       5.057       5.067
residual RAM        4.089       4.089       4.089
==================  ==========  ==========  ==========

The gates took 5.66 mW off the sequential group and 1.96 mW off the clock tree, since the buffers below a closed
gate stop too. Holding the idle capture RAMs' pins took 0.46 mW off the macros. The lanes, the filling capture
buffer and the residual RAM do the work of the window and stay as they were. In the idle window the estimate
fell from 5.053 to 2.285 mW: the engine's and the register block's holding banks no longer take edges, and what
is left is the always-on capture input stage (0.606 mW) and the tree that feeds it.

Synthesis aimed at 8.695 ns in both: ``lp0`` met its estimate with 0.04 ns to spare and ``lp1`` with 0.19 ns
(52,626 cells, 4,930 registers), and the synthesis log check passes both. The final layout of ``lp1`` read +1.302
ns of setup at the slow corner and +0.085 ns of hold at the fast one in the flow's own timing, against +1.221 and
+0.111 ns for ``lp0``. Skew over ``clk`` and ``aclk`` is 0.339 ns in the flow's report.

With 4 mW below the target, we did not apply the two other measures that the specification weighs, slack-driven
downsizing and a lighter tree, and made no further attempt.

First sign-off
==============

The full sign-off of ``lp1`` read 40.564 mW at the peak window (sequential 12.393, combinational 13.617, clock
tree 4.633, macros 9.921), +1.219 ns of setup in ``func`` and ``bist`` at the slow corner, +0.052 ns of hold at
the fast corner and 0.38% of IR drop. It failed one electrical item::

    FAIL  electrical   36 of 37 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n

The repair after the clock tree had taken one load of ``trst_n``, the reset pin of ``u_tap.ir_shift[3]``, off the
port's buffers and hung it on the port net itself, beside three buffers. The clock-tree stage now looks at every
input port after that repair, and where a port drives buffers and other cells together it puts a new buffer in
front of the others (clock ports excepted, since they drive the root gates directly). On this layout that gave
``port trst_n: 1 loads behind a new buffer``. Where every load of a port is a buffer the step changes nothing, so
the other releases' layouts stay as they were.

Signed-off layout
=================

The next layout, the same RTL with the port buffer restored, gave ``SIGNOFF PASS ircr_lp: 30 passed`` with the
record written (``runs/signoff.csv``) and every goal met::

    PASS  electrical   37 of 37 items passed
    PASS  goals        5 of 5 items passed
    figures: ... power_mw=40.593 period_ns=8.695 setup_slack_ns=1.2419 hold_slack_ns=0.11028 ...
    SIGNOFF PASS ircr_lp: 30 passed; not applicable: rebuilt, levels, faults, record

=========================================  =====================  =====================
figure                                     first sign-off         signed off
=========================================  =====================  =====================
power at the peak window                   40.564 mW              40.593 mW
sequential, combinational, clock, macros   12.393, 13.617,        12.399, 13.639,
                                           4.633, 9.921 mW        4.633, 9.921 mW
setup, slow corner, func and bist          +1.219 ns              +1.242 ns
setup, slow corner, shift and capture      +3.742 ns              +3.738 ns
hold, fast corner                          +0.052 ns              +0.110 ns
IR drop, VDD and VSS                       0.38%                  0.37% and 0.38%
register skew (sign-off)                   0.202 ns               0.213 ns
placed cells, cell area                    59,932, 835,386 um2    60,170, 839,361 um2
electrical                                 36 of 37               37 of 37
=========================================  =====================  =====================

Our own checks on the signed-off layout passed 8 of 8, now with the netlist simulations in the team's simulator:
skew 0.329 ns slow and 0.154 ns fast over ``clk`` and ``aclk``, decap 4.17%, 928 spares (1.54%) with every point
within 142.7 um of a cluster, utilization 52.2%, eight chains shifting (seven of 668 or 669 flops on ``clk`` and
one of 191 on ``aclk``), the four-state reset check, the fault testbench 17 of 17 on the final netlist, and::

    peak: sequential 8.787 mW, combinational 13.633 mW, clock 4.695 mW, standard cells 27.115 mW, macros 9.931 mW
    idle: sequential 0.620 mW, combinational 0.007 mW, clock 1.030 mW, standard cells 1.657 mW, macros 0.002 mW
    idle standard-cell power 1.657 mW is 6.1% of full load 27.115 mW (limit 15%)
    idle standard-cell power 1.657 mW (limit 3.000 mW)

Their damage tests passed 10 of 10, the new idle bound among them, failing the full-load dump taken as idle
(``FAIL idle standard-cell power 27.115 mW is over 3.000 mW``). The stitched netlist is equivalent to the build's
RTL (our equivalence check, exit 0), the drop-in check passed 11 of 11 against release 1.1's LEF and its damage
tests 6 of 6, and the synthesis log check passed, with its seven damage tests.

The power goal was seen to fail once. A copy of the configuration with its bound at 40.0 mW, below the
measured figure (``signoff run`` on that copy with ``--only power,goals``), gave::

    FAIL  goals        0 of 5 items passed
            fail power_mw: 40.593 (at most 40)

The other four goals of that run had no figure to judge, since the run measured only power, and were reported as
errors, not passes.

The flow's power estimate of the signed-off layout (``make GRADE=lp grade-power-estimate``) reads 40.473 mW at the
peak window, 0.12 mW under sign-off's 40.593 mW, and 2.283 mW in the idle window.

Hand-off IR
===========

The build's hand-off IR reports read 0.416% on ``VDD`` and 0.422% on ``VSS`` at 37.04 mW, where sign-off reads
0.37% and 0.38% at 40.59 mW. That is 11% more drop at 9% less power, the direction that run i1 found on release
1.1: the layout tool reads the flops' clock-pin power without the kit's unconditioned group (sequential 8.79
against 12.40 mW here, a smaller gap than release 1.2's, since fewer flops take every edge) and ties each cell's
supply pin to one rail node. We did not trace this build further: no equal-power run into both grids and no
search for rail cuts like the one of run i2 was made on it.
