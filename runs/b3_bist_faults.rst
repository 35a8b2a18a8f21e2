==========================================================
b3: BIST against injected SRAM faults, and the clock gates
==========================================================

Until this run BIST had only been seen to pass, on the kit's fault-free SRAM models, and the last sign-off's
mutant check (its list in ``build/signoff/ircr/mutants/mutants.csv``) left six survivors that the port-only testbench
cannot see: three in the BIST collars, one in the TAP's copy of the fail flags, the preamble RAM's gate enable
and the BIST gate's test input. We wrote a second testbench top, ``ircr_fault_tb``, that breaks one SRAM model at
a time, checks the March C- sequence at every macro's BIST pins, and counts the edges of every root gate and
macro clock pin. The testbench README describes it. The RTL and testbench are those of commit d167084, and the
RTL has not changed since.

Fault runs
==========

Each run resets the block, runs BIST from the TAP and expects done with exactly the faulty macro's flag. Both the
RTL and the final netlist passed all 17 runs:

============================  ==================================================  ===========  ===========
run                           fault                                               RTL          netlist
============================  ==================================================  ===========  ===========
control                       none                                                0x002, pass  0x002, pass
stuck capture_ram_2           bit 5 at address 37 stuck at 1                      0x012, pass  0x012, pass
alias capture_ram_0           address 300 goes to 316                             0x006, pass  0x006, pass
coupling capture_ram_3        a change of bit 7 at 100 inverts bit 8              0x022, pass  0x022, pass
coupling_set capture_ram_3    a rise of bit 3 at 496 sets bit 3 at 495            0x022, pass  0x022, pass
stuck residual_ram            bit 0 at address 511 stuck at 0                     0x042, pass  0x042, pass
alias residual_ram port A     address 12 goes to 268                              0x042, pass  0x042, pass
alias residual_ram port B     address 200 goes to 201                             0x042, pass  0x042, pass
coupling residual_ram         a change of bit 9 at 64 inverts bit 9 at 65         0x042, pass  0x042, pass
stuck estimate_ram_1          bit 31 at address 255 stuck at 0                    0x102, pass  0x102, pass
alias estimate_ram_3          address 0 goes to 128                               0x402, pass  0x402, pass
coupling estimate_ram_0       a change of bit 16 at 128 inverts bit 16 at 129     0x082, pass  0x082, pass
stuck preamble_ram            bit 63 at address 63 stuck at 1                     0x802, pass  0x802, pass
alias preamble_ram            address 5 goes to 37                                0x802, pass  0x802, pass
coupling preamble_ram         a change of bit 40 at 20 inverts bit 41             0x802, pass  0x802, pass
gating                        none                                                0x002, pass  0x002, pass
must fail                     none, capture_ram_1 expected                        0x002, pass  0x002, pass
============================  ==================================================  ===========  ===========

The values are ``BIST_STAT`` at done. BIST was done 10,650 ``clk`` cycles after the request in every run.

=============  ======================================================================  ======  ==========
design         command                                                                 build   17 runs
=============  ======================================================================  ======  ==========
RTL            ``tb/run_faults.sh rtl build/faults/rtl``                               15 s    3 s
final netlist  ``tb/run_faults.sh netlist build/faults/final.v build/faults/netlist``  200 s   10 s
=============  ======================================================================  ======  ==========

Runs went four at a time, and one netlist run took at most 1.0 s of wall time (the gating run, 336 us
simulated). The netlist is ``build/ircr/final.v`` as written at 03:14 by the layout that passed sign-off (MD5
``09a463e23fe835db77f959aa68ce508c``), copied to ``build/faults/final.v``. The layout was rebuilt while this work
ran, and the newer ``final.v`` was not simulated. The own check ``make own-faults`` later ran the
same 17 runs on the final netlist of run s4 (commit f0a2c2f), and all passed.

Gating run
==========

Edge counts over each window, the same on the RTL and the netlist::

    INFO clock edges, idle after reset: gates 0 0 0 0 0 0 0 0, macros 0 0 0 0 0 0 0 0 0 0
    INFO clock edges, preamble table load: gates 0 0 0 0 0 0 256 0, macros 0 0 0 0 0 0 0 0 0 256
    INFO clock edges, zone streaming: gates 513 0 0 512 0 0 0 0, macros 512 512 512 512 0 0 0 0 0 0
    INFO clock edges, first correlation pass: gates 0 336 0 336 336 0 336 0, macros 336 336 336 336 672 0 0 0 0 336
    INFO clock edges, later correlation passes: gates 0 6591 0 0 6591 0 6591 0, macros 0 0 0 0 13182 0 0 0 0 6591
    INFO clock edges, whole opportunity: gates 0 17606 1055 537 17606 1055 17606 0, macros 537 537 537 537 35212 ...
    INFO clock edges, BIST running: gates 0 0 0 10488 10488 10488 10488 10488, macros 10488 10488 10488 10488 ...
    INFO clock edges, test_mode high: gates 100 100 100 100 100 100 100 100, macros 100 100 100 100 200 ...

The gates are, in order, capture, lanes, rotator, capture RAMs, residual RAM, estimate RAMs, preamble RAM and
BIST, and the macros follow the fail flags. The residual macro counts its two ports. Every idle window (after
reset, the table load, the zone, the opportunity, BIST and test mode) read 0 everywhere.

Mutants applied by hand
=======================

``tests/bist_survivors.py`` copies ``rtl/`` to ``build/faults/mutant_N/rtl`` and makes one edit for each
survivor, as the mutated design of the sign-off's mutant check has it. Mutants 25 and 106 change one collar only,
so the copy gives capture RAM 3's collar a mutated copy of the module. Each copy was run with
``RTL_DIR=build/faults/mutant_N/rtl tb/run_faults.sh rtl build/faults/mutant_N/bench``. ``make
test-faults-survivors`` now repeats this for all six, into ``build/faults/survivors/``, and fails if any copy
passes every run; it ended ``survivors: 6 caught, 0 missed``:

