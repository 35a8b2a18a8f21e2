=====================================================
g2: first full sign-off of the 130 MHz grade (failed)
=====================================================

``make grade-130-signoff`` at commit d9901da, on the layout of run g1, built the grade's filled GDS and hand-off
views and ran the sign-off command on ``signoff/ircr_130.toml``. It took 25 minutes and failed two checks::

    FAIL  crossings    11 of 12 items passed, 119 s
            fail reset/rst_n: in mode bist, rst_n to u_resolver.u_engine.bist_select: stage 1 of 2
            (u_resolver.u_engine.bist_select) must feed one flip-flop of its own clock and nothing else, and
            feeds nothing, rst_n to u_bist.bist_active: stage 1 of 2 (u_bist.bist_active) must feed one
            flip-flop of its own clock and nothing else, and feeds u_resolver.u_engine.bist_open, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ircr_130: run once with --record, and commit it
    SIGNOFF FAIL ircr_130 (not signed off): 29 passed; failed: crossings, record

Every other check passed, the timing, frozen (outline, pins, pin order, TopVia2 and TopMetal2 held to release
1.1), DRC, LVS, antenna, power and IR groups among them. Our own checks were stopped after the skew check
(0.252 ns slow, 5 passed at each corner), because the layout was to change.

Cause
=====

The crossing check traced ``rst_n`` to the D inputs of ordinary core registers with ``test_mode`` held at 0.
Tracing ``u_resolver.u_engine.bist_select``'s D input back in the final netlist leads through five repair
inverters and buffers to ``u_core_reset_sync.reset_out``, which the grade's synthesis built as::

    sg13g2_a21oi_1 _048248_ (.A1(_000595_ = ~stage2), .A2(net9487 = rst_n), .B1(_000710_), .Y(reset_out))

``_000710_`` is an ``o21ai`` of ``test_mode`` and ``nand2(rst_n, test_mode)``. With ``test_mode`` at 0 the
output is ``stage2``, but only because ``~stage2`` absorbs ``~stage2 & rst_n``. ``rst_n`` is still on a live
branch of the gate, so holding ``test_mode`` at 0 does not cut it, and the check (which follows constants, not
Boolean absorption) sees the raw reset reach about 1,500 core registers. Release 1.1's synthesis at 8.695 ns
built the same RTL line as an ``sg13g2_mux2_1`` with ``test_mode`` on its select, which the constant cuts. The bus
synchronizer's bypass came out as an ``o21ai`` and an inverter that ``test_mode`` at 0 does cut.

No glitch can reach the registers through the ``a21oi`` in functional use, but the structure is not what the
specification asks for, and the check is right to fail it.

Fix
===

The grade's RTL patch (``grades/ircr_130/rtl.patch``) instantiates ``sg13g2_mux2_1`` as the bypass inside the
synchronizer wrapper, which synthesis keeps as written. Run g3 is the sign-off of the layout built from it. The
record row comes from g3's ``--record``.

Figures of this layout
======================

============================  ==========================
figure                        value
============================  ==========================
setup, slow, func and bist    +0.339 ns
hold, fast                    +0.074 ns
power at the peak window      55.17 mW
static IR drop                0.501%
clock skew (sign-off)         0.186 ns
placed cells                  59,805
cell area                     831,269 um2
utilization                   51.93%
wire length                   2,939,509 um
mutants                       26 of 30, 18 of 20
============================  ==========================
