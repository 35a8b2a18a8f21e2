=======================================
Haddock-IRCR interface specification
=======================================

``ircr`` takes the bins of a ranging zone on an AXI4-Stream input, is set up and read through an AXI4-Lite slave
with an interrupt, and runs BIST from a JTAG TAP. Its ports and registers behave as given here, for version 2 of
the register map (release 1.2). Version 1 (releases 1.0 and 1.1) differs only as the last section says. The algorithm, its
arithmetic and the resets' effects are in the design specification (*Haddock-IRCR design specification*), to
which the sections below refer where a result is computed there.

Ports
=====

=====================  ====  =====  ======  =============================================================
port                   dir   bits   clock   function
=====================  ====  =====  ======  =============================================================
``clk``                in    1              core clock, 115 MHz
``rst_n``              in    1      clk     core reset, active low, at least 4 ``clk`` cycles
``aclk``               in    1              register clock, half of ``clk``, rising edges aligned
``aresetn``            in    1      aclk    register reset, active low, at least 4 ``aclk`` cycles
``s_axis_tdata``       in    32     clk     bin: I in [15:0], Q in [31:16], two's complement
``s_axis_tvalid``      in    1      clk     bin valid
``s_axis_tlast``       in    1      clk     marks bin 511
``s_axis_tready``      out   1      clk     bin accepted when high together with ``s_axis_tvalid``
``s_axil_awaddr``      in    13     aclk    write address (byte address, bits [1:0] ignored)
``s_axil_awvalid``     in    1      aclk
``s_axil_awready``     out   1      aclk
``s_axil_wdata``       in    32     aclk
``s_axil_wstrb``       in    4      aclk    byte strobes
``s_axil_wvalid``      in    1      aclk
``s_axil_wready``      out   1      aclk
``s_axil_bresp``       out   2      aclk    0 OKAY, 2 SLVERR
``s_axil_bvalid``      out   1      aclk
``s_axil_bready``      in    1      aclk
``s_axil_araddr``      in    13     aclk    read address (bits [1:0] ignored)
``s_axil_arvalid``     in    1      aclk
``s_axil_arready``     out   1      aclk
``s_axil_rdata``       out   32     aclk
``s_axil_rresp``       out   2      aclk    0 OKAY, 2 SLVERR
``s_axil_rvalid``      out   1      aclk
``s_axil_rready``      in    1      aclk
``irq``                out   1      aclk    interrupt, active high, level
``tck``                in    1              test clock, up to 20 MHz, asynchronous
``tms``, ``tdi``       in    1      tck     sampled on the rising edge of ``tck``
``tdo``                out   1      tck     changes on the falling edge of ``tck``
``trst_n``             in    1              TAP reset, active low, asynchronous
``scan_en``            in    1              scan shift enable, 0 in functional use
``test_mode``          in    1              test mode, 0 in functional use
``scan_in``            in    8              scan chain inputs
``scan_out``           out   8              scan chain outputs (0 until the chains are stitched)
=====================  ====  =====  ======  =============================================================

Every output comes straight from a register, except the ready signals. ``s_axis_tready`` is a register ANDed with
the inverted synchronized core reset, and ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are
registers ANDed with the inverted synchronized bus reset, so that no port accepts a transfer in the first cycle of
its reset.

Bin stream
==========

The stream is AXI4-Stream without ``tkeep`` or ``tuser``. A beat is transferred in a cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both high. One zone is 512 beats, bin 0 first, and its last beat must
carry ``s_axis_tlast``.

``s_axis_tready`` is high when capture can take a beat: the buffer at the head of the ring is free or filling, or
capture is discarding up to a ``tlast``. It is low while every buffer is full or resolving, during a core reset,
from a BIST request until BIST ends, and for the cycle in which a zone completes (see below).

========================================  =====================================================================
beat                                      outcome
========================================  =====================================================================
bin 0 to 510 without ``tlast``            written at its bin index, buffer filling
bin 511 with ``tlast``                    written, buffer full, and capture moves to the next buffer of the ring
bin 0 to 510 with ``tlast`` (early)       zone dropped. The buffer stays at the head, free, the next beat is
                                          bin 0, and ``STATUS.DROPPED`` counts one
