# Haddock-IRCR

Haddock-IRCR is an initial-ranging collision resolver for the upstream OFDMA receiver of a remote-PHY node. It
captures the 512 frequency-domain bins of a ranging opportunity from the FFT into one of four buffers, then finds
the modems whose preambles collided there one at a time: it correlates the residual against the known preamble at
64 delay hypotheses, keeps the strongest delay above a threshold, estimates that modem's channel, and subtracts
the regenerated preamble in place, for up to four modems. Results and channel estimates are read over AXI4-Lite,
with an interrupt, and BIST runs from a JTAG TAP. The block is one flat level, `ircr`, on IHP SG13G2 at 115 MHz,
with ten SRAM macros.

<img src="doc/ircr_routed.png" width="480" alt="ircr after routing: capture RAMs in the west column, estimate RAMs in the east column, the residual RAM on the south edge and the preamble table on the north edge">

The picture is the routed layout of release 1.0. The design is signed off.

## Release 1.0

Release 1.0 is commit 9a18e39 (tag `v1.0`). From a clean clone of it with an empty build folder, `make signoff`
gave `SIGNOFF PASS` with every one of our own checks passing, the sign-off command's release run
(`signoff run signoff/ircr.toml --release`) gave `SIGNOFF PASS` with nothing pending, and `make handoff` wrote the
hand-off views with their README (run v1). What is signed off is the filled GDS and its views, at every target
in the table below at once. What stays open, with its reason, is listed under "What is done and what is open".
Later commits change only documents, run records and one build-script fault found after the release (run v1).

## Targets and results

Figures come from run v1, the release, unless another run is named. Its layout equals that of runs s4 and s5.
`runs/runs.rst` lists the runs.

