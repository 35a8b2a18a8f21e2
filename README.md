# Haddock-IRCR

Haddock-IRCR is an initial-ranging collision resolver for the upstream OFDMA receiver of a remote-PHY node. It
captures the 512 frequency-domain bins of a ranging opportunity from the FFT into one of four buffers, then finds
the modems whose preambles collided there one at a time: it correlates the residual against the known preamble at
64 delay hypotheses, keeps the strongest delay above a threshold, estimates that modem's channel, and subtracts
the regenerated preamble in place, for up to four modems. Results and channel estimates are read over AXI4-Lite,
with an interrupt, and BIST runs from a JTAG TAP. The block is one flat level, `ircr`, on IHP SG13G2 at 115 MHz,
with ten SRAM macros. Release 1.3 is a 130 MHz grade of it and release 1.4 a low-power build, both in the same
outline and pins, and release 1.5 a compact derivative of release 1.4 in a die a quarter smaller. Release 1.6 adds
stuck-at test patterns and their fault coverage to every one of these builds, without changing a layout. Release
1.7 is a memory derivative of release 1.5, with the four channel-estimate RAMs in one 1,024-word macro (seven
macros) in a die 3.9% smaller. Release 1.8 mends five faults seen at the ports in the RTL that all six builds
share, and lays every build out again.

<img src="doc/ircr_routed.png" width="480" alt="ircr after routing: capture RAMs in the west column, estimate RAMs in the east column, the residual RAM on the south edge and the preamble table on the north edge">

The picture is the routed layout of release 1.1 in release 1.8 (run v12). The 130 MHz grade's layout is in
`doc/ircr_130_routed.png`, the low-power build's in `doc/ircr_lp_routed.png`, the compact derivative's in
`doc/ircr_compact_routed.png` and the memory derivative's in `doc/ircr_mem_routed.png`.

In release 1.8 all six builds give `SIGNOFF PASS` on their new layouts (run v12). The memory derivative misses
one target of our own, the spare cells' reach inside its estimate macro, which no layout can meet with that
macro; it is listed below.

## Releases

Release 1.8 mends five faults that were seen at the ports, in the RTL that every build shares, and lays all six
builds out again from the mended RTL in their own outlines and pins. The register map, `VERSION` and `IDCODE`
stay as they were in each build.

- A write of 1 to `RELEASE` acts only if `VALID` is 1 at the `aclk` edge that carries it out. A release written
  as an opportunity completed used to clear `VALID` between two `aclk` edges, so `DONE` and `irq` never came and
  the results were freed unread.
- The AXI4-Lite slave takes a transfer only at an edge at which its valids are still high, on both channels. An
  offer that a master withdrew at a bus reset used to be carried out with whatever lay on the bus.
- From a new BIST start request on, `BIST_STAT` shows no done or flags of an earlier run, also after a TAP reset
  during the drain. It used to report a pass for a March test that had not run.
- Window reads refused during BIST return 0 with SLVERR, not the last word that the window read.
- `PRE_LOST` keeps its value over a core, bus or TAP reset alone and is set at the BIST grant, so a core reset
  that ends BIST keeps it too (design review M2 and P1). A core reset during a TAP reset, as at power-up, clears
  it, so the chip must hold `trst_n` low with `rst_n` at power-up.
- Five port runs, a patch to a copy of the locked testbench (`tests/port_faults.patch`), fail on the RTL before
  the mend, each on its own fault, and pass on every build's RTL and final netlist. CI runs them on the RTL.
- A review of the mend found P1 to P4 (design review), two in the RTL and two in the new text, all mended.
- Release 1.2 is now laid out by the flow (`GRADE=drop_irq`) in release 1.1's outline and pins. Up to
  release 1.7 it was a metal-only ECO whose scripts, in `eco/drop_irq/`, name nets of release 1.1's old netlist;
  they stay in the tree, outside the build and CI, and run at commit 32218e0. Every flip-flop of release 1.2 is
  now on a scan chain, and it takes the 130 MHz grade's kit multiplexer for the reset bypass, since its own
  synthesis otherwise builds the bypass so that `rst_n` passes the synchronizer.
- Release 1.1's core is fixed at its frozen 1968.00 x 1515.78 um in the settings, since the floorplan would
  derive 1965.12 x 1512.00 um from the new netlist, and its pins come from its frozen pin file, since the pin
  placer had moved 109 of them.
- The interface and design specifications close thirteen places where a reader had to guess (the power-up of
  the TAP, register latency, the take, `DONE` against `VALID`, results after a core reset and after BIST,
  `CYCLES` for fewer modems, the BIST run-time bound, the status during BIST, and others), and state the mended
  behaviour.

Release 1.8 is commit 1df363e, which adds the last sign-off records of run v12. Its figures come from run v12, in a
clean clone: `make signoff` built every layout (restarted once, after release 1.1's pins were frozen in the flow,
which rebuilt release 1.1 alone, and release 1.2 was built again after it took the reset multiplexer), and then,
because the mend moved one recorded figure of every configuration (the SDC's excepted endpoints, 352 to 364, with
the new synchronizer), the sign-off command ran with `--record` one configuration at a time. Releases 1.1 and 1.2
and the memory derivative were signed off at commit 8610bd6; the 130 MHz grade, the low-power build and the
compact derivative were signed off in the same clone and on the same layouts after it had pulled c6bbb61, which
changes only documents, records and the pending list's memory row. `make handoff` then wrote every build's views
with its stuck-at patterns from 1df363e in the same clone (41 files each). CI passed on a clean clone of 1df363e
(25 steps, 12.8 minutes). Later commits change only documents, records and tests: they add the port run
`bist_status_resets` with its damage test and CI step, and say in the specifications what a core reset does to
`BIST_STAT` (run q2, `runs/q2_bist_status_resets.rst`); no RTL, constraint or layout script changed. CI passed
on a clean clone of cf91b88 (26 steps, 12.9 minutes). A later documents-only commit brings the integration notes
and the design specification's reset table into line with the interface specification's rule, which gives the
`tck` edge from which `BIST_STAT` shows a core reset, so a JTAG host that stops `tck` clocks it once before the
scan; CI passed on a clean clone of it, 0665469 (26 steps, 11.4 minutes). Run v13, `make signoff` from a clean
clone of 21a3e74 (1df363e with README and record text) in one run, rebuilt all six layouts byte for byte as run
v12's and gave `SIGNOFF PASS` for all six configurations without `--record`; our own checks ended as in run v12 (`runs/v13_signoff.rst`).