bin 511 without ``tlast`` (late)          zone dropped as above, and capture discards every beat up to and
                                          including the next one with ``tlast``, with ``STATUS.RESYNC`` high
                                          meanwhile. The beat after that ``tlast`` is bin 0
========================================  =====================================================================

A core reset or a BIST request in mid-zone drops the partial zone without counting it. The rest of that zone, if
the source goes on sending it, arrives as a fragment whose ``tlast`` comes early, so it is dropped too and the next
zone is aligned.

After a zone completes, ``s_axis_tready`` stays low for one cycle while capture moves to the next buffer. If that
buffer is not free, it stays low until it is.

Register bus
============

The slave handles one transaction at a time. It accepts a write when ``s_axil_awvalid`` and ``s_axil_wvalid`` are
both high, raising ``s_axil_awready`` and ``s_axil_wready`` together for one cycle, and a read when
``s_axil_arvalid`` is high. The transfer takes place at the ``aclk`` edge at which the ready is high, and only if
the valids are still high there. An offer withdrawn in that cycle, as by a master entering reset, is not carried
out and gets no response. A response is held until the master takes it, and no new transaction is accepted
meanwhile. ``s_axil_bvalid`` or ``s_axil_rvalid`` of a register access is high at the second or third ``aclk``
edge after the handshake. A window access waits for the core, at most 12 ``aclk`` cycles while the engine runs.

Writes honour ``s_axil_wstrb`` byte by byte. A write with no strobe set changes nothing. It answers OKAY at a
writable register or the preamble window (even while ``BUSY`` or ``STATUS.BIST`` is 1, and it leaves
``PRE_LOST`` alone) and SLVERR at a read-only or unmapped address. An access to an address that no row below
names answers SLVERR, and a read of it returns 0. While ``STATUS.BIST`` is 1, accesses to the preamble and
estimate windows, other than a write with no strobe, answer SLVERR and reads return 0, because BIST owns the
macros.

Register map
============

==========  ==============  ======  ===========================================================================
address     name            access  contents
==========  ==============  ======  ===========================================================================
0x000       ``ID``          RO      0x4952_4352 (``IRCR`` in ASCII)
0x004       ``VERSION``     RO      [7:0] ``LANES``, [15:8] version (2)
0x008       ``CTRL``        RW      [0] ``RUN``, [1] ``IRQ_EN``, [2] ``DROP_EN``. Reset 0
0x00C       ``RELEASE``     WO      writing 1 to bit 0 releases frozen results; reads 0
0x010       ``STATUS``      RO      see below
0x014       ``IRQ_STATUS``  W1C     [0] ``DONE``: results became valid, [1] ``DROP``: capture dropped a zone.
                                    Writing 1 to a bit clears it
0x018       ``THRESHOLD``   RW      [31:0] peak threshold. Reset 0xFFFF_FFFF
0x01C       ``PHASE``       RW      [15:0] ``BASE``, [31:16] ``STEP``. Reset: ``BASE`` 0, ``STEP`` 128
0x020       ``WINDOW``      RW      [2:0] log2 of the estimator window, 1 to 6. A write of 0 stores 1, a
                                    write of 7 stores 6. Reset 3
0x024       ``RECIP``       RW      [17:0] ``round(2^17 / M)``. Reset 0
0x028       ``RESULT``      RO      [2:0] modem count, [5:4] capture buffer that was resolved
0x02C       ``CYCLES``      RO      [19:0] core cycles from the engine taking the buffer to ``VALID`` rising
0x040+8m    ``DELAY[m]``    RO      [5:0] hypothesis of modem ``m`` (0 to 3). For ``m`` at or above the count,
                                    the older value (0 after a core reset)
0x044+8m    ``MAG[m]``      RO      [31:0] peak magnitude of modem ``m``. For ``m`` at or above the count, the
                                    older value (0 after a core reset)
0x200       preamble        RW      128 words: table word ``j`` at 0x200 + 8j (bits [31:0]) and 0x204 + 8j
 to 0x3FF   window                  (bits [63:32])
0x1000      estimate        RO      four windows of 256 words: word ``i`` of estimate RAM ``m`` at
 to 0x1FFF  windows                 0x1000 + 0x400m + 4i, as ``{E_Q, E_I}``
