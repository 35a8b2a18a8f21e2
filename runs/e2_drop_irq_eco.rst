===================================================
e2: the dropped-zone interrupt as a metal-only ECO
===================================================

Release 1.2 adds ``CTRL.DROP_EN``, ``IRQ_STATUS.DROP`` and version 2 of the register map to release 1.1's routed
database, from spare cells alone. The RTL change (``eco/drop_irq/rtl.patch``) adds two registers in capture that
hold a drop for two core cycles and two in the register block, and synthesis of the patched RTL took 8 s and
gave the equivalence reference. The layout stages are ``eco/drop_irq/connect.tcl``, ``route.tcl``,
``timing.tcl`` and ``final.tcl``, each with a saved database, from ``build/ircr/final.odb``. These trials ran on
the release 1.1 database rebuilt from this checkout, whose final DEF, netlist and filled GDS were byte-identical
to run s7's.

Binding
=======

The connect stage bound the 29 gates and 4 flops of the patch to the nearest free spares of their types, in 0.5 s:
clusters 73, 74, 75, 84, 85 and 86, the farthest gate 243 um from the centre of the pins it joins (the read term of
``IRQ_STATUS[1]``). The flops took ``clknet_leaf_26_clk`` and ``clknet_leaf_27_clk`` (the ungated core clock near
capture, six and seven sinks before) and ``clknet_leaf_5_aclk`` and ``clknet_leaf_6_aclk`` (seven each). Five
existing pins moved to the patch's outputs: the ``irq`` register's ``D`` and the four read-multiplexer pins of bits
1, 2, 8 and 9. That touched 71 nets, 38 of them existing ones.

The first timing stage found one fanout miss, which sign-off would have failed:

.. code-block:: text

    max fanout
    rebuffer1570/X                            8      9     -1 (VIOLATED)

The bus-reset copy that ``DROP_EN``'s write term read already drove eight loads. The tap moved to another copy
with five (``net1558``), and the connect stage now stops when any net that gains a load drives more than eight.

Routing and the mask layers
===========================

The change needs Metal1 pins, Via1 and Metal2 to Metal3 for its new wires. Four ways of routing it were tried,
each from the same connected database, and compared net by net against release 1.1's DEF
(``scripts/route_changes.py``):

=====  ===========================================================  =============  =========================
trial  router settings                                              nets changed   layers of the changes
=====  ===========================================================  =============  =========================
1      every touched net's wire removed, top routing layer Metal3   21,403         Metal1 to Metal5
2      touched nets on Metal2-Metal3 by a net-level range, every    75 (71         Metal1 to Metal5 (Metal4:
       other net dont-touch, every touched net's wire removed       touched)       15 nets, Metal5: 3)
3      as 2, wires removed only from the 17 nets that lost a pin    75 (71)        as trial 2, 14 and 3
4      as 3, and the nets that only gained pins dont-touch too      75 (71)        as trial 2
5      as 3 without the net-level range                             72 (71)        Metal4: 42 nets, Metal5: 28
=====  ===========================================================  =============  =========================

Trial 1 showed that the router routes every net anew that has wire above its top layer, so that setting was
dropped. In trials 2 to 4 the new wires lay on Metal2 and Metal3 alone (2,400 um and 2,924 um), but the router
routes anew the part of a touched net near its new pin, dont-touch or not, and in 14 or 15 touched nets with old
routes on Metal4 that part reached Metal4, in three of them Metal5 too (the drop event net and its inverse,
``access_wdata[2]``, the decodes, a bus reset copy, the clock leaf ``clknet_leaf_5_aclk``). Without the range (trial 5) two thirds of the new wire went to Metal4 and Metal5.
The flow keeps trial 3, with the fanout fix above (15 nets change on Metal4, 3 on Metal5). Its detailed route
took 1 s, left no violation and no antenna fault, and four untouched nets moved on Metal2 and Metal3. Holding Metal4 and Metal5 would need taps on nets wired only below Metal4, which
the drop event, write data and decode nets are not; a route of the changed nets alone in a scratch session with
every other net turned into special wiring was not tried.

The filled GDS against release 1.1's, by ``scripts/mask_changes.py`` (flattened, merged, tile by tile):

==========  ===============================  ==========================================
layer       differs                          XOR area of the drawing layer
==========  ===============================  ==========================================
Metal1      no (29 more flat shapes, equal   0
            merged geometry)
Via1        yes                              2.314 um2
Metal2      yes, drawing and fill            975.4 um2
Via2        yes                              17.328 um2
Metal3      yes, drawing and fill            1,242.4 um2
Via3        yes                              1.300 um2
Metal4      yes, drawing and fill            203.6 um2
Via4        yes                              0.433 um2
Metal5      yes, drawing and fill            103.0 um2
TopVia1     no
TopMetal1   no
TopVia2     no
TopMetal2   no
base        no (Activ, GatPoly, Cont,
            implants, wells)
==========  ===============================  ==========================================

Every difference lies within x 1281 to 1759 um, y 1101 to 1522 um. The sign-off command's frozen check, which
reads the DEF, counts each new Via1 as a change of Metal1 too (55 nets), so its configuration holds the layers
from TopVia1 up.

Timing
======

The timing stage extracted the ECO as sign-off does and timed all four modes at both corners: no failing end,
no slew, capacitance or fanout miss, and the same worst slacks as release 1.1 in every scene (func setup 1.073
ns at slow in this timer, hold 0.069 ns at fast). The patch's own ends:

==============================  ===============  ==============
end                             setup, slow      hold, fast
==============================  ===============  ==============
``drop_event_q`` (``clk``)      2.684 ns         0.380 ns
``drop_pulse_q`` (``clk``)      2.776 ns         0.174 ns
``drop`` (``aclk``)             6.562 ns         0.221 ns
``drop_enable`` (``aclk``)      11.226 ns        0.470 ns
``irq`` register (``aclk``)     13.216 ns        0.534 ns
==============================  ===============  ==============

No repair was needed, so no spare buffer or inverter pair was used for hold or slew.

Sign-off trials
===============

``signoff run signoff/ircr_drop_irq.toml`` with the logic, timing and layout groups (9.5 min) passed every check
but ``frozen``, whose ``except`` lacked its reason: equivalence of the ECO's netlist with the resynthesized
patched RTL (4.5 min), the RTL comparison, crossings, slack (func setup +1.162 ns at slow, hold +0.062 ns at
fast, as release 1.1), clocks, electrical and routing. The function groups then failed ``design`` on 13 bench
runs against the command's limit of 12; the clear race joined ``drop_irq`` after a new power-on reset. Frozen
passed with the four new clock sinks excepted (``nets_rerouted`` 75, no cell added, removed, moved or
resized), and bench, coverage (lines 98.9%, branches 97.5%), mutants (86.7%, control 90%), gate simulation,
power (49.1 mW) and IR (0.437%) passed.

Not run here: our own equivalence script on the ECO's final netlist ran out of its 1,500 s budget with 530
points undecided (exit 2). It proves the stitched netlist of release 1.1 in CI, but the routed netlist with its
tree and hold cells is larger than it decides in that time; sign-off's equivalence check is the one that
counts.
