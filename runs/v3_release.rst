===================
v3: release 1.2
===================

Release 1.2 is commit 0faf3fe. A fresh clone of it, with an empty build folder, ran three commands one after
another (make signoff, then the release run of the sign-off command on the ECO's configuration, then make
handoff), with ``HANDOFF_RUN`` and ``ECO_RUN`` naming this run, at 8 threads:

==================================================================  ============  ===========================
command                                                             time          result
==================================================================  ============  ===========================
``make signoff THREADS=8``                                          95.5 min      passed, exit 0
``signoff run signoff/ircr_drop_irq.toml --release -j 8``           14.5 min      passed, exit 0
``make handoff``                                                    0.1 min       passed, exit 0, nothing
                                                                                  to redo
==================================================================  ============  ===========================

``make signoff`` rebuilt release 1.1 from synthesis to its filled GDS and views, then the ECO from release 1.1's
final database, and signed off both. The verdict lines::

  release 1.1:   SIGNOFF PASS ircr: 30 passed; not applicable: frozen, rebuilt, levels, faults
                 own-checks: 8 passed, 0 failed
                 9 passed, 0 failed      (own checks on damaged inputs)
                 6 passed, 0 failed      (TM2.bR on the filled GDS)
                 6 passed, 0 failed      (TM2.bR on drawn faults)
  release 1.2:   6 passed, 0 failed      (TM2.bR on the ECO's filled GDS)
                 SIGNOFF PASS ircr_drop_irq: 31 passed; not applicable: rebuilt, levels, faults
                 own-checks: 8 passed, 0 failed   (on the ECO's layout, in the patched copy)
  --release:     SIGNOFF PASS ircr_drop_irq: 31 passed; not applicable: rebuilt, levels, faults
                 note: the kit's extra rules were not run: this is a release of over 10,000 cells

The release report records ``"release": true``, no check left out and nothing pending. Its record check passed,
20 of 20 figures within 2% of those that run s8 wrote, and the full run inside ``make signoff`` ran the kit's
extra DRC rules too. Release 1.1's record check passed against run s7's figures in the same build.

Both final DEFs and filled GDS files are byte-identical to those of runs s7 and s8, and so are the ECO's
hand-off views but the IR reports, whose header names the build's folder. The ECO's hand-off README names
commit 0faf3fe and this run.

What the ECO used and changed
=============================

The spare check on the ECO's layout::

  spares used by an ECO: 33 in 6 clusters
    cluster 73: used flop_0 inv_1 nand2_0 nand2_1, left buf_0 inv_0 nor2_0 nor2_1
    cluster 74: used flop_0 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1, left buf_0
    cluster 75: used inv_0 nand2_0 nand2_1 nor2_0 nor2_1, left buf_0 flop_0 inv_1
    cluster 84: used flop_0 nand2_0 nand2_1 nor2_1, left buf_0 inv_0 inv_1 nor2_0
    cluster 85: used flop_0 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1, left buf_0
    cluster 86: used inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1, left buf_0 flop_0
  spares 895 of 59947 instances without fill and decap: 1.49% (1.2% to 1.8%)
  reach: 30294 core points on a 10 um grid, farthest 142.8 um from a cluster at (1410.1, 1527.1), 0 beyond 150 um

The frozen check, in both sign-off runs: no cell added, removed, moved or resized, and ``nets_rerouted`` 75
(71 nets touched by the change and four neighbours on Metal2 and Metal3). The mask layers against release 1.1's
filled GDS (``build/drop_irq/reports/mask_changes.txt``)::

  8       Metal1               layer                               unchanged
  10      Metal2               layer                               changed    drawing, filler
  19      Via1                 layer                               changed    drawing
  29      Via2                 layer                               changed    drawing
  30      Metal3               layer                               changed    drawing, filler
  49      Via3                 layer                               changed    drawing
  50      Metal4               layer                               changed    drawing, filler
  66      Via4                 layer                               changed    drawing
  67      Metal5               layer                               changed    drawing, filler
  125     TopVia1              layer                               unchanged
  126     TopMetal1            layer                               unchanged
  133     TopVia2              layer                               unchanged
  134     TopMetal2            layer                               unchanged

Every base layer (Activ, GatPoly, Cont, the implants and wells) is unchanged. Run e2 says why Metal4, Metal5,
Via3 and Via4 change although the new wires lie on Metal2 and Metal3.

Figures against release 1.1
===========================

=====================================  ====================  ====================
figure                                 v2 (release 1.1)      v3 (release 1.2)
=====================================  ====================  ====================
setup slack, slow, func                +1.162 ns             +1.162 ns
hold slack, fast                       +0.062 ns             +0.062 ns
register clock skew (sign-off)         0.203 ns              0.203 ns
skew, own check, slow and fast         0.245 and 0.148 ns    0.245 and 0.148 ns
power, workload                        49.08 mW              49.10 mW
idle standard-cell power               10.2%                 10.3%
IR drop, sign-off, worst rail          0.437%                0.437%
IR drop, hand-off, VDD and VSS         0.456% and 0.460%     0.456% and 0.460%
wire length                            2.954 m               2.962 m
placed cells                           59,937                59,937
spares                                 928, 1.55%, 143.0 um  895 free, 1.49%, 142.8 um
bench runs                             nine                  twelve
coverage, lines and branches           98.85%, 97.48%        98.86%, 97.49%
mutants, all and control               26 of 30, 18 of 20    26 of 30, 18 of 20
=====================================  ====================  ====================

Not run: the four-state simulator on the final version of the patched bench as a whole (it passed every run of
the version before the page reads were added to ``drop_irq``, and ``drop_irq`` of the final one), and a fault
simulation of the four non-scan flops' cone, for which the design specification gives a bound instead.
