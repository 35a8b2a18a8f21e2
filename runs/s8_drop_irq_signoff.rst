=================================================================
s8: full sign-off of the dropped-zone ECO, with the record
=================================================================

``signoff run signoff/ircr_drop_irq.toml --record -j 8`` ran on the ECO's layout built by ``make eco-views``
at commit 21049ef (the later commits before 6a16bba changed the Makefile's stamp of the patched copy and the
hand-off README's wording, not the layout), from release 1.1's final database rebuilt in this checkout. It was a
full run, not a release, so the kit's extra DRC rules ran too. It took 28 minutes and ended::

  SIGNOFF PASS ircr_drop_irq: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures against release 1.1's (run s7):

===========================  ==============  ==============
figure                       s7              s8
===========================  ==============  ==============
setup slack, slow            +1.162 ns       +1.162 ns
hold slack, fast             +0.0617 ns      +0.0617 ns
register clock skew          0.203 ns        0.203 ns
port-register skew           0.108 ns        0.108 ns
power, workload              49.08 mW        49.10 mW
IR drop, worst rail          0.437%          0.437%
wire length                  2.954 m         2.962 m
timed endpoints              48,638          48,654
synthesized cells            52,241          51,862
placed cells                 59,937          59,937
mutants, all and control     86.7%, 90%      86.7%, 90%
lines and branches covered   98.85%, 97.48%  98.86%, 97.49%
===========================  ==============  ==============

The timed endpoints grew by the four new flops' pins. The synthesized count is the patched RTL synthesized
afresh, which is only the equivalence reference; the layout keeps release 1.1's cells. The frozen check found
no cell added, removed, moved or resized, ports, pins, pin order, outline, base layers, the clock tree but for
the four new sinks, and TopVia1 to TopMetal2 unchanged, and 75 nets routed again. Equivalence of the ECO's
netlist with the patched RTL's and the RTL comparison passed, as did the bench's twelve runs on RTL and on both
netlists, LVS and DRC of the filled GDS.

Our own checks ran on the ECO's layout in the patched copy (``make eco-own-checks``, 8 passed, 0 failed): skew
0.245 ns at slow and 0.148 ns at fast, idle power 10.3% of full load (3.332 of 32.443 mW), decap 4.20%,
utilization 52.0%, spares 895 free (1.49%) with 33 used in six clusters and every core point within 142.8 um
of a cluster with a free cell, every chain shifted on the ECO's netlist (667, 667, 668, 667, 668, 667, 668 and
189 flops), the four-state reset check on the ECO's netlist with the kit's cell models (11 passed), and the
fault testbench on it (17 passed). ``make eco-handoff`` wrote the ECO's views, whose own IR report reads
0.456% at the peak window on VDD, as release 1.1's did.
