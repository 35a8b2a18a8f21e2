=================================
s2: first full sign-off, passed
=================================

``signoff run signoff/ircr.toml --record -j 14`` ran on the routed, filled layout of run r1 (the second routed
run), with the RTL, flow and constraints of commit 8fc22c4. It took 24 min 54 s, most of it in DRC (1,488 s).
The verdict line::

    SIGNOFF PASS ircr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Excerpts of the report, by group:

.. code-block:: text

    PASS  bench        14 of 14 items passed, 25 s
    PASS  crossings    9 of 9 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 110 s
            lines 98.85 % (at least 90), 1461 of 1478; branches 97.481 % (at least 90), 890 of 913
    PASS  electrical   28 of 28 items passed, 144 s
    PASS  corners      15 of 15 items passed, 147 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        54 of 54 items passed, 148 s
    PASS  clocks       33 of 33 items passed, 232 s
    PASS  routing      6 of 6 items passed, 383 s
    PASS  gatesim      18 of 18 items passed, 401 s
    PASS  power        5 of 5 items passed, 408 s
            48.88 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  mutants      2 of 2 items passed, 422 s
    PASS  rtl          7 of 7 items passed, 467 s
            note: not a full proof: 1045 of 16644 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 485 s
            drop/VDD 0.42642 % (at most 1.6), 5.12 mV; drop/VSS 0.44883 % (at most 1.6), 5.39 mV
    PASS  lvs          13 of 13 items passed, 628 s
            compared 170518 instances, 60430 nets and 173 ports
    PASS  drc          3 of 3 items passed, 1488 s
            ran 862 KLayout rules, density

Figures (``runs/signoff.csv`` holds the recorded set):

===========================================  ===========================
figure                                       value
===========================================  ===========================
worst setup slack (func, slow corner)        +1.181 ns
worst hold slack (func, fast corner)         +0.071 ns
worst setup / hold, shift mode               +3.542 / +0.071 ns
worst setup / hold, bist mode                +1.181 / +0.071 ns
clock skew at the registers                  0.135 ns
skew at port registers                       0.067 ns
clock latency                                1.456 ns
clock slew at typical                        82 ps
power, workload peak window, typical         48.88 mW (clock 6.43 mW)
static IR drop, VDD / VSS                    0.43% / 0.45% (limit 1.6%)
placed cells (no fill, decap or tap)         59,926
cell area, macro area                        0.833 mm2, 0.718 mm2
utilization                                  51.98%
die, core                                    1988.16 x 1538.46 um, 1968.00 x 1515.78 um
signal wire length                           2.98 m, 0 router markers
===========================================  ===========================

What the run leaves out, by its own notes: the kit's extra DRC rules are not run on a design of over 10,000
cells; the SRAM macros are black boxes in DRC and LVS; the equivalence of 1,045 of 16,644 compare points in the
``rtl`` check rests on random simulation; glitch power is not counted; shift mode is not searched for crossings;
the trst_n crossing is taken on its written reason.

Our own checks ran on the same layout (``make own-checks``, 7 passed, 0 failed, and ``make check-tm2``, 6 passed):
skew over clk and aclk with the SRAM clock pins 0.269 ns at the slow corner and 0.120 ns at the fast one, idle
standard-cell power 3.196 mW against 32.233 mW at full load (9.9%), decap 4.20% of cell area, spares 928 of
59,936 instances (1.55%) with every core point within 144.4 um of a cluster, utilization 52.0%, all eight chains
shifted through on the final netlist, every control output known after reset, and no TopMetal2 spacing fault.
