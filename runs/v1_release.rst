===================
v1: release 1.0
===================

Release 1.0 is commit 9a18e39. A fresh clone of it, with no build folder, ran three commands one after another
(script: make signoff, then the release run of the sign-off command, then make handoff), with
``HANDOFF_RUN="release 1.0 (run v1)"`` so that the hand-off's README names this run:

==========================================================  ============  ==================================
command                                                     time          result
==========================================================  ============  ==================================
``make signoff THREADS=14``                                 42.3 min      passed, exit 0
``signoff run signoff/ircr.toml --release -j 14``           13.7 min      passed, exit 0
``make handoff THREADS=4``                                  0.2 min       passed, exit 0
==========================================================  ============  ==================================

The verdict lines::

  make signoff:  SIGNOFF PASS ircr: 30 passed; not applicable: frozen, rebuilt, levels, faults
                 own-checks: 8 passed, 0 failed
                 8 passed, 0 failed      (own checks on damaged inputs)
                 6 passed, 0 failed      (TM2.bR on the filled GDS)
                 6 passed, 0 failed      (TM2.bR on drawn faults)
  --release:     SIGNOFF PASS ircr: 30 passed; not applicable: frozen, rebuilt, levels, faults
                 note: the kit's extra rules were not run: this is a release of over 10,000 cells

The release report records ``"release": true`` and no check left out, and nothing is pending. The full run
inside ``make signoff`` ran the kit's extra DRC rules, with every report empty, and stands as their record.
Every figure of that run's report equals run s4's except the RTL check's simulation time, so the release
layout is the one signed off in run s4 and rebuilt in run s5.

Figures against the previous runs
=================================

====================================  ============  ============  ============
figure                                s3            s4            v1
====================================  ============  ============  ============
setup slack, slow                     +1.181 ns     +1.288 ns     +1.288 ns
hold slack, fast                      +0.0706 ns    +0.0637 ns    +0.0637 ns
cell area                             832,752 um2   832,813 um2   832,813 um2
placed cells                          59,926        59,957        59,957
IR drop VDD / VSS (sign-off)          0.43/0.45%    0.427/0.429%  0.427/0.429%
power, workload                       48.88 mW      49.03 mW      49.03 mW
====================================  ============  ============  ============

Hand-off excerpts
=================

From ``build/ircr/handoff/`` of this run. The timing reports use the layout tool's extraction, which reads
the slow-corner setup 0.07 ns below the sign-off's (+1.222 against +1.288 ns)::

  func  slow setup: worst slack 1.222 ns, 0 failing ends hold: worst slack 0.270 ns, 0 failing ends 
  func  fast setup: worst slack 3.674 ns, 0 failing ends hold: worst slack 0.066 ns, 0 failing ends 
  shift slow setup: worst slack 3.622 ns, 0 failing ends hold: worst slack 0.270 ns, 0 failing ends 
  shift fast setup: worst slack 4.286 ns, 0 failing ends hold: worst slack 0.066 ns, 0 failing ends 
  bist  slow setup: worst slack 1.222 ns, 0 failing ends hold: worst slack 0.270 ns, 0 failing ends 
  bist  fast setup: worst slack 3.674 ns, 0 failing ends hold: worst slack 0.066 ns, 0 failing ends 

Clock latency of ``clk`` at the slow corner, from the functional report. It includes the SRAM clock pins,
which are tapped early on purpose, and its OCV derates, so its spread is wider than the skew that our own check
measures without derates (0.284 ns)::

  Clock clk
  rise -> rise
      min     max
    0.000   0.000 source latency
    1.211         network latency u_capture_ram_2.u_macro/A_CLK
            1.655 network latency u_capture_ram_0.dout_q[5]$_DFF_P_/CLK
  ---------------
    1.211   1.655 latency
            0.444 skew

IR drop at the workload's peak window (42.76 mW, typical corner), from ``ircr_ir_VDD.rpt`` and
``ircr_ir_VSS.rpt``::

  VDD Drop                                    mV % of supply   limit
  VDD   worst at peak power                5.433       0.453   1.6% (19.2 mV), margin 13.77 mV
  VDD   average at peak power              3.454       0.288
  VDD   worst at 1.25 x peak power         6.791       0.566   2.0% (24.0 mV), margin 17.21 mV
  VSS Drop                                    mV % of supply   limit
  VSS   worst at peak power                5.510       0.459   1.6% (19.2 mV), margin 13.69 mV
  VSS   average at peak power              3.502       0.292
  VSS   worst at 1.25 x peak power         6.888       0.574   2.0% (24.0 mV), margin 17.11 mV

The hand-off's own IR analysis reads 6 to 7% above the sign-off's on the same layout. Its window power is
42.76 mW against the sign-off's 49.03 mW, the gap being sequential power from the two tools' annotation of the
same dump, which was not traced, and yet its drop is higher. Both are far inside the limit.

What the release leaves open
============================

The same list as the README's: SRAM macros are the kit's black boxes in DRC and LVS, the Liberty views carry the
functional mode only and leave out the exceptions between clocks, the fill's coupling is an estimate, glitch
power is not counted, 1,045 points of the RTL comparison rest on random simulation, the six mutants that only a
look inside the block can catch survive the sign-off bench, and scan capture is not a timed mode.

One fault of the build scripts showed after the release: ``make handoff`` ran the ECO stage again, because
the stage copies the routed database with its old date when it has nothing to repair. The result was the same
database, and nothing after it was rebuilt.
