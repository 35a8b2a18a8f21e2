==============================================
g3: sign-off of the 130 MHz grade, with record
==============================================

Commit 3716e7a adds the grade's one RTL change (the reset synchronizer's bypass as the kit's mux, run g2), and
commit 20e15f3 the review's fixes: setup goals of 0.10 ns, release 1.1's port budgets in the test modes, and the
drop-in check. ``make GRADE=130 final`` rebuilt the layout from synthesis, ``make grade-130-views
grade-130-handoff`` its filled GDS and views, and then the sign-off command (with ``--record``) and our own checks
ran side by side::

    PASS  crossings    12 of 12 items passed, 92 s
    PASS  frozen       6 of 6 items passed, 152 s
    PASS  slack        78 of 78 items passed, 179 s
    PASS  drc          3 of 3 items passed, 1410 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ircr_130: 30 passed; not applicable: rebuilt, levels, faults, record

The run took 24 minutes for the sign-off command. Our own checks passed 8 of 8 (``own-checks``), the grade's
stitched netlist was proved equal to its RTL (``grade-130-equivalence``, exit 0), the
drop-in check passed 11 of 11 and its damage tests 6 of 6. ``runs/signoff.csv`` holds the recorded row.

Synthesis
=========

The mux is kept as written, and the synchronizer's output net stays untouched in synthesis, so synthesis now
estimates the net's fan-out unbuffered. Its estimate puts the latest path from
``u_core_reset_sync.stage2`` to ``s_axis_tready`` and misses the 7.692 ns clock by 1.74 ns, and it then builds
the rest of the netlist for the period that it can reach (52,852 cells, 358 more than in run g1, and 10,209 um2
more). ``tools/README.rst`` quotes the messages. Layout buffers the net as before, and the routed layout's setup
slack is 0.03 ns below g1's.

Figures
=======

==========================================  ====================  ==================================
figure                                      g1 and g2             g3
==========================================  ====================  ==================================
setup, slow, func and bist                  +0.339 ns             +0.308 ns (goal 0.10)
setup, slow, shift and capture              +3.543 ns             +3.686 ns
hold, fast, every mode                      +0.074 ns             +0.064 ns
hold, slow and typical                      +0.281, +0.160 ns     +0.288, +0.154 ns
clock skew at the registers (sign-off)      0.186 ns              0.160 ns
skew, own check, slow and fast              0.252 ns at slow      0.268 and 0.116 ns
port-register skew                                                0.114 ns
power, workload peak window                 55.17 mW              56.27 mW
idle standard-cell power (own check)                              10.1% (3.770 of 37.481 mW)
IR drop, VDD and VSS                        0.501% and 0.498%     0.571% and 0.500%
synthesized cells                           52,484                52,842
placed cells                                59,805                60,867
cell area                                   831,269 um2           839,193 um2
utilization                                 51.93%                52.20%
wire length                                 2,939,509 um          2,903,386 um
decap                                                             4.19%
spares                                                            928, 1.52%, farthest point 143.2 um
coverage, lines and branches                                      98.86% and 97.48%
mutants                                     26 of 30, 18 of 20    26 of 30, 18 of 20
==========================================  ====================  ==================================

The worst setup path is still the rotator's product. The IR drop's worst point on ``VDD`` moved to a clock
buffer at (578.8, 1414.2) um, below the preamble table. The scan chains are seven of 667 or 668 flops on ``clk``
and one of 191 on ``aclk``: the grade's four dropped-zone registers are scan flops, unlike release 1.2's spares.

The goals check was then run once with the bound at 0.40 ns (``--only slack,goals``), and failed as it must::

    fail setup_slack_func_slow_1p08V_125C_ns: 0.30793 (at least 0.4)
    fail setup_slack_bist_slow_1p08V_125C_ns: 0.30793 (at least 0.4)

Not run here: the sign-off of releases 1.1 and 1.2 beside the grade, and the release run, which the clean-clone
run of release 1.3 makes.