| build | layout (flow, slow setup / fast hold) | sign-off command | our own checks | port runs on the final netlist (v12, q2) | stuck-at patterns |
|---|---|---|---|---|---|
| 1.1 | +1.222 / +0.098 | SIGNOFF PASS (29 passed) | 8 of 8 | 5 of 5, 6 of 6 | 97.65%, 1,228 patterns, every one passing in the four-state simulator, cross-check 403 of 403 |
| 1.2 | +0.948 / +0.107 | SIGNOFF PASS (30 passed) | 8 of 8, drop-in 11 of 11 | 5 of 5, 6 of 6 | 97.69%, 1,492 patterns, every one passing in the four-state simulator, cross-check 403 of 403 |
| 1.3 | +0.312 / +0.092 | SIGNOFF PASS (30 passed) | 8 of 8, drop-in 11 of 11 | 5 of 5, 6 of 6 | 97.75%, 1,395 patterns, every one passing in the four-state simulator, cross-check 403 of 403 |
| 1.4 | +1.341 / +0.094 | SIGNOFF PASS (30 passed) | 8 of 8, drop-in 11 of 11 | 5 of 5, 6 of 6 | 97.49%, 1,469 patterns, every one passing in the four-state simulator, cross-check 403 of 403 |
| 1.5 | +0.856 / +0.106 | SIGNOFF PASS (29 passed) | 8 of 8, floorplan, capture case 22 of 22 | 5 of 5, 6 of 6 | 97.35%, 1,593 patterns, every one passing in the four-state simulator, cross-check 403 of 403 |
| 1.7 | +0.599 / +0.105 | SIGNOFF PASS (29 passed) | 7 of 8 (spare reach, listed), floorplan, capture case 22 of 22 | 5 of 5, 6 of 6 | 97.70%, 1,293 patterns, every one passing in the four-state simulator, cross-check 403 of 403 |

- `ircr` first ran without `--record`: 29 checks passed and only the record check failed, on the excepted
  endpoints (364 against 352 recorded). Its `--record` run then gave `SIGNOFF PASS`.
- Release 1.2's first layout failed the crossing check: synthesis had built the reset synchronizer's test-mode
  bypass from gates that take `rst_n` past the synchronizer. Release 1.2 now takes the 130 MHz grade's kit
  multiplexer there, and its second layout passes the crossing and frozen checks and `SIGNOFF PASS`.
- The sign-off command's frozen check passed for release 1.2, the 130 MHz grade and the low-power build against
  release 1.1's new database (`--only frozen`), and their drop-in checks passed, so they still fit release 1.1's
  place. The mutant check passed on every build's RTL (`--only mutants`, 26 of 30, and 17 or 18 of 20).
- The sections below describe each earlier release as it was made, at its own commit and on its own layouts;
  release 1.8 builds every one of them anew from the mended RTL.

