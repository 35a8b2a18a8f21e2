==================================================================
n3: logic that only holds the compact derivative's gated registers
==================================================================

In the compact derivative (release 1.5) 3,049 collapsed faults are proved redundant (run v8). Most of them lie on
the multiplexers that keep a register's value while its load condition is low, in front of registers whose bank
gate already stops their clock then. We counted that logic on release 1.5's final netlist, with its area and
power, and tried what removing it would take. Nothing was removed.

Method
======

``scripts/hold_logic.py`` (``make compact-hold-logic``, 54 s) reads the final netlist and the kit's typical
Liberty. For each of the 22 bank gates it follows the gated clock to its registers, takes the cells whose every
load is a D pin of those registers, and tries to replace each by a constant or by one of its inputs, or to tie one
of its inputs. Random patterns (4,096, seed 1) propose the candidates, and z3 proves each over the whole fan-in of
the D pins and of the gate's enable, with the enable high and ``scan_en`` low, with the changes kept before it in
place. The set is proved again at the end. Changes that hold with the enable low too (24) are not the gate's doing
and were left out. Power is the sign-off's per-instance power of the same layout at its peak window.

A second seed with twice the patterns gave the same cell list. A copy of the netlist with one ``a22oi`` select
tied high counted one register fewer (683 to 682), and release 1.4's netlist, whose gates take ``test_mode``, is
refused.

Results
=======

::

  registers behind the 22 bank gates                1,311, all scan flops
  registers whose hold is redundant                 683
  cells that can go                                 1,382, 11,182.4 um2 (1.32% of 847,071 um2 without decap)
  their power                                       31.73 uW (8.51 internal, 23.08 switching, 0.14 leakage),
                                                    0.078% of 40.83 mW
  cells that would only lose an input               102 (221 um2 smaller)
  redundant collapsed faults on those cells         2,287, and 80 on the inputs that the reduced cells lose

The other 682 redundant faults are 644 in logic that reaches no gated register (the other builds have 572 to 713
such), 23 redundant with the gate closed as well and 15 on scan enable pins. The finding counted about 2,453 with
a coarser rule on the fault list before run t1's last search fix; that rule gives 2,390 on the current list,
which is the 2,367 above and the 23. 383 of the build's 815 aborted faults sit on these cells too, and were not
proved one by one. The per-gate table is in the design specification.

What removal would take
=======================

These trials ran in a scratch folder and are not part of the flow.

* RTL: twelve banks whose gate is their own load condition drop the condition, and the bus transfer fields drop
  the ``TAKE_R`` test on the address. Synthesis of that RTL gave 50,912 cells against 52,902 and 18,830 um2 less
  standard-cell area, still meeting the clock by its own estimate (0.19 ns to spare, against 0.22). It warned of
  unknowns at ``s_axil_rdata`` in four-state runs from power-up, so the four-state checks would have to run
  again. It was not laid out.
* Synthesis alone: the flow keeps every register with its enable, and the synthesis tool's manual shows no
  setting that lets an instantiated gate stand for its registers' enable.
* Equivalence: against the unchanged RTL, with the new synthesis stages as hints, the check stayed undecided
  after 900 s, twice. At gate level, the unchanged RTL's own netlist and the new one were proved equal in 7 s
  with ``scan_en`` and ``test_mode`` held low, and a copy that also dropped a condition that its gate does not
  imply (the threshold register's address test) failed in 9 s. The chain would then be RTL to its netlist, twice,
  and netlist to netlist.

Not run: a layout of the reduced RTL, its power at sign-off and its stuck-at coverage.
