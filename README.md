# Haddock-IRCR

Haddock-IRCR is an initial-ranging collision resolver for the upstream OFDMA receiver of a remote-PHY node. It
captures the 512 frequency-domain bins of a ranging opportunity from the FFT into one of four buffers, then finds
the modems whose preambles collided there one at a time: it correlates the residual against the known preamble at
64 delay hypotheses, keeps the strongest delay above a threshold, estimates that modem's channel, and subtracts
the regenerated preamble in place, for up to four modems. Results and channel estimates are read over AXI4-Lite,
with an interrupt, and BIST runs from a JTAG TAP. The block is one flat level, `ircr`, on IHP SG13G2 at 115 MHz,
with ten SRAM macros.

<img src="doc/ircr_routed.png" width="480" alt="ircr after routing: capture RAMs in the west column, estimate RAMs in the east column, the residual RAM on the south edge and the preamble table on the north edge">

The picture is the routed layout of run s2. The design is signed off: `make signoff` from a clean checkout of
commit 8fc22c4 gave `SIGNOFF PASS` and every one of our own checks passed (run s3). Later commits change only
documents, CI and the hand-off folder's contents.

## Targets and results

Figures come from run s2 at commit 8fc22c4 unless another run is named; `runs/runs.rst` lists the runs.

| target | limit | measured | run |
|---|---|---|---|
| core clock, every mode, slow corner (1.08 V, 125 C) | 8.695 ns, setup uncertainty 0.26 ns, 5% OCV | worst setup +1.181 ns (func and bist), +3.542 ns (shift at 40 ns) | s2 |
| hold, slow and fast corners | uncertainty 0.05 ns | worst hold +0.071 ns (fast corner) | s2 |
| port budgets | stream 3.5 ns, AXI4-Lite 7.8 ns, irq 4.3 ns, TAP 20 ns | met; port-register skew 0.067 ns | s2 |
| skew over `clk` and `aclk`, SRAM clock pins included | 0.6 ns | 0.269 ns slow, 0.120 ns fast (own check); 0.135 ns at the registers (sign-off) | s2 |
| four modems resolved | 40,000 cycles | 37,043 cycles (bench, `workload`) | s2 |
| idle standard-cell power | 15% of full load | 9.9% (3.196 of 32.233 mW, typical corner) | s2 |
| static IR drop | 1.6% at peak power (2% at 1.25 times) | VDD 0.43%, VSS 0.45% | s2 |
| utilization, aspect | 52%, about 1.3:1 | 51.98%, core 1968.00 x 1515.78 um (1.30:1) | s2 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required; no TopMetal2 drawn but fill | s2 |
| antenna, fill density, DRC, LVS | clean, no waivers | 0 antenna violations, density met on every layer, DRC and LVS pass | s2 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no violation (own check) | s2 |
| decap | 4% of standard-cell area | 4.20% | s2 |
| spare cells | about 1.5%, every point within 150 um | 1.55%, farthest point 144.4 um | s2 |
| placed size | about 31,000 cells planned | 59,926 placed cells; the planned size is corrected in the specification (run s1) | s1, s2 |
| testbench, coverage, mutants | self-checking; 90% lines and branches; 26 of 30 and 14 of 20 | nine runs pass on RTL and both netlists; coverage 98.85% lines, 97.48% branches; mutants 26 of 30 and 18 of 20 | b2, s2 |
| equivalence | netlists equal to the RTL | equivalent (the equivalence check on the stitched netlist, and the sign-off command's `equiv` and `rtl`) | p1, s2 |
| BIST on the final netlist | all ten macros pass | the `bist` and `bist_traffic` runs pass on the final netlist from three random starts and all ones | s2 |

Where a figure rests on models, it says so here. The SRAM macros are the kit's black boxes in DRC and LVS. The
RC extraction rules of the kit are nominal only, and sign-off scales them by 1.12 and 0.88 for the slow and fast
corners. Power is from a run without cell delays, so glitch power is not counted.

## What is done and what is open

Done: the specification (`doc/plan.rst`), the interface specification (`doc/interface.rst`), integration notes,
the design review table (`doc/design_review.rst`) and our own checks (`doc/checks.rst`); a bit-exact reference
model with its cases; the full RTL; the testbench; constraints for the three modes; synthesis; the layout flow to
a routed, filled GDS; the hand-off views; and `make signoff` from a clean checkout, which passed (run s3).

RTL freeze: the RTL has not changed since commit da1b601, and the sign-off run on it asked for no change. The
outline is frozen at a die of 1988.16 x 1538.46 um and a core of 1968.00 x 1515.78 um.

Open:

- Six surviving mutants (`tb/README.rst`): four in the BIST collars, which fault-free SRAM models cannot expose
  from the ports, one power-only clock-gate enable and one test-mode-only gate input.
- The kit's extra DRC rules were not run: the sign-off command leaves them out on a design of over 10,000 cells.
- The hand-off SPEF is one file from the kit's single RC model; the Liberty views leave out exceptions with
  `-through` or `-to`; the hand-off SDC sources the sign-off command's helper by absolute path.
- Timing and IR were signed off without the metal fill's coupling.

## Building and testing

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the model's self-check,
checks that the generated tables and cases match the committed ones, runs the sign-off command on the lock,
design, bench, mutants and coverage, takes the design through synthesis, floorplan, grid, global placement and
scan stitching with the placement and floorplan checks, runs the floorplan and TopMetal2 checks once on damaged
inputs, proves the stitched netlist equal to the RTL, and runs the early sign-off on the placed layout.

`make final` continues to the routed database, `make fill` and `make handoff` to the filled GDS and the hand-off
views (LEF, Liberty for each corner, LVS netlist, SPEF, SDC), and `make signoff` rebuilds all of it and runs the
sign-off command and our own checks (`make own-checks`, `make check-tm2`). `make test` and `make test-fourstate`
run the testbench alone.

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed
off. It also needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow's platform files under `$FLOW_HOME`,
Verilator, OpenROAD, KLayout and Python 3. The synthesis, layout, simulation and equivalence tools, their versions
and the step each one runs are in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `ircr.v` is the top |
| `tb/` | the testbench and its run script |
| `model/` | the reference model, the case generator and the table generator |
| `tests/cases/` | cases written by the model (generated, with their generator) |
| `tests/` | tests of our own checks on damaged inputs |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one a stage, and their settings |
| `scripts/` | our own checks |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, design review, own checks |
| `runs/` | run table, records and the recorded sign-off figures |
| `tools/` | everything that names the tools |