Release 1.7 is the memory derivative: release 1.5's function (register map version 2, the bank gates' test input
on the scan enable) with the four channel-estimate windows in one `RM_IHPSG13_1P_1024x32_c2_bm_bist` instead of
four 256-word macros, seven macros in all, in a die of 1685.28 x 1304.10 um (2,197,774 um2, under the goal of
2,230,000 um2 and 3.9% under release 1.5's). Releases 1.1 to 1.6 are unchanged beside it.

- The same flow builds it with `GRADE=mem` into `build/ircr_mem/`: release 1.5's RTL with one more patch,
  `grades/ircr_mem/rtl.patch`, the locked fault-injection testbench with `grades/ircr_mem/fault_tb.patch`,
  release 1.1's constraints, the build's macro list and its own settings. Window `m`, word `i` is at macro
  address `{m, i}`; the bus keeps its addresses. The engine keeps priority at the macro and a bus read waits at
  most one `clk` cycle, which an assertion in the window unit holds. Eight BIST collars replace eleven, with one
  fail flag for each estimate window, so `BIST_STAT` keeps its layout; `VERSION` and `IDCODE` stay release 1.5's,
  since the locked testbench checks both. BIST takes 10,443 to 10,449 `clk` cycles on the final netlist, as
  release 1.5's.
- The locked functional testbench passes unchanged on the RTL and on both netlists, and the fault-injection
  testbench with the patch passes 31 runs on the RTL and the final netlist, among them a stuck bit in each window,
  an alias on every address bit and couplings across a window boundary; a stuck bit with the expected flags
  named as none fails. The patch also mends the locked testbench's alias model, which forced the address of the
  previous access (the integration notes list it for the earlier releases).
- The specification's section on the derivative gives the memories, address map, arbitration and its bound,
  BIST, size, placement, pins and build. A fresh review found M1 to M3 (design review): the spare cells cannot
  reach the middle of a 336 um macro (high), a core reset clears `PRE_LOST` in every release (medium), and the
  flags 5 to 8 now share one macro (low). Four placements of the macro were judged after routing (run n1), and
  the one centred on the east edge with its pins facing north went on.
- `signoff/ircr_mem.toml` holds the die to 2,230,000 um2, power to 44.0 mW and setup in `func` and `bist` to
  +0.30 ns as goals, each seen to fail once at a bar just past its figure. It signed off with setup +0.546 ns,
  hold +0.098 ns, 40.00 mW, and IR 0.314% and 0.334% (run n2).
- Its stuck-at patterns reach 97.64% test coverage of the collapsed faults (1,368 patterns, 34.38 ms at 25 MHz),
  every pattern passes in the four-state simulator on the final netlist, and the one macro takes 923 collapsed
  faults out of the AU class that release 1.5's four put there.
- The specification now counts release 1.5's hold logic behind its bank gates, which neither the function nor
  the test sees: 1,382 cells, 11,182 um2 and 31.7 uW, with what removing them would take (run n3).
  They stay in release 1.5.

Release 1.7 is commit 32218e0. From a clean clone of it with an empty build folder (run v9), `make signoff`
gave `SIGNOFF PASS` for all six configurations (`ircr`, `ircr_drop_irq`, `ircr_130`, `ircr_lp`, `ircr_compact`
and `ircr_mem`), each with its record 20 of 20, in 184 minutes, on the release commit itself. Our own checks
passed on the five earlier layouts and 7 of 8 on the memory derivative, where the spare check fails as listed
below, so the target ends with an error. The five earlier layouts are byte for byte run v6's and the derivative's
run n2's. `make scan-test` passed for all six builds (every pattern played with no miss, 403 of 403 sampled
verdicts agreeing per build, every redundant verdict proved), with patterns, fault lists and coverage reports
byte for byte those of runs t1 and n2; `make handoff` wrote every build's views with its patterns; and `signoff
run signoff/ircr_mem.toml --release` gave `SIGNOFF PASS` with the release flag set and nothing left out. The
pending list holds only our own spare row. Later commits add the fault-injection testbench's checks for the
derivative's two survivors in changed units (run n4), records and documents. CI passed on a clean clone of
607b77f (19 steps, 8.3 minutes) and of 7af054a (19 steps, 7.6 minutes), which differs from the head only in this
README. The README's figures come from runs v9, n1 to n4 and, for the earlier releases,
from the runs that they name.

Release 1.6 is the manufacturing test of all five builds: stuck-at patterns for their chains, in STIL, with the
class of every fault and the coverage, made by our own pattern generator and fault simulator (`dft/atpg`, C++
built by `make`) and checked in the four-state simulator. No layout changes: every released netlist, DEF and GDS
stays byte for byte as it was.

- The specification's section on manufacturing test gives the protocol (`test_mode`, `trst_n`, `tck`, `tms` and
  `tdi` held, 25 MHz, inputs at 2 ns and strobes at 39 ns of each 40 ns cycle from the capture constraints), the
  fault model and classes, what stays unknown, how the patterns are made, the pattern format and the tester
  time. A fresh review of it found T1 to T7 (design review), among them the clock faults that a three-valued
  chain test cannot see (T1, high), all answered.
- Every build reaches the 95% bar for the collapsed stuck-at faults (run v8):

  | build | faults (collapsed) | DT | PT | UD | AU | ND | test coverage | fault coverage | patterns | tester time at 25 MHz |
  |---|---|---|---|---|---|---|---|---|---|---|
  | 1.1 | 293,988 | 276,182 | 430 | 11,221 | 5,784 | 371 | 97.67% | 93.94% | 1,260 | 33.85 ms |
  | 1.2 | 293,926 | 276,188 | 434 | 11,089 | 5,840 | 375 | 97.65% | 93.97% | 1,262 | 33.90 ms |
  | 1.3 | 302,694 | 285,092 | 419 | 11,123 | 5,767 | 293 | 97.78% | 94.18% | 1,374 | 36.90 ms |
  | 1.4 | 293,697 | 275,564 | 446 | 11,135 | 6,218 | 334 | 97.52% | 93.83% | 1,300 | 34.97 ms |
  | 1.5 | 293,843 | 273,010 | 457 | 13,315 | 6,246 | 815 | 97.32% | 92.91% | 1,362 | 36.64 ms |

  Uncollapsed, the test coverage is 96.51%, 96.48%, 96.62%, 96.47% and 96.30% (releases 1.1 to 1.5). What is left is mostly AU: the logic that drives only the
  SRAMs' inputs, since the macros are black boxes in the patterns, then the TAP's and BIST's flops on `tck`,
  which are on no chain. The generator estimates that a test-mode bypass of the macros would lift release 1.1
  to about 99.21% (`make scan-what-if`, an estimate from a search, not fault-simulated).
- The four-state simulator played every pattern of every build on its final netlist, through the ports and
  chains, with no miss, and for each build 200 detected and 200 undetected faults, drawn at random and injected
  one at a time, agreed with the fault simulator. Every fault that the generator calls redundant was proved so
  again by SAT in a second tool (`dft/check_redundant.py`). The checks found five faults of our own tools on the
  way, each mended and recorded (run t1). The pattern run fails on a file with one expected bit flipped, the
  cross-check disagrees with a fault simulator built with one cell's function damaged, and the proof refutes a
  detected fault relabelled redundant; CI runs all three on a small netlist with known answers.
- `make handoff` writes each build's `ircr_patterns.stil`, `ircr_faults.txt` and `ircr_coverage.rpt` among its
  views, and `make scan-test` runs the pattern runs and the checks. The integration notes have a section on
  manufacturing test: what the chip holds, the chains, patterns and tester time, the coverage by class and the
  BIST program from the TAP.
- `make signoff` now runs the scan enable's timing to the compact derivative's bank-gate test pins among its
  own checks. Run k5 traced the derivative's once-seen -0.44 ns on a larger core, and the specification says
  what a later ECO on it must keep.

Release 1.6 is commit bac7655. `make signoff` ran on a clean clone of commit 5bd63d8 (run v7, 194 minutes):
`SIGNOFF PASS` for all five configurations, with all our own checks passing on the five layouts and the
derivative's new gate-test-path check among them, and every layout byte for byte as in run v6. The later commits
up to bac7655 add the manufacturing test's generator, checks, make targets, documents and the hand-off README's
rows, and change no other file that `make signoff` reads. From a clean clone of bac7655 (run v8) the layouts were
built again, byte for byte as in runs v6 and v7, `make handoff` wrote every build's views with its patterns (41
files each), `make scan-test` passed for all five builds (every pattern played with no miss, 400 of 400 sampled
verdicts agreeing, every redundant verdict proved), and each build's patterns, fault list and coverage report
equal run t1's byte for byte. CI passed on a clean clone of bac7655 (17 steps, 7.6 minutes). The README's
figures come from runs v8, v7, t1 and k5, and for the earlier releases from the runs that they name.

Release 1.5 is the compact derivative: release 1.4's function and power design (register map version 2) at
release 1.1's clocks, for a new, smaller chip that places it anew, in a die of 1719.36 x 1330.56 um
(2,287,712 um2, 25.2% under the other releases') at 70.4% utilization, with its own pin positions and supply feed
points. Releases 1.1 to 1.4 are unchanged beside it.

- The same flow builds it with `GRADE=compact` into `build/ircr_compact/`: release 1.4's RTL with one more patch,
  `grades/ircr_compact/rtl.patch`, release 1.1's constraints, and its own settings, which freeze the core at
  1699.20 x 1307.88 um, keep the full halo at the macros' pin edges only, stand the columns and the preamble table
  against the core edge, place each edge's pins in release 1.1's order, and set the spare grid and the ECO's
  hold margin. Its fill also fills narrow Metal2 and Metal3 gaps, which the denser wiring needs for the density
  rules. The new floorplan settings default to release 1.1's, and releases 1.1, 1.3 and 1.4 rebuild byte for
  byte.
- The specification's section on the derivative derives the outline and places the macros from the data flow.
  A review of it found six faults (C1 to C6 in the design review), all answered. Three floorplans were judged
  on global routes and routed layouts (runs k1 to k3), and the one with the columns against the core edge went
  on.
- The 22 bank gates' test input is now the scan enable, so that stuck-at capture tests their enables; the root
  gates keep `test_mode`. Our scan check gains a capture case through every bank gate, which fails on release
  1.4's netlist and on a netlist with one bank gate's test input tied high.
- `signoff/ircr_compact.toml` includes the 115 MHz limits, has no frozen table, and holds the die to
  2,290,000 um2, power at the peak to 44.0 mW and setup in `func` and `bist` to +0.30 ns as goals. It signed off
  with setup +0.846 ns, hold +0.096 ns, 40.83 mW, and IR 0.361% and 0.368% (run k4).
- `make signoff` signs off all five configurations, `make handoff` writes the derivative's views into
  `build/ircr_compact/handoff/`, and CI runs its lock, design and bench and its flow through placement with the
  floorplan check.

Release 1.5 is commit ea0a1bf. From a clean clone of it with an empty build folder, `make signoff` gave `SIGNOFF
PASS` for all five configurations (`ircr`, `ircr_drop_irq`, `ircr_130`, `ircr_lp` and `ircr_compact`), with every
one of our own checks passing on all five layouts, the derivative's damage tests (12 of 12, the capture case's
among them), its equivalence with its own RTL and with release 1.4's, its floorplan check and its synthesis log
check among them, in 160 minutes; the sign-off command's release run of the derivative (`signoff run
signoff/ircr_compact.toml --release`) gave `SIGNOFF PASS` with nothing pending, and `make handoff` had all five
sets of views (run v6). Releases 1.1 to 1.4 are byte for byte the layouts of runs s7, s8, g3 and w2, and the
derivative's is run k4's. CI passed on a clean clone of it (14 steps, 6.8 minutes). Later commits add the timing
of the scan enable to the bank gates' test pins (`make GRADE=compact grade-gate-test-paths`, which `make signoff`
does not run), records and documents; none changes a layout. CI passed on a clean clone of 6e6dc67 as well
(14 steps, 7.3 minutes), which differs from the head only in this README. The README's figures come from runs
k4 and v6.

Release 1.4 is the low-power build: release 1.3's function (register map version 2) at release 1.1's clocks, in
release 1.1's outline, pins and supply pins, for new chips in place of release 1.2. It draws 40.59 mW at the peak
window by sign-off, against release 1.2's 49.10 mW, and 1.657 mW of standard cells when idle, against 3.332 mW.
Releases 1.1, 1.2 and 1.3 are unchanged beside it.

- The same flow builds it with `GRADE=lp` into `build/ircr_lp/`: release 1.3's RTL with one more patch,
  `grades/ircr_lp/rtl.patch`, release 1.1's constraints, and its own settings, which fix the core and take
  release 1.1's pins. `grades/ircr_GRADE/grade.mk` now names each build's constraints, patches and pins.
- Run w1 measured release 1.2's power by group and unit: 1,448 registers took every clock edge while holding
  their value, for 6.45 mW. The patch adds 22 clock gates through the project's gate wrapper on the banks that
  held, plus one on the peak detector's squaring pipeline, and keeps the idle capture RAMs' address and data pins
  still. Each change names its registers and its expected saving. The locked testbench passes unchanged.
- Synthesis buffers the reset synchronizers' outputs in this build, so it aims at 8.695 ns and reports it met,
  and a check of the synthesis log, which fails on release 1.3's relaxed log, holds that (`tools/README.rst`).
- `signoff/ircr_lp.toml` includes the 115 MHz limits, holds the boundary to release 1.1's layout in its
  `[frozen]` table, and holds power at the peak to 44.0 mW and setup in `func` and `bist` to +0.30 ns as goals.
  Our idle check holds idle power to 3.0 mW as well as to 15% of full load.
- The specification's section on the build gives the power budget and the measures weighed, and a review of it
  found seven faults (L1 to L7 in the design review), all fixed.
- `make signoff` signs off all four configurations, `make handoff` writes the build's views into
  `build/ircr_lp/handoff/`, and CI runs the build's lock, design and bench too.

Release 1.4 is commit 9dfef44. From a clean clone of it with an empty build folder, `make signoff` gave `SIGNOFF
PASS` for all four configurations (`ircr`, `ircr_drop_irq`, `ircr_130` and `ircr_lp`), with every one of our own
checks passing on all four layouts, the low-power build's damage tests, equivalence, drop-in and synthesis log
checks among them, in 136 minutes; the sign-off command's release run of the low-power build (`signoff run
signoff/ircr_lp.toml --release`) gave `SIGNOFF PASS` with nothing pending, and `make handoff` had all four sets of
views (run v5). Releases 1.1, 1.2 and 1.3 are byte for byte the layouts of runs s7, s8 and g3, and the low-power
build's is run w2's. CI passed on a clean clone of it (12 steps, 6.9 minutes). Later commits add the comparison with
release 1.3 (run w3, with `make lp-gate-equivalence` and `make lp-gate-proofs`, which `make signoff` does not run),
records and documents, and correct a comment row of the RTL patch; none changes a layout. CI passed on a clean clone of
4bf61d1 as well (12 steps, 5.4 minutes).

Release 1.3 is the 130 MHz grade: release 1.2's function (register map version 2) at a 7.692 ns core clock, with
`aclk` at 15.384 ns and BIST at the new core speed, in release 1.1's outline, pins and supply pins, so that it
drops into the same place on the chip. Releases 1.1 and 1.2 are unchanged beside it.

- The same flow builds it with `GRADE=130` into `build/ircr_130/`: release 1.2's RTL with one more patch,
  `grades/ircr_130/rtl.patch`, its own constraints (`constraints/ircr_130/`) and settings
  (`grades/ircr_130/settings.tcl`), which fix the core and take every pin from release 1.1's layout
  (`grades/ircr_130/pins.tcl`, written by `make grade-pins`). Release 1.1 and 1.2 still rebuild byte for byte.
- The one RTL change instantiates the kit's mux as the reset synchronizers' test-mode bypass. Synthesized at
  7.692 ns, the bypass had become gates that left `rst_n` reaching the core registers past the synchronizer,
  which sign-off's crossing check failed (run g2). No RTL changed for timing: every path class met the grade's
  own target of +0.10 ns on the first routed layout (run g1), with the rotator's product and the residual
  read as the worst classes. The residual loop stays at four cycles.
- `signoff/ircr_130.toml` includes the locked limits of the grade, holds the ports, pins, pin order and outline
  to release 1.1's layout in its `[frozen]` table, and holds setup in `func` and `bist` to +0.10 ns as goals.
  Our drop-in check (`scripts/check_dropin.py`) compares the grade's LEF with release 1.1's.
- The specification's section on the grade derives the memory read budget and the next path classes, and a
  review of it and of the limits found four faults (G1 to G4 in the design review), all fixed.
- `make signoff` signs off all three configurations, `make handoff` writes the grade's views into
  `build/ircr_130/handoff/`, and CI runs the grade's lock, design and bench too.

Release 1.3 is commit 675bf71. From a clean clone of it with an empty build folder, `make signoff` gave `SIGNOFF
PASS` for all three configurations (`ircr`, `ircr_drop_irq` and `ircr_130`), with every one of our own checks
passing on all three layouts and the grade's drop-in and equivalence checks passing, in 108 minutes; the sign-off
command's release run of the grade (`signoff run signoff/ircr_130.toml --release`) gave `SIGNOFF PASS` with nothing
pending, and `make handoff` had all three sets of views (run v4). Releases 1.1 and 1.2 are byte for byte the
layouts of runs s7 and s8, and the grade's is run g3's. Later commits change only documents, the tools notes, run
records and the fill estimate's folder and constraints (run f2).

Release 1.2 adds an interrupt for dropped zones, as register map version 2 of the interface specification. For
software: `CTRL[2]` `DROP_EN`, `IRQ_STATUS[1]` `DROP` (write 1 to clear; a drop held over the clear's edge keeps
it set), `irq` as (`DONE` and `IRQ_EN`) or (`DROP` and `DROP_EN`), and `VERSION[15:8]` reading 2. A handler
should clear `DROP` before it reads `STATUS.DROPPED`. For the chip, it is a metal-only ECO on release 1.1's final
database: the same cells in the same places, filler cells included, the same outline, pins, LEF, scan chains and
port budgets. Four spare flops and 29 spare gates in six clusters carry the new logic, 75 nets are routed again,
and the masks from Metal2 to Metal5 and Via1 to Via4 change, while every base layer, Metal1, TopVia1, TopMetal1,
TopVia2 and TopMetal2 stay as they are (run e2). The four new flops are not on the scan chains, which still
shift unchanged; at most 190 of 409,712 pin faults lose their scan test.

- The frozen RTL and scripts still rebuild release 1.1 byte for byte. The RTL and testbench changes are patches
  in `eco/drop_irq/`, applied by make to a copy under `build/`, and the patched RTL is synthesized as the
  equivalence reference.
- The ECO's stages (`eco/drop_irq/connect.tcl`, `route.tcl`, `timing.tcl`, `final.tcl`) start from release 1.1's
  final database, bind the patch to the nearest free spares by type, route only the touched nets, and time every
  mode at both corners. No repair was needed.
- `signoff/ircr_drop_irq.toml` includes the same locked limits and holds the ECO to release 1.1's database in its
  `[frozen]` table, with no cell added, removed, moved or resized as goals. Its sign-off passed (run s8).
- `make signoff` signs off both releases, `make handoff` writes both sets of views (release 1.2's in
  `build/drop_irq/handoff/`), and CI runs the ECO's lock, design and bench too.

Release 1.2 is commit 0faf3fe. From a clean clone of it with an empty build folder, `make signoff` gave
`SIGNOFF PASS` for both configurations (`ircr`, release 1.1, and `ircr_drop_irq`, release 1.2) with every one of
our own checks passing on both layouts, the sign-off command's release run
(`signoff run signoff/ircr_drop_irq.toml --release`) gave `SIGNOFF PASS` with nothing pending, and `make handoff`
had both sets of views (run v3). Both layouts are byte for byte the ones of runs s7 and s8. Later commits change
only run records, this README and the integration notes' list of weaknesses.

Release 1.1 adds stuck-at capture as a fourth timed mode, times the scan enable's switching and the test-mode
resets, and gives the chip timing views of shift and capture. Against release 1.0:

- The locked limits name the capture mode, and `constraints/ircr_capture.sdc` holds `test_mode` high and gives
  `scan_en` a 20 ns budget on the tester's clock, so its tree is timed to every scan enable for setup and hold.
- In shift and capture the reset pins are timed from the ports (setup and hold, recovery and removal for
  `trst_n`), since test mode bypasses the synchronizers. The functional modes keep their bounded asynchronous
  wires.
- The layout is a new database from the clock tree on: the clock-tree stage now gives `scan_en` its own port
  buffer, which sign-off asked for once `scan_en` switches (run c1). Placement, pins and scan chains are
  unchanged.
- The post-route ECO stage and the hand-off time capture too. The hand-off adds capture's SDC and timing reports,
  Liberty views of shift and capture at the slow and fast corners, and the settling time of `test_mode`.
- The hand-off IR reports' difference from sign-off is traced to the two tools' readings of flop clock-pin power
  and of the cells' ties to the rails (run i1).

Release 1.1 is commit 14fc4a7. From a clean clone of it with an empty build folder, `make signoff`
gave `SIGNOFF PASS` with every one of our own checks passing, the sign-off command's release run
(`signoff run signoff/ircr.toml --release`) gave `SIGNOFF PASS` with nothing pending and capture among the modes,
and `make handoff` had the hand-off views with their README (run v2). The clean build's layout is byte for byte
the one signed off with the record in run s7. What is signed off is the filled GDS and its views, at every target
in the table below at once. Later commits up to release 1.2 left release 1.1's database as it was.

Release 1.0 is commit 9a18e39 (run v1). Its history is unchanged, and its layout is the one before
the clock-tree stage's new port buffer. What stays open, with its reason, is listed under "What is done and what
is open".

## Targets and results

Figures come from run v12, on the layouts that release 1.8 built from the mended RTL (commit 742a7b5's RTL, with
release 1.1's frozen pins from commit fb160d7 and release 1.2's reset multiplexer from commit 8610bd6), and from
the sign-off command's runs with `--record` on them. The figures of the earlier layouts are in their run records
(s7, s8, g3, w2, k4, n2 and v9). `runs/runs.rst` lists the runs.

| target | limit | 1.1 | 1.2 | 1.3 (130 MHz) | 1.4 (low power) | 1.5 (compact) | 1.7 (memory) |
|---|---|---|---|---|---|---|---|
| sign-off verdict (`signoff run`, run v12) | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| setup, slow corner, func and bist (sign-off) | above 0; goals +0.10 ns (1.3), +0.30 ns (1.4, 1.5, 1.7) | +1.124 | +0.898 | +0.232 | +1.238 | +0.589 | +0.510 |
| setup, slow corner, shift and capture at 40 ns (sign-off) | above 0 | +3.796 | +3.554 | +3.722 | +3.736 | +3.520 | +3.140 |
| hold, every mode and corner (sign-off) | above 0, uncertainty 50 ps | +0.062 | +0.118 | +0.067 | +0.053 | +0.116 | +0.097 |
| setup slow / hold fast, the flow's final stage | above 0 | +1.222 / +0.098 | +0.948 / +0.107 | +0.312 / +0.092 | +1.341 / +0.094 | +0.856 / +0.106 | +0.599 / +0.105 |
| power at the peak window (sign-off) | reported; at most 44.0 mW for 1.4, 1.5 and 1.7 (goals) | 48.91 mW | 49.18 mW | 55.92 mW | 40.91 mW | 41.60 mW | 40.30 mW |
| static IR drop, VDD and VSS (sign-off) | 1.6% at the peak | 0.426% and 0.430% | 0.432% and 0.442% | 0.500% and 0.502% | 0.384% and 0.393% | 0.389% and 0.355% | 0.327% and 0.323% |
| skew over `clk` and `aclk` (own check slow / fast; sign-off at the registers) | 0.6 ns | 0.227 / 0.130 ns; 0.184 ns | 0.264 / 0.145 ns; 0.189 ns | 0.221 / 0.111 ns; 0.175 ns | 0.311 / 0.163 ns; 0.209 ns | 0.350 / 0.213 ns; 0.238 ns | 0.361 / 0.139 ns; 0.174 ns |
| idle standard-cell power (own check, typical) | 15% of full load; 3.0 mW for 1.4, 1.5, 1.7 | 3.309 mW is 10.3% of 32.235 mW | 3.535 mW is 10.9% of 32.448 mW | 3.789 mW is 10.2% of 37.111 mW | 1.638 mW is 6.0% of 27.419 mW | 1.684 mW is 6.0% of 28.159 mW | 1.543 mW is 5.8% of 26.823 mW |
| utilization (own check) | 52% (70% for 1.5, 68% for 1.7) | 52.0% | 52.1% | 52.0% | 52.1% | 70.4% | 68.5% |
| decap (own check) | 4% of standard-cell area | 4.19% | 4.17% | 4.20% | 4.19% | 4.14% | 4.15% |
| spare cells (own check) | about 1.5%, every point within 150 um | 1.54%, 149.0 um | 1.55%, 145.4 um | 1.53%, 149.6 um | 1.54%, 145.5 um | 1.45%, 147.6 um | 1.58%, 190.4 um |
| placed cells (sign-off) | 62,000 (112,000 for 1.3) | 59,771 | 59,882 | 60,166 | 60,182 | 60,292 | 57,894 |
| mutants (sign-off) | 26 of 30 and 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 17 of 20 |

Every layout keeps its outline: releases 1.1 to 1.4 a die of 1988.16 x 1538.46 um (3,058,705 um2, limit
3,058,800 um2), the compact derivative 1719.36 x 1330.56 um (2,287,712 um2, goal 2,290,000) and the memory
derivative 1685.28 x 1304.10 um (2,197,774 um2, goal 2,230,000). Signals use Metal1 to Metal5 and the grid Metal5
and TopMetal1 in every build. The four modems resolve in 37,043 cycles (bound 40,000) in the workload run (the
sign-off runs of v12, and every build's function check in run q1). Every
build's stuck-at patterns reach 97.35% to 97.70% test coverage of the collapsed faults (bar 95%); the
integration notes give each build's figures. The memory derivative's spare reach is missed inside its estimate
macro, as listed below.

Where a figure rests on models, it says so here. The SRAM macros are the kit's black boxes in DRC and LVS. The
RC extraction rules of the kit are nominal only, and sign-off scales them by 1.12 and 0.88 for the slow and fast
corners. Power is from a run without cell delays, so glitch power is not counted. The fill figures are an
estimate with the fill tied to ground, an upper bound on its capacitance, and were not signed off.

## What is done and what is open

Done:

- the specification (`doc/plan.rst`), the interface specification (`doc/interface.rst`), the integration notes
  (`doc/integration.rst`) with the pin table of the final layout (`doc/pins.rst`, written by `make doc-pins`), the
  design review table (`doc/design_review.rst`) and our own checks (`doc/checks.rst`)
- a bit-exact reference model with its cases, the full RTL, and the testbench with a fault-injection testbench for
  BIST and the clock gates
- constraints for the four modes, synthesis, and the layout flow to a routed, filled GDS with a post-route ECO
  stage that times the layout as sign-off does (run e1)
- the hand-off views with a SPEF for each corner, timing reports of every mode, IR reports of both rails and
  constraints that stand alone, described by a README that `make handoff` writes into the hand-off folder
- `make signoff` from a clean checkout, the release run and `make handoff`, which passed (runs s5, s6 and
  release 1.0, run v1)
- stuck-at capture timed as a fourth mode with the scan enable's switching and the test-mode resets, and timing
  views of shift and capture (run c1, signed off in run s7), and release 1.1 from a clean clone (run v2)
- register map version 2 with the dropped-zone interrupt, specified and reviewed, as RTL and testbench patches
  and a metal-only ECO on release 1.1's database from spare cells (run e2), signed off with its own
  configuration, our own checks on its layout and its hand-off views (run s8), and release 1.2 from a clean
  clone (run v3)
- the 130 MHz grade, specified and reviewed, built by the same flow from release 1.2's RTL with one patch,
  signed off with its own configuration and our own checks including the drop-in check (runs g1 to g3), with its
  hand-off views, and release 1.3 from a clean clone (run v4)
- the four-state simulator run over release 1.2's final testbench as a whole, on release 1.2's RTL and on the
  grade's: 13 of 13 runs passed on each (run v4's record lists them)
- the low-power build, measured first on release 1.2 (run w1), specified and reviewed, built by the same flow
  from release 1.3's RTL with one patch of clock gates, and signed off with its own configuration, its power
  and setup goals and our own checks including the idle bound and the drop-in check (run w2), with its hand-off
  views; the hand-off IR difference of the 130 MHz grade traced (run i2)
- our scan and idle power checks, the activity dumps and the cell models on the team's tools, with the steps
  that stay on open tools and why in `tools/README.rst`
- the compact derivative, specified and reviewed (C1 to C6), three floorplans judged on the build's RTL (runs
  k1 to k3), built by the same flow with its own settings and one RTL patch that puts the bank gates' test input
  on the scan enable, signed off with its die, power and setup goals and our own checks including the new
  capture case (run k4), its fill coupling estimated (run f3), with its hand-off views, pin table
  (`doc/pins_compact.rst`) and integration notes
- manufacturing test of all five builds, specified and reviewed (T1 to T7): our own pattern generator and fault
  simulator, STIL patterns with every fault's class and the coverage in each build's hand-off views, every
  pattern played in the four-state simulator, a cross-check of sampled fault verdicts there, and an independent
  SAT proof of every redundant verdict (runs t1 and v8)
- the memory derivative, specified and reviewed (M1 to M3), with its RTL patch, the fault-injection testbench's
  patch, four placements judged after routing (run n1), signed off with its die, power and setup goals and our
  own checks (run n2), its fill coupling estimated and its manufacturing test run (run n2), with its hand-off
  views, pin table (`doc/pins_mem.rst`), picture and integration notes; release 1.5's hold logic behind its bank
  gates counted (run n3)
- release 1.8: five faults seen at the ports mended in the shared RTL of all six builds, with five port runs
  that fail before the mend and pass after it, a review of the mend (P1 to P4, two of them mended in the RTL),
  release 1.2 laid out by the flow instead of the ECO, every build laid out again with our own checks, all six
  builds signed off on the new layouts (run v12), and thirteen gaps in the specifications closed
- a sixth port run, `bist_status_resets`, which reads `BIST_STAT` after power-up from a random start and after
  each reset alone: a copy of the RTL whose engine leaves the BIST clock gate closed in a core reset had passed
  every CI test and fails this run at every core reset length (`make port-faults-bad`, a CI step); it passes on
  every build's RTL and final netlist (run q2)

The RTL in `rtl/` was frozen at commit da1b601 and mended in release 1.8 (commits e38e3a4, 007b13e and 742a7b5);
release 1.2's RTL is the frozen RTL with
`eco/drop_irq/rtl.patch`, release 1.3's is release 1.2's with `grades/ircr_130/rtl.patch`, and release 1.4's is
release 1.3's with `grades/ircr_lp/rtl.patch`, and release 1.5's is release 1.4's with
`grades/ircr_compact/rtl.patch`, and release 1.7's is release 1.5's with `grades/ircr_mem/rtl.patch`. The outline
of releases 1.1 to 1.4 is frozen at a die of 1988.16 x 1538.46 um and a core of 1968.00 x 1515.78 um, which the
settings fix, and the limits hold the die area. The compact derivative's core is frozen at
1699.20 x 1307.88 um (a die of 1719.36 x 1330.56 um) in its settings, and its configuration's goal holds the die.
The memory derivative's core is frozen at 1665.12 x 1281.42 um (a die of 1685.28 x 1304.10 um) in its settings,
and its configuration's goal holds the die.

Open:

- Run v12 reached release 1.8 in steps (a restart, a rebuild of release 1.2, and the sign-off command with
  `--record` configuration by configuration, the last three after pulling commits of documents only). Run v13
  repeated it as one `make signoff` from a clean clone, with the results above.
- In `make signoff`, the memory derivative's damage tests of our own checks do not run while its spare check
  fails, since they wait for the build's own checks to pass (commit 0bd111c) and not only for the power dumps
  that they need. Run v13 ran them by hand with the target's command: 8 of its cases passed before a 15-minute time limit of our own stopped the run in the scan case, so the scan, capture and reset cases did not finish there. The target is not mended yet.
- On release 1.2's first layout in run v12, the cross-check of the stuck-at patterns disagreed with our pattern
  generator on 1 of 403 sampled faults: `u_resolver.u_datapath.lanes[0].u_lane.sum_i[1]$_DFF_P_/SCE` stuck at 0,
  called ATPG-untestable under the test-mode constraint, was detected in the four-state simulator by 126 strobes
  of the 32-pattern subset. The generator's constraint classification is pessimistic there, and it is not mended;
  that layout was replaced, and the second layout's cross-check agreed on 403 of 403.
- The fill coupling estimates (runs f1 to f3), the hand-off IR traces (runs i1 and i2) and the power
  estimates by unit were made on the layouts before release 1.8 and were not repeated.
- The memory derivative misses the spare cells' reach: the middle of its estimate macro, 336.46 um tall, lies
  168 um from the macro's edges, and 128 points of our spare check's 10 um grid inside the macro lie beyond
  150 um of a cluster, at worst 190.4 um (run v12). No placement can meet the target with that macro (design
  review M1); outside the macros every point is within 134.6 um. Our spare check fails on this build, so
  `make signoff`'s own checks fail on it, and the miss stands in `signoff/pending` with its figure. The sign-off
  command itself gives `SIGNOFF PASS`, since it does not judge spares.
- `PRE_LOST` cannot tell power-up from a core reset during a TAP reset, so such a pair after BIST clears it while
  the table still holds BIST's pattern; the integration notes ask software that resets both to reload the table.
- A `RELEASE` written after software read `VALID` as 0 releases an opportunity that completes before the write is
  carried out (with `DONE` set, so the interrupt is not lost). The interface states it; only naming the buffer
  in the write would close it, which would change the register map.
- The port run `refused_window_read` sees a stale read word after power-up only because its flops start at
  random values (`+verilator+rand+reset`); from a start of zeros that part could not fail.
- The scripts of release 1.2's ECO in `eco/drop_irq/` (and `tools/layout_hooks.tcl`, `scripts/route_changes.py`,
  `scripts/mask_changes.py`) name nets of release 1.1's netlist before the mend, so they run only at commit
  32218e0; nothing in the build or CI runs them now.
- In the memory derivative, one fault in the estimate macro's shared logic can set several of `BIST_STAT`'s
  flags 5 to 8, and `IDCODE` and `VERSION` do not tell it from release 1.5, because the locked testbench checks
  both (M3).
- The locked fault-injection testbench's alias model forced the address of the previous access, so the earlier
  releases' alias runs made about 2,000 reads wrong where a real alias makes a few, and passed because they named
  the right macro. The memory derivative's patch mends it for that build only; the locked testbench stays as it
  is for the others.
- In the memory derivative's sign-off mutants, two survivors lie in units that it changed (the estimate collar's
  done pipeline and the window unit's access flag), besides five that the other builds share.
  The sign-off testbench sees only the ports, where neither shows. The derivative's fault-injection testbench
  catches all seven, with two checks for 3 and 102 that came after the release commit (`make
  mem-faults-survivors`, run n4); they were seen to fail only on RTL mutants.
- The memory derivative's capture case draws 20,000 patterns instead of 5,000, because the register block's
  settings gate loaded a differing value in none of 5,000 on its layout (run n2).

- The grade's synthesis keeps the reset synchronizers' output net untouched, so it estimates that net's fan-out
  unbuffered, misses its own estimate by 1.74 ns and builds the rest for the period that it can reach
  (`tools/README.rst` quotes its messages). Layout buffers the net and the grade meets its target, but its netlist was not built against the
  full clock (run g3). Release 1.3 stays as released, so the synthesis log check, which the low-power build
  passes, fails on release 1.3's log.
- In the low-power build, the 22 new gates' enable pins are not observed in scan capture, since `test_mode`
  holds the gates open: the fault simulator counts 100 more faults AU under that hold than in release 1.1 (147
  against 47 uncollapsed, 118 against 41 collapsed), where the specification had estimated about 70 (L5). The
  locked fault-injection testbench probes only the root gates and the macros' clock pins, so no testbench sees a
  new gate that is stuck open; that would show only in power. Release 1.4 stays as released. The compact
  derivative moves the gates' test input to the scan enable: there the 22 enable pins' 44 faults read 19
  detected, 4 possibly detected and 21 left ND at the search's backtrack limit, and its AU under the holds is back
  to 42 uncollapsed faults.
- In the compact derivative, the capture case saw the register block's settings gate load a differing value
  in one pattern of 5,000 and the engine's settings gate in four. The fault simulator measures their enables'
  fan-in cones: the register block's settings gate 94.89% test coverage of 274 faults (6 ND at the backtrack
  limit, the enable's stuck-at-1 among them, and 8 AU under the `test_mode` hold) and the engine's settings
  gate 97.66% of 384 (1 ND, the enable's stuck-at-1, and 8 AU). The root gates' enables still have no scan
  test, by design (the specification gives the reasons): their enable pins' 16 faults are AU under the
  `test_mode` hold in every build.
- The compact derivative's global routing ends over the capacity that the layer adjustments leave (830 tracks
  on 390 gcell edges), with free tracks on every one, and detailed routing finishes with no marker. Some of its
  wires run in the 15 um between the columns and the west and east die edges, on the east up to 0.48 um from the
  edge (C1). Its setup slack rests on the south-east corner, where nets between the pocket under the estimate column
  and the rest of the core either pass the router's tightest gap or go round the column: the -0.44 ns once seen
  before the ECO came from the route stage's hold round sending two of the rotator's nets round it, on a core
  0.2% larger that also had release 1.1's 190 um spare pitch, while either change alone left +0.65 ns or more
  (run k5). The specification says what a later ECO on this build must keep. Metal2 density is 35.46% against the kit's 35% minimum, with the narrow
  fill. Its branch coverage reads 1.4 points under release 1.4's (95.77%): the 14 branches that differ are the
  hold branches of gated banks, which ran in release 1.4 only while the testbench held `test_mode` high through a
  reset, and which the locked testbench cannot reach here, since it never raises `scan_en` (run k4). Its hand-off IR reports
  read 0.431% and 0.441% against sign-off's 0.361% and 0.368%, as for the other releases (run i1).
- The low-power build's function is tied to release 1.3's by a chain, not by one proof (run w3): the
  equivalence check reads 17 of the 22 new gates as enables and proves them, and leaves the squaring pipeline's
  gate and the four read gates undecided; module proofs in open tools cover those five, with the multipliers cut
  and under a model of the capture RAM whose output changes only at a read and which ignores its address and data
  while not enabled, as the kit's functional model has it. Before a capture RAM's first read its read register
  differs from release 1.3's, and that nothing reads it then is covered by the testbench only.
- Slack-driven downsizing and a lighter clock tree were weighed for the low-power build and not tried, since the
  clock gates met the power goal with 3.4 mW to spare.
- The testbench and the fault testbench stay in Verilator, because their scripts are locked and name it, and the
  floorplan check and the pin table stay in OpenROAD's Python, because the layout tool has none (`tools/README.rst`
  quotes its message). Since the activity dumps moved to the team's simulator, the low-power build's own-check
  figures come from its dumps, while those of releases 1.2 and 1.3 above were measured with Verilator's; the
  windows differ by a few nanoseconds, and the idle figures of releases 1.1 to 1.3 read the same in both.
- Release 1.6's `make signoff` ran on commit 5bd63d8 (run v7), not on the release commit bac7655 itself. The
  commits between add only the manufacturing test's files, make targets, CI steps and documents, and the hand-off
  README's rows, which `make signoff` writes but does not judge; run v8 rebuilt the layouts from bac7655 byte for
  byte, but the sign-off command did not run on that clone. Release 1.7's `make signoff` ran on its release
  commit itself (run v9).
- The manufacturing test leaves 293 to 815 collapsed faults per build ND at the search's limit of 1,000
  backtracks (815 in the compact derivative, whose bank gates and enable multiplexers make the search harder) and
  419 to 457 possibly detected, most of them clock-gate faults that leave a gate's latch unknown. The TAP is in
  its reset state on the chip, but the patterns treat its flops as unknown. The cross-check runs each undetected
  fault over 32 of the set's patterns, not all of them, and the sequential grading of the faults that disturb
  shifting covers the first 80 patterns (every such fault was seen in pattern 1). The macro-bypass estimate is a
  search result, not fault-simulated.

- The sign-off bench still leaves six mutants alive (four in the BIST collars and the TAP's fail flags, the
  preamble RAM's gate enable, the BIST gate's test input). They need a look inside the block, which the
  sign-off bench may not take. The fault testbench catches all six (`make test-faults-survivors`, run b3).
- SRAM macros are the kit's black boxes in DRC and LVS.
- The Liberty views leave out the exceptions between clocks, which the integration notes list with what the
  chip does instead. BIST has no view of its own, and the test-mode views give the recovery and removal of
  `trst_n` as setup and hold arcs.
- `test_mode` is held in every mode, so its paths are not timed against a clock. Its settling time (6.867 ns at
  the slow corner, 6.345 ns in the grade) is reported, and the integration notes ask the chip for one tester period.
- The fill's coupling is an estimate (runs f1 and f2, the grade's with +0.117 ns setup and +0.038 ns hold left on
  the worst 100 ends with every fill shape grounded), not part of the signed-off timing, and IR drop was not
  estimated with fill, since the fill touches neither rail.
- The hand-off's own IR reports read 6 to 7% more drop than sign-off's for release 1.1, at less power (run i1).
  For the grade's `VDD` the hand-off reads 0.528% where sign-off reads 0.571%, because sign-off's grid model cuts
  one Metal1 rail where two cells' supply stubs overlap by 5 nm. Without that cut sign-off reads 0.494% (run i2).
  The causes are traced, not removed, and the notes quote sign-off's figures.
- Glitch power is not counted, and 1,045 of 16,644 points of the sign-off command's RTL comparison rest on
  random simulation.

## Building and testing

`make ci` is the test command, and `.ci/run` installs what it needs and calls it. It runs the model's self-check,
checks that the generated tables and cases match the committed ones, runs the fault-injection testbench on the
RTL, runs the sign-off command on the lock,
design, bench, mutants and coverage, and on the lock, design and bench of the configurations of release 1.2, the
130 MHz grade, the low-power build and the compact and memory derivatives (with the patched copies that `make
grade-drop_irq-sources`, `grade-130-sources`, `grade-lp-sources`, `grade-compact-sources` and `grade-mem-sources`
make), runs the six port runs on the RTL of every build (`make port-faults` and `make grade-*-port-faults`) and
once on a damaged copy of the RTL, where `bist_status_resets` must fail (`make port-faults-bad`),
takes release 1.1 and the two derivatives through synthesis, floorplan, grid, global placement and scan stitching with the placement and
floorplan checks, runs the floorplan and TopMetal2 checks once on damaged inputs, proves the stitched netlist equal
to the RTL, runs the early sign-off on the placed layout, and builds the pattern generator and runs it, the pattern
run, the fault cross-check and the redundancy proof on a small netlist with known answers, damaged inputs among
them (`make atpg-test`, `make dft-harness-test`, `make check-redundant-test`).

`make final` continues through routing and the post-route ECO stage to the final database, `make fill` and
`make handoff` to the filled GDS and the hand-off views (LEF, Liberty and SPEF for each corner, Liberty of the
test modes, LVS netlist, SDC and timing reports of each mode, IR reports, spare-cell map) of release 1.1 and of
every other build. `make signoff` rebuilds all of it and runs the sign-off command on the six configurations, one
at a time (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv` from those runs), and our own checks on the six
layouts beside it (`make own-checks`, `make check-tm2`, `make grade-drop_irq-own-checks`, the port runs on every
final netlist, `make port-faults-netlists`, and `make grade-130-own-checks`, `grade-lp-own-checks` and
`grade-compact-own-checks` and `grade-mem-own-checks` with each build's equivalence and drop-in checks, the low-power build's and the
compact derivative's damage tests and synthesis log checks, and the compact derivative's floorplan check and its
equivalence with release 1.4's RTL, `make compact-equivalence`, and the memory derivative's floorplan, synthesis log
and gate-test-path checks). `make test` and `make test-fourstate` run the testbench alone,
`make test-faults` the fault-injection testbench, `make port-faults` the port runs, and `make fill-coupling` the
fill estimate. Release 1.2 is built by the same targets with `GRADE=drop_irq` into `build/ircr_drop_irq/`. The
130 MHz grade is built by the same targets with `GRADE=130` (for example `make GRADE=130 final`) into `build/ircr_130/`, and
`make grade-130-signoff` signs it off alone; `tools/README.rst` lists its targets. The low-power build works the
same way with `GRADE=lp` (into `build/ircr_lp/`), the compact derivative with `GRADE=compact` (into
`build/ircr_compact/`) and the memory derivative with `GRADE=mem` (into `build/ircr_mem/`), and `make
grade-lp-power-estimate`, `make grade-compact-power-estimate`, `make grade-drop_irq-power-estimate` or `make
power-estimate` give a layout's power at the peak and idle windows by group and by
unit. `make GRADE=compact fill-coupling` estimates the derivative's fill coupling, and `make GRADE=compact
doc-pins` writes its pin table (the same with `GRADE=mem`). `make compact-hold-logic` counts the compact
derivative's hold logic behind its bank gates (it needs z3). Once the layouts are built, `make scan-patterns` writes each build's
manufacturing test patterns, fault list and coverage report into `build/<build>/dft/`, `make handoff` copies them
among the build's views, and `make scan-test` plays every pattern of every build in the four-state simulator,
runs the fault cross-check and proves every redundant verdict again (`DFT_BUILD_JOBS` builds side by side);
`make scan-what-if` estimates two design changes on release 1.1.

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed
off. It also needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow's platform files under `$FLOW_HOME`,
Verilator, OpenROAD, KLayout, Yosys with ABC, g++, Python 3 and, for `make compact-hold-logic` alone, z3. The synthesis, layout, simulation and equivalence tools, their versions
and the step each one runs are in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file, with `ircr.v` as the top |
| `tb/` | the testbench, the fault-injection testbench and their run scripts |
| `model/` | the reference model, the case generator and the table generator |
| `tests/cases/` | cases written by the model (generated, with their generator), the pattern generator's small netlist with its expected fault classes, and the one-line damage to the RTL that `make port-faults-bad` applies |
| `tests/` | tests of our own checks on damaged inputs, of the pattern generator and its checks, the hand-applied survivors of the mutant check, and the port runs (`tests/port_faults.patch`, a patch to a copy of the locked testbench, and `tests/port_faults.sh`) |
| `constraints/` | SDC by mode (releases 1.1, 1.2 and the low-power build), and the 130 MHz grade's in `constraints/ircr_130/` |
| `flow/` | layout scripts, one a stage, and their settings |
| `scripts/` | our own checks, and the records of an ECO's changed nets and mask layers (used by release 1.2's ECO up to release 1.7) |
| `signoff/` | the sign-off configurations of releases 1.1 and 1.2, of the 130 MHz grade, of the low-power build and of the two derivatives, the specification's limits, and the pending list |
| `eco/` | release 1.2's RTL and testbench patches, and the scripts of its metal-only ECO up to release 1.7, which run only at commit 32218e0 and are outside the build and CI |
| `formal/` | module proofs of the low-power build's gates against release 1.3 |
| `dft/` | the stuck-at pattern generator and fault simulator (`dft/atpg/`, C++), the STIL reader and pattern testbench, the fault cross-check and the redundancy proof |
| `grades/` | for release 1.2, the 130 MHz grade, the low-power build and the two derivatives, each one's make settings, RTL patch, layout settings and design file (the memory derivative's fault testbench patch too), and release 1.1's pin placement |
| `doc/` | specification, interface, integration notes, design review, own checks |
| `runs/` | run table, records and the recorded sign-off figures |
| `tools/` | everything that names the tools |