==========  ==============  ======  ===========================================================================

Writes to ``ID``, ``VERSION``, ``STATUS``, ``RESULT``, ``CYCLES``, ``DELAY``, ``MAG`` and the estimate windows
answer SLVERR and change nothing. Bits that the table does not name read 0 and ignore writes.

``STATUS``:

=======  ============  =====================================================================================
bits     name          meaning
=======  ============  =====================================================================================
[7:0]    ``BUF``       two bits for each capture buffer ``b`` at [2b+1:2b]: 0 free, 1 filling, 2 full,
                       3 resolving
[8]      ``BUSY``      the engine is resolving an opportunity
[9]      ``VALID``     results are frozen and valid until released
[10]     ``BIST``      a BIST request is being served (from the request until the engine resumes)
[11]     ``PRE_LOST``  BIST has overwritten the preamble table since the last preamble write. A core, bus or
                       TAP reset alone keeps it, and a core reset during a TAP reset, as at power-up, clears it
[12]     ``RESYNC``    capture is discarding beats up to the next ``tlast``
[23:16]  ``DROPPED``   zones dropped by capture, saturating at 255, cleared by a core reset
=======  ============  =====================================================================================

Settings and results
====================

The engine latches ``THRESHOLD``, ``PHASE``, ``WINDOW`` and ``RECIP`` when it takes a buffer, so writing them
during a resolution is allowed and affects the next opportunity only.

The engine takes the oldest full buffer when ``RUN`` is 1, no results are waiting (``VALID`` = 0), no BIST
request is pending, and no preamble write is in flight. It takes the buffer within 8 ``clk`` cycles of the last of
these conditions. ``RUN`` is cleared by a core reset, a bus reset and the end of BIST, so no opportunity is
resolved until software has loaded the table and settings and set ``RUN``.

When the opportunity ends, ``RESULT``, ``DELAY``, ``MAG``, ``CYCLES`` and the estimate RAMs hold its results,
``VALID`` rises, the capture buffer is freed, and ``DONE`` is set at the first ``aclk`` edge at which ``VALID``
is 1. ``irq`` is ``DONE`` AND ``IRQ_EN``, from a register, so it follows a change of either one ``aclk`` cycle
later. Writing 1 to ``RELEASE`` clears ``VALID`` and lets the engine take the next buffer, but it does not clear
``DONE``. The register block carries the write out at the ``aclk`` edge after its handshake, and it has no
effect unless ``VALID`` is 1 at that edge. ``DONE`` is set for every completion, so a ``RELEASE`` that reaches
that edge after an opportunity completed releases the new results with ``DONE`` set. Software should write
``RELEASE`` only for results that it has read.

Dropped-zone interrupt
======================

``DROP`` is set by every zone that capture drops for an early or late ``tlast``, which are exactly the zones that
``STATUS.DROPPED`` counts, and it goes on being set once that count has saturated at 255. A zone dropped by a
core reset or a BIST request is not counted and does not set ``DROP``. ``irq`` is (``DONE`` AND ``IRQ_EN``) OR
(``DROP`` AND ``DROP_EN``), from a register, so it follows a change of any of the four one ``aclk`` cycle later.
Software finds which of the two raised it in ``IRQ_STATUS``, and how many zones were lost in ``STATUS.DROPPED``.

A drop is an event of the core clock, and ``IRQ_STATUS`` is an ``aclk`` register, so capture holds each drop for
two ``clk`` cycles. The beat that drops a zone is accepted at a ``clk`` edge, the same edge at which ``DROPPED``
counts it. Capture registers the drop at that edge and keeps it for the next two ``clk`` cycles, and because
``aclk`` runs at half the rate with its rising edges on ``clk`` edges, exactly one ``aclk`` edge falls inside
that hold. ``DROP`` is set at that edge, one or two ``clk`` cycles after ``DROPPED`` counts the zone, and ``irq``
rises one ``aclk`` cycle later when ``DROP_EN`` is 1. Drops in consecutive cycles merge into one longer hold and
set ``DROP`` the same way.