| target | limit | measured | run |
|---|---|---|---|
| core clock, every mode, slow corner (1.08 V, 125 C) | 8.695 ns, setup uncertainty 0.26 ns, 5% OCV | worst setup +1.288 ns (func and bist), +3.628 ns (shift at 40 ns) | v1 |
| hold, slow and fast corners | uncertainty 0.05 ns | worst hold +0.064 ns (fast corner) | v1 |
| port budgets | stream 3.5 ns, AXI4-Lite 7.8 ns, irq 4.3 ns, TAP 20 ns | met, port-register skew 0.097 ns | v1 |
| skew over `clk` and `aclk`, SRAM clock pins included | 0.6 ns | 0.284 ns slow, 0.148 ns fast (own check), 0.162 ns at the registers (sign-off) | v1 |
| four modems resolved | 40,000 cycles | 37,043 cycles (bench, `workload`) | v1 |
| idle standard-cell power | 15% of full load | 10.2% (3.288 of 32.371 mW, typical corner) | v1 |
| static IR drop | 1.6% at peak power (2% at 1.25 times) | VDD 0.43%, VSS 0.43% (sign-off), 0.45% and 0.46% in the hand-off's own IR reports | v1 |
| utilization, aspect, die | 52%, about 1.3:1, die at most 3,058,800 um2 | 51.99%, core 1968.00 x 1515.78 um (1.30:1), die 3,058,705 um2 | v1 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required, with no TopMetal2 drawn but fill | v1 |
| antenna, fill density, DRC, LVS | clean, no waivers | 0 antenna violations, density met on every layer, DRC (main and extra rules) and LVS pass | v1 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no violation (own check) | v1 |
| decap | 4% of standard-cell area | 4.19% | v1 |
| spare cells | about 1.5%, every point within 150 um | 1.55%, farthest point 143.3 um | v1 |
| placed size | about 31,000 cells planned | 59,957 placed cells, with the planned size corrected in the specification (run s1) | s1, v1 |
| testbench, coverage, mutants | self-checking, 90% lines and branches, mutants 26 of 30 and 14 of 20 | nine runs pass on RTL and both netlists, coverage 98.85% lines and 97.48% branches, mutants 26 of 30 and 18 of 20 | b2, v1 |
| equivalence | netlists equal to the RTL | equivalent (the equivalence check on the stitched netlist, and the sign-off command's `equiv` and `rtl`) | p1, v1 |
| BIST on the final netlist | all ten macros pass | the `bist` and `bist_traffic` runs pass on the final netlist, and the fault testbench flags each injected SRAM fault on its own macro alone, on the RTL and the final netlist | v1, b3 |
| metal fill coupling (estimate) | every slack positive | with every fill shape grounded, setup +0.853 ns at slow and hold +0.029 ns at fast | f1 |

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
- constraints for the three modes, synthesis, and the layout flow to a routed, filled GDS with a post-route ECO
  stage that times the layout as sign-off does (run e1)
- the hand-off views with a SPEF for each corner, timing reports of every mode, IR reports of both rails and
  constraints that stand alone, described by a README that `make handoff` writes into the hand-off folder
- `make signoff` from a clean checkout, the release run and `make handoff`, which passed (runs s5, s6 and
  release 1.0, run v1)

The RTL has been frozen since commit da1b601. The outline is frozen at a die of 1988.16 x 1538.46 um
and a core of 1968.00 x 1515.78 um, and the limits hold the die area.

Open:

- The sign-off bench still leaves six mutants alive (four in the BIST collars and the TAP's fail flags, the
  preamble RAM's gate enable, the BIST gate's test input). They need a look inside the block, which the
  sign-off bench may not take. The fault testbench catches all six (`make test-faults-survivors`, run b3).
- SRAM macros are the kit's black boxes in DRC and LVS.
- The Liberty views carry the functional mode only and leave out the exceptions between clocks, which the
  integration notes list with what the chip does instead.
- The fill's coupling is an estimate (run f1), not part of the signed-off timing, and IR drop was not estimated
  with fill, since the fill touches neither rail.
- Glitch power is not counted, and 1,045 of 16,644 points of the sign-off command's RTL comparison rest on
  random simulation.
- Scan capture (`scan_en` low with `test_mode` high) is not a mode of the constraints and was never timed. The
  changes of `scan_en` and `test_mode`, which every mode holds constant, were not timed as paths either.

## Building and testing

`make ci` is the test command, and `.ci/run` installs what it needs and calls it. It runs the model's self-check,
checks that the generated tables and cases match the committed ones, runs the fault-injection testbench on the
RTL, runs the sign-off command on the lock,
design, bench, mutants and coverage, takes the design through synthesis, floorplan, grid, global placement and
scan stitching with the placement and floorplan checks, runs the floorplan and TopMetal2 checks once on damaged
inputs, proves the stitched netlist equal to the RTL, and runs the early sign-off on the placed layout.

`make final` continues through routing and the post-route ECO stage to the final database, `make fill` and
`make handoff` to the filled GDS and the hand-off views (LEF, Liberty and SPEF for each corner, LVS netlist, SDC,
spare-cell map), and `make signoff` rebuilds all of it and runs the sign-off command and our own checks
(`make own-checks`, `make check-tm2`). `make test` and `make test-fourstate` run the testbench alone,
`make test-faults` the fault-injection testbench, and `make fill-coupling` the fill estimate.

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed
off. It also needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow's platform files under `$FLOW_HOME`,
Verilator, OpenROAD, KLayout and Python 3. The synthesis, layout, simulation and equivalence tools, their versions
and the step each one runs are in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file, with `ircr.v` as the top |
| `tb/` | the testbench, the fault-injection testbench and their run scripts |
| `model/` | the reference model, the case generator and the table generator |
| `tests/cases/` | cases written by the model (generated, with their generator) |
| `tests/` | tests of our own checks on damaged inputs, and the hand-applied survivors of the mutant check |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one a stage, and their settings |
| `scripts/` | our own checks |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, design review, own checks |
| `runs/` | run table, records and the recorded sign-off figures |
| `tools/` | everything that names the tools |