========  ============================================================  ===========  ==========================
survivor  change                                                        ``ircr_tb``  fault testbench
========  ============================================================  ===========  ==========================
6         ``.enable`` of ``u_cg_preamble_ram`` tied to 1                survived     16 passed, 1 failed
18        ``.test_mode`` of ``u_cg_bist`` tied to 0                     survived     16 passed, 1 failed
21        ``est_bist_addr[3]`` inverted at ``u_estimate_ram_0``         survived     0 passed, 17 failed
25        ``~count`` bit 4 inverted in the capture RAM 3 collar         survived     0 passed, 17 failed
94        ``tap_fail`` never loaded from ``fail``                       survived     3 passed, 14 failed
106       ``read_access`` 0 in the capture RAM 3 collar                 survived     0 passed, 17 failed
========  ============================================================  ===========  ==========================

The first lines that failed::

    mutant 6:   bench: idle after reset: the preamble RAM gate gave 400 edges, expected none
    mutant 18:  bench: test_mode: the BIST gate gave 0 edges in 100 clk cycles
    mutant 21:  march: estimate_ram_0: access 0 of 2560 is w at 8 on port A ..., expected w0 at 0 on port A
    mutant 25:  march: capture_ram_3: access 2560 of 5120 is r at 495 on port A ..., expected r0 at 511 on port A
    mutant 94:  bench: BIST: BIST_STAT 0x002, expected 0x012 (done, failing: capture_ram_2)
    mutant 106: march: capture_ram_3: access 512 of 5120 is w at 0 on port A ..., expected r0 at 0 on port A

On mutant 25 the ``coupling_set`` run on capture RAM 3 also read ``BIST_STAT`` 0x002, so BIST with that collar
misses a fault that the unchanged collar finds. On mutant 106 both capture RAM 3 fault runs read 0x002. Mutant 21
is seen by the sequence check alone, because it keeps the down order the reverse of the up order, so March C-
finds every fault that it found before. Mutant 94 is seen by the flags alone.

Mutant 94 had been read as flags passed on before done. In the mutated design the load of ``tap_fail`` is taken
only when ``tap_done | on[94]`` is low, so the mutant never loads the flags.

A bad input
===========

The last run of the script expects a flag where there is no fault, and must fail::

    $ build/faults/rtl/obj/Vircr_fault_tb +test=bist +expect=capture_ram_1
    INFO BIST: done 10650 clk cycles after the request, BIST_STAT 0x002, failing: none
    ERROR 94363.100 ns bench: BIST: BIST_STAT 0x002, expected 0x00a (done, failing: capture_ram_1)
    BENCH FAIL: 1 errors

Bad plusargs also fail (``+alias_bit=6`` on the preamble RAM ends ``BENCH FAIL`` with "alias bit 6 is outside the
6 address bits"), a missing netlist makes the script print ``0 passed, 1 failed`` and exit 1, and the script
exits 1 on each mutant above.

BIST gate test input on the netlist
===================================

``scripts/scan_chains.py`` on ``build/faults/final.v`` found the eight chains of 4,861 flops. Tracing the net from
the GCLK pin of ``u_cg_bist.u_cell`` through its clock buffers (``tests/bist_gate_flops.py``)::

    BIST gate output net _000390_: 134 clock buffers, 835 flops, 0 macros, 0 other loads
    flops behind the BIST gate on a scan chain: 835 of 835
      chain 3: 34 flops, positions 285 to 666

Chains 0 to 6 each hold some of them and chain 7 none. We then ran ``scripts/check_scan.sh`` with that netlist as
its own chain reference, once unchanged and once with ``.SCE(1'b0)`` on ``u_cg_bist.u_cell``:

========================  =====================  =====
netlist                   scan check             time
========================  =====================  =====
unchanged                 8 passed, 0 failed     45 s
BIST gate SCE tied to 0   1 passed, 7 failed     44 s
========================  =====================  =====

::

    FAIL  chain 3: length -1 where 667 flops are listed, 345 bits wrong at scan_out, 203 flops wrong from position 285
    FAIL  chain 5: length -1 where 667 flops are listed, 325 bits wrong at scan_out, 298 flops wrong from position 93
    pass  chain 7: 189 flops, 1336 bits shifted through

Not run
=======

* The sign-off mutant check was not run again here. It ran in run s4 (commit f0a2c2f) and listed the same six
  survivors, since ``ircr_tb`` is unchanged and may not reach inside the block.
* The mutants ran on the RTL only, and the fault testbench did not run in the four-state simulator.
* Each fault kind ran at one hand-picked cell on one macro of each type. Capture RAM 1 and estimate RAM 2 carried
  no fault, and no run swept addresses, bits or data backgrounds.
* The faults live in the kit's behavioural models, which have no timing, and the simulations carry no delays. A
  stuck bit on a port's read data (rather than in the cell) was not injected.
* The gating run counts rising edges over windows. It does not check that a gate opens exactly one cycle ahead,
  nor glitches.
* Two checks rest on our reading of the specifications: the flags read 0 while BIST runs, and March C- uses
  all-zero and all-one words. The unchanged RTL meets both.
* Verilator 5.046 lost a string built up in a loop inside a class method and returned 0 from a package function
  with several returns when it was an argument of ``new``. The first gating runs therefore printed empty edge
  counts, and the first fault runs saw every macro as zero words deep. Both are worked around in the bench, and
  the counts above are from the runs after.