``DROP`` follows ``DONE`` for clears and resets. Writing 1 to ``IRQ_STATUS`` bit 1 clears it, and bit 0 clears
``DONE`` independently. If the hold of a drop covers the ``aclk`` edge at which a clear takes effect, ``DROP``
stays set. A drop that sets ``DROP`` before that edge is cleared with it, so an interrupt handler should clear
``DROP`` first and read ``STATUS.DROPPED`` after, and then it misses no drop: every later drop sets ``DROP`` again.

A bus reset clears ``DROP`` and ``DROP_EN``. A drop held over an ``aclk`` edge at which the synchronized bus reset
is still asserted, which lasts up to two ``aclk`` edges after ``aresetn`` rises, is counted in ``DROPPED`` but not
recorded in ``DROP``. Every drop from the first register access after the bus reset on is recorded. A core reset
clears ``DROP`` at the same ``aclk`` edge at which it clears ``DONE``, two or three ``aclk`` edges after ``rst_n``
falls and at the latest at the first ``aclk`` edge after ``rst_n`` rises. Capture accepts no beat during a core
reset, so nothing sets ``DROP`` again until the first beat after it, which may drop a zone and set ``DROP``
normally. ``DROP_EN`` keeps its value over a core reset, and ``trst_n`` touches neither bit.

During BIST capture accepts no beat, so nothing is dropped or counted, and ``DROP`` and ``DROP_EN`` keep their
values, as ``DONE`` does. A zone cut by the BIST request is dropped without counting, and if the source goes on
sending it, its remainder arrives after BIST as a fragment whose ``tlast`` comes early, which counts one drop and
sets ``DROP``. Estimate RAMs of modems beyond the count keep
older contents. ``RESULT``, ``CYCLES``, ``DELAY`` and ``MAG`` read while ``VALID`` is 0 are those of the last
opportunity or of the one in progress, or 0 after a core reset. BIST leaves them as they are, including an
abandoned opportunity's partial results, and overwrites the estimate RAMs.

Preamble window
===============

The table is read and written 32 bits at a time. Each byte strobe becomes the bit mask of its byte, so a partial
write changes only the strobed bytes of that half word. A preamble write while ``BUSY`` is 1 answers SLVERR and
changes nothing, and any preamble write that is carried out clears ``PRE_LOST``. Preamble reads are allowed at
any time.

Requests that meet
==================

==============================================  =========================================================================
case                                            outcome
==============================================  =========================================================================
AXI read of the preamble table or an estimate   The engine has priority at the macro. The access waits for a cycle in
RAM while the engine uses that macro            which the engine does not use it, at most 8 ``clk`` cycles.
AXI read of estimate RAM ``m`` while the        Returns either the word before or after the engine's write of the same
engine writes it                                cycle. The order is free. The final contents are the engine's.
Preamble write during a resolution              SLVERR, no change (``BUSY`` is 1).
Preamble write and the engine's start in the    The engine takes no buffer from the cycle in which the write's
same cycle                                      ``s_axil_awready`` rises until its response, so a write accepted
                                                before the engine takes a buffer is carried out and the opportunity
                                                uses the new word.
Setting written during a resolution             Accepted, and used from the next opportunity on.
``RELEASE`` while a buffer fills                Results are released. The filling buffer is taken once full, when
                                                ``RUN`` is 1.
``RELEASE`` while ``VALID`` is 0                No effect.
``RELEASE`` carried out at the                  No effect: that edge sees ``VALID`` 0. ``VALID`` stays 1 and ``DONE``
``aclk`` edge at which ``VALID`` rises          is set.
All four buffers full or resolving              ``s_axis_tready`` stays low until the engine frees a buffer at the end
                                                of the resolution in progress.
``tlast`` early or late                         The zone is dropped as the bin stream section says.
A peak equal to ``THRESHOLD``                   Does not count as a modem, and the opportunity ends.
Equal peaks at two hypotheses                   The lower hypothesis wins.
Write and read pending in the same cycle        The write is accepted first, and the read after the write's
                                                response.
BIST request in mid-zone                        The partial zone is dropped, ``s_axis_tready`` stays low until BIST
                                                ends.
BIST request during a resolution                The opportunity is abandoned with no results and no ``DONE``. Its
                                                buffer is freed with the rest at the end of BIST.
