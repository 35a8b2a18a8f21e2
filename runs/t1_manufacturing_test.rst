=====================================================
t1: the manufacturing test's generator and its checks
=====================================================

Our stuck-at pattern generator and fault simulator (``dft/atpg``) ran on the five builds' final netlists, each
byte-identical to run v6's, and the four-state simulator checked its patterns and verdicts. Every fault found by
a check on the way is listed here with its fix. The figures of the final set are in run v8, which rebuilt them
from the release commit.

First runs
==========

The first end-to-end run on release 1.1 found 413,814 faults (293,988 collapsed) and reached a collapsed test
coverage of 92.26% in 6 minutes at 4 threads, 358 s of it in the chain test. An event-driven chain test against
a stored good machine brought the run to about 2 minutes.

The specification's review (T1 in the design review) showed why the coverage was low. A fault that stops a flop's
clock leaves it at its power-up state, which the three-valued chain test keeps unknown, so about 14,000
collapsed clock faults read as possibly detected. The chain test now runs again from all flops at 0 and at 1, and
a fault seen in both counts as ``chain-implied``: 14,016 collapsed faults in release 1.1, and 97.60% after it.
The review's T3 made the resets free inputs of the capture, since every register resets synchronously and test
mode takes the ports past the synchronizers. The generator also showed that no flop's clear pin reaches a reset
port (4,865 flops tie it high, the 116 spare flops low, and the TAP's 57 flops take ``trst_n``), so a reset
capture would detect nothing more and none is generated.

Four-state checks and what they found
=====================================

Every pattern set that the generator wrote on the way (about 2,200 patterns before compaction, 1,260 to 1,386
after) played on its netlist with no miss. The cross-checks disagreed on a few faults, each a fault of ours:

=========================================  ======================================  =============================
fault, build                               generator said, simulator saw           fix
=========================================  ======================================  =============================
three scan flops' ``SCE`` stuck-at-0,      ND (disturbs shift); detected, about    shift-disturbing faults
release 1.1; ``rebuffer7718/A``            10,000 known misses                     graded by a cycle-by-cycle
stuck-at-1 (``scan_en`` tree), 1.5;                                                simulation of whole patterns
``load_slew7653`` stuck-at-0, 1.1
``_094842_/C`` stuck-at-1, 1.4;            ND (search aborted); detected by a      compaction's last pass grades
``_061969_/A1`` stuck-at-1, 1.2            later pattern of the same set           every fault still without a
                                                                                   test
chain-implied faults of the small case     seen from all flops at 0, unknown from  the testbench applies the
                                           all at 1                                first vector's values before
                                                                                   it starts, data before clocks
=========================================  ======================================  =============================

The sequential grading turned the 62 to 76 collapsed faults per build that disturb shift into ``DT sequential``,
each seen in the unload of pattern 1, and the last pass moved 85 to 271 collapsed aborted faults per build to
detected. The four faults named above are now detected in both tools alike.

The redundant verdicts
======================

A second tool proved each redundant verdict again by SAT on the relaxed frame (``dft/check_redundant.py``, with
Yosys and ABC). On the generator's output of 10:50 it refuted 56 of 6,807. In 31 the search had claimed a complete
search where a test exists: a frontier gate was dropped after another gate's successful path search left its
marks, and a gate whose side input was known in the good machine but unknown in the faulty one ended the branch.
In 25 the fault (a scan flop's ``SCE`` stuck-at-0) can be tested only with ``scan_en`` high in capture, which the
last relaxation had kept low. With both fixed, 31 faults became detected and 25 AU (``constraint``), 64 collapsed
faults of the compact derivative now end at the backtrack limit as ND, and the proof confirms every redundant
fault of all five builds (run v8).

The compact derivative has about five times the others' redundant faults (3,049 collapsed against 572 to 713). Its
22 bank gates take ``scan_en`` on their test input, and synthesis kept the enable multiplexer in front of their
registers, so in capture a register clocks only while its multiplexer selects new data, and the hold side of the
multiplexer can never be seen. 2,453 of the 3,128 counted before the search was mended reach only flops behind such
a gate (for example ``u_peak.held_i``, the strip's preamble stages and the register block's settings), and the proof
confirms them.

What was not checked
====================

The cross-check runs an undetected fault over 32 patterns, not the whole set, and a detected fault over its own
pattern alone. The sequential grading covers the first 80 patterns; every fault it took was seen in pattern 1.
The what-if estimates count a fault as gained when a search on the changed frame finds a test, without
fault-simulating it.
