==============================
Haddock-IRCR integration notes
==============================

These notes are for the chip team that places ``ircr`` in the remote-PHY node's upstream receiver. The block's
function and registers are in the design and interface specifications.

Clocks
======

``clk`` (115 MHz) and ``aclk`` (57.5 MHz) must come from one source, with every rising edge of ``aclk`` aligned
with a rising edge of ``clk``. The block times every path between them as synchronous, with one core period in
each direction, and carries no synchronizers there, so the skew between the two pins matters. The chip must hold
the arrival of ``aclk`` at its pin within 0.10 ns of ``clk``'s at its pin, early or late. The block's constraints
add this 0.10 ns to the setup and hold uncertainty of every path between the two clocks, so that a path that
passes block sign-off still passes with the pins that far apart.

``tck`` is asynchronous to both and may run up to 20 MHz. ``tdo`` changes on the falling edge.

The block's own insertion delay on ``clk`` is about 1.8 ns at the slow corner, and its ``aclk`` tree is built to
the same latency. Port budgets count from the mean clock arrival at the block's registers.

Resets
======

``rst_n`` and ``aresetn`` are synchronized inside the block, on both edges, and must be held low for at least four
cycles of their own clock while that clock runs. ``trst_n`` is asynchronous and needs one ``tck`` period. The
resets are independent; the design specification's reset table gives what each does alone.

Port timing
===========

==================  ========================================================
interface           budget outside the block
==================  ========================================================
bin stream          3.5 ns on ``clk``, in and out
AXI4-Lite           7.8 ns of the 17.39 ns ``aclk`` period, in and out
``irq``             4.3 ns on ``aclk``
TAP                 20 ns on ``tck``, timed at the pin
==================  ========================================================

Every input is modelled as driven by ``sg13g2_buf_2`` and every output as loaded with 10 fF.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its pins are on TopMetal1 at six places per
rail, three on the north edge and three on the south, at about one sixth, one half and five sixths of the width.
The chip's TopMetal2 straps must drop a via stack onto each of them. The block draws no TopMetal2 of its own.

TopMetal2 corridors
-------------------

The chip's straps cross the block on TopMetal2, and the block's filled GDS must also meet the TopMetal2 density
rule. Fill therefore stays out of three vertical corridors, each 60 um wide and centred on one of the feed-point
columns (one sixth, one half and five sixths of the width), over the full height of the block, with 5 um of space
to the corridor edge, as the kit's rule for wide TopMetal2 lines requires. The block's LEF marks TopMetal2 as
blocked everywhere outside those corridors, so the chip's router places its straps only inside them. A strap
wider than 5 um that runs beside fill for more than 50 um keeps 5 um from it (the kit's TM2.bR).

BIST and test
=============

BIST is run from the TAP as the interface specification describes; the block is out of service meanwhile and
needs its preamble table reloaded afterwards. Scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``
with ``scan_en`` and ``test_mode`` high, every clock at 25 MHz from the tester.

Views
=====

``make handoff`` writes the views into ``build/ircr/handoff/``:

=========================  ==============================================================================
file                       contents
=========================  ==============================================================================
``ircr.gds``               the filled layout, cells and macros streamed from the kit
``ircr.lef``               abstract with pins, and every routing layer blocked but at the pins; TopMetal2
                           is open only in the three corridors
``ircr.v``                 LVS netlist with supply connections, fill cells left out
``ircr_typ.spef``          parasitics from the kit's extraction rules, which hold one nominal RC model
``ircr_slow.spef``         the same with every capacitance scaled by 1.12, as sign-off reads the slow corner
``ircr_fast.spef``         the same scaled by 0.88, for the fast corner
``ircr_slow.lib``          timing view at the slow corner, from that corner's SPEF in a session of its own
``ircr_typ.lib``           the same at the typical corner
``ircr_fast.lib``          the same at the fast corner
``ircr_*.sdc``             the functional constraints
``ircr_spare_map.txt``     spare-cell clusters with their cells and places
=========================  ==============================================================================

The SPEF and the timing views do not include the metal fill, which is drawn into the GDS alone. Run f1 bounds
its effect with the fill grounded: setup at the slow corner and hold at the fast corner both stay positive.
The timing views leave out exceptions given with ``-through`` or ``-to``, and the SDC sources the sign-off
command's helper by its installed path, so the chip team needs that helper or its own port budgets.