BIST request while results are frozen           Results are invalidated at the end of BIST (``VALID`` falls), and
                                                ``DONE`` keeps its value.
``DONE`` set and cleared in the same cycle      Set wins, so no completion is lost.
A drop held over the ``aclk`` edge of a         ``DROP`` stays set, and ``DONE`` is cleared if bit 0 was written.
``DROP`` clear
``DROP_EN`` set while ``DROP`` is 1             ``irq`` rises one ``aclk`` cycle after the write takes effect.
``IRQ_EN`` or ``DROP_EN`` cleared while         ``irq`` falls one ``aclk`` cycle later unless the other pair still
``irq`` is high                                 holds it.
A drop while ``DROPPED`` is 255                 ``DROPPED`` stays at 255, and ``DROP`` is set.
Window access in flight across a core reset     The register side keeps its request and the core carries it out
                                                after the reset, so a preamble write refused during ``BUSY`` but not
                                                yet answered is carried out once the reset has cleared ``BUSY``.
==============================================  =========================================================================

TAP and BIST
============

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0b0001 and resets to ``IDCODE``.

=============  ======  ======  ========================================================================
instruction    code    DR      contents
=============  ======  ======  ========================================================================
``IDCODE``     0x1     32      0x11C2_D001 (version 1, part 0x1C2D, manufacturer field 0, bit 0 set)
``BIST_CTRL``  0x8     1       BIST start request, updated on Update-DR, cleared by Test-Logic-Reset
``BIST_STAT``  0x9     12      captured on Capture-DR: [11:2] fail flags, [1] done, [0] running
``BYPASS``     0xF     1       and every other code
=============  ======  ======  ========================================================================

Fail flag ``i`` belongs to macro ``i``: 0 to 3 the capture RAMs, 4 the residual (either port), 5 to 8 the
estimate RAMs, 9 the preamble table. To run BIST, shift 1 into ``BIST_CTRL``, poll ``BIST_STAT`` until done is
1, read the flags, and shift 0 into ``BIST_CTRL`` to hand the block back. Done and the flags stay until the next
start request or a core reset. A core reset clears them, so every capture of ``BIST_STAT`` from the fourth rising
``tck`` edge after ``rst_n`` rises reads them as 0 until a run is done again. A bus reset or a TAP reset alone
keeps them. From the Update-DR of a request on, ``BIST_STAT`` reads done and the flags as 0 until this run's
March test has finished. ``BIST_STAT`` captures done at most 11,200 ``clk`` cycles plus three ``tck`` cycles
after the request's Update-DR.

During BIST, ``BUSY`` reads 0, ``VALID`` keeps its value and each buffer keeps its state, except that a filling
buffer becomes free. The end of BIST frees them all. The block is unavailable during BIST, and comes back as the
design specification's BIST section says: every buffer free, capture starting again at buffer 0, results
invalid, ``RUN`` = 0 and ``PRE_LOST`` = 1. ``PRE_LOST`` rises when the engine grants BIST the macros, before any
collar writes, so a core reset that ends BIST leaves it at 1 too. A request withdrawn while the engine drains
ends BIST after the drain, with no March test and no done, and the block comes back as after BIST. The engine
acts on the request level, so a request still set after a core reset starts BIST again. A capture resync in
progress continues after BIST.

Version 1
=========

Releases 1.0 and 1.1 carry version 1 of the register map. It differs from version 2 as follows:

- ``VERSION[15:8]`` reads 1.
- ``CTRL[2]`` reads 0 and ignores writes, and ``IRQ_STATUS[1]`` reads 0 and ignores writes.
- ``irq`` is ``DONE`` AND ``IRQ_EN`` alone, and dropped zones are seen only by polling ``STATUS.DROPPED``.

Software written for version 1 runs unchanged on version 2 if it writes 0 to the bits that version 1 does not
name, because ``DROP_EN`` resets to 0. Version 1 ignored those bits, so a driver that writes ``CTRL`` as
0xFFFF_FFFF turns ``DROP_EN`` on, and its ``irq`` then stays high after the first dropped zone until it clears
``IRQ_STATUS`` bit 1. The TAP's ``IDCODE`` is the same in both versions.
