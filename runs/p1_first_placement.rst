=====================================
p1: first placement on the floorplan
=====================================

``make place`` at commit 944af0d took the synthesized netlist through floorplan, grid, scan swap, global
placement, stitching, and repair with detailed placement, in about 20 s on eight threads.

Floorplan
=========

The floorplan script sizes the core from the synthesized area: 0.684 mm2 of cells grown by 1.2 for scan, the
tree and repair, plus 0.718 mm2 of macros, at 52%, gives a core of 2015.52 x 1553.58 um (3.13 mm2, 1.30:1) inside
a die of 2035.68 x 1576.26 um. That is larger than the plan's 1900 x 1460 um because the cells are, and the
floorplan keeps the plan's proportions and channels.

Stitching
=========

The first stitch gave all eight chains to ``clk`` (584 flops each) and left the 189 ``aclk`` flops on no chain.
The placement check caught it::

    Warning: There are 376 unconstrained endpoints.
      u_axil.access$_DFF_P_/SCD
      u_axil.access$_DFF_P_/SCE
    placement check: 377 failures

The chains were shared out by flop count with the largest domain first in the list and the rest rounding to
nothing. Every clock now gets at least one chain and ``clk`` takes what is left: seven chains of 667 or 668 on
``clk`` and one of 189 on ``aclk``.

Results
=======

========================================  ==================================
figure                                    value
========================================  ==================================
standard cells after repair               56,227
utilization (cells and macros over core)  48.1% (47.6% at global placement)
worst setup slack, slow corner            +1.18 ns (residual read data)
total negative slack                      0
worst hold slack, ideal clocks            -0.64 ns (into macro inputs)
floorplan check                           7,813 passed, 0 failed
equivalence, stitched netlist             equivalent, 15 s
early sign-off                            sdc 31/31, constrained 26/26, exceptions 3/3
========================================  ==================================

The worst setup path is now the residual's read, 6.92 ns from the clock pin to the read-data register, which is
what the plan expected to bind. The single-cycle multiplies that synthesis reported short (run s1) were met by
repair. Hold is not repaired before the clock tree, so the hold figure only shows the SRAM inputs that will need
delay cells.
