===================
v8: release 1.6
===================

Release 1.6 is commit bac7655. A fresh clone of it, with an empty build folder, built the five layouts as the
first two steps of ``make signoff`` do, then wrote the patterns and the hand-off views and ran the pattern runs,
the checks and the what-if estimates, with ``HANDOFF_RUN``, ``ECO_RUN`` and ``GRADE_RUN`` naming this run. The
layouts ran at 8 threads, the pattern generator at 4:

==================================================================  ==========  ==============
command                                                             time        result
==================================================================  ==========  ==============
``make final fill handoff-views eco-views eco-handoff``             20.8 min    passed, exit 0
``make -j 3 grade-130-build grade-lp-build grade-compact-build``    11.4 min    passed, exit 0
``make -j 3 scan-patterns``                                         7.4 min     passed, exit 0
``make handoff``                                                    0.3 min     passed, exit 0
``make scan-test DFT_BUILD_JOBS=5 DFT_JOBS=2 REDUNDANT_JOBS=2``     26.1 min    5 passed, 0 failed
``make scan-what-if``                                               4.9 min     passed, exit 0
==================================================================  ==========  ==============

The sign-off command did not run here. ``make signoff`` ran on commit 5bd63d8 (run v7), and the commits between
add the manufacturing test's files and targets, CI steps, documents and the hand-off README's rows, and no other
file that ``make signoff`` reads. The final DEF, filled GDS and final netlist of all five builds are
byte-identical to runs v6 and v7 (15 files by SHA-256), and each build's ``patterns.stil``, ``faults.txt`` and
``coverage.rpt`` to run t1's. ``make handoff`` copied the three into each build's hand-off folder, which now
holds 41 files, and the hand-off README lists them. The verdict lines::

  scan-patterns: in every build the generator's replay of three patterns agreed with its STIL file
  release 1.1:   patterns: 1261 passed, 0 failed     cross-check: 403 passed, 0 failed
                 ircr: redundant sample 834: 834 confirmed, 0 refuted, 0 undecided; detected sample 20: 20 testable
  release 1.2:   patterns: 1263 passed, 0 failed     cross-check: 403 passed, 0 failed
                 drop_irq: redundant sample 834: 834 confirmed, 0 refuted, 0 undecided; detected sample 20: 20 testable
  release 1.3:   patterns: 1375 passed, 0 failed     cross-check: 403 passed, 0 failed
                 ircr_130: redundant sample 714: 714 confirmed, 0 refuted, 0 undecided; detected sample 20: 20 testable
  release 1.4:   patterns: 1301 passed, 0 failed     cross-check: 403 passed, 0 failed
                 ircr_lp: redundant sample 725: 725 confirmed, 0 refuted, 0 undecided; detected sample 20: 20 testable
  release 1.5:   patterns: 1363 passed, 0 failed     cross-check: 403 passed, 0 failed
                 ircr_compact: redundant sample 3543: 3543 confirmed, 0 refuted, 0 undecided; detected sample 20: 20 testable
  scan-test: 5 passed, 0 failed

The pattern counts in these lines include the chain test, and the cross-check's count includes three fault-free
reference runs.

Coverage
========

Faults on every signal pin of every standard cell and on every port bit, uncollapsed:

=====  =======  =======  ===  ======  ======  =====  =============  ==============
build  faults   DT       PT   UD      AU      ND     test coverage  fault coverage
=====  =======  =======  ===  ======  ======  =====  =============  ==============
1.1    413,814  385,778  485  14,082  12,684  785    96.51%         93.22%
1.2    413,814  385,828  493  13,896  12,813  784    96.48%         93.24%
1.3    420,818  393,022  474  14,042  12,524  756    96.62%         93.39%
1.4    414,362  386,329  521  13,883  12,842  787    96.47%         93.23%
1.5    416,166  384,877  520  16,497  12,865  1,407  96.30%         92.48%
=====  =======  =======  ===  ======  ======  =====  =============  ==============

Collapsed by equivalence, the figures that the 95% bar counts:

=====  =======  =======  ===  ======  =====  ===  =============  ==============
build  faults   DT       PT   UD      AU     ND   test coverage  fault coverage
=====  =======  =======  ===  ======  =====  ===  =============  ==============
1.1    293,988  276,182  430  11,221  5,784  371  97.67%         93.94%
1.2    293,926  276,188  434  11,089  5,840  375  97.65%         93.97%
1.3    302,694  285,092  419  11,123  5,767  293  97.78%         94.18%
1.4    293,697  275,564  446  11,135  6,218  334  97.52%         93.83%
1.5    293,843  273,010  457  13,315  6,246  815  97.32%         92.91%
=====  =======  =======  ===  ======  =====  ===  =============  ==============

Every build is over the bar. The collapsed faults by class and reason:

================  =======  =======  =======  =======  =======
class and reason  1.1      1.2      1.3      1.4      1.5
================  =======  =======  =======  =======  =======
AU constraint     41       41       42       118      37
AU macro          3,350    3,350    3,360    3,722    3,814
AU nonscan        1,328    1,370    1,300    1,312    1,329
AU xsource        1,065    1,079    1,065    1,066    1,066
DT capture        233,897  233,903  242,723  233,193  230,206
DT chain          28,201   28,200   28,374   28,114   28,275
DT chain-implied  14,016   14,017   13,919   14,194   14,467
DT sequential     68       68       76       63       62
ND aborted        371      375      293      334      815
PT chain          430      430      419      446      447
PT possible       0        4        0        0        10
UD blocked        464      448      464      464      432
UD redundant      713      713      572      625      3,049
UD tied           7,020    7,008    7,049    7,020    7,016
UD unused         3,024    2,920    3,038    3,026    2,818
================  =======  =======  =======  =======  =======

Fill and decap cells carry no faults. Tie cells, the spare cells and their ties are in the list, and the spare
cells' faults are unused or tied. The compact derivative's redundant faults sit mostly behind its 22 bank gates,
which follow their enables in capture while synthesis kept the enable multiplexers (run t1).

Patterns, tester time and run times
===================================

The tester time counts 2L + N (L + 2) + L cycles of 40 ns (chain test, N loads and captures, last unload). The
generator ran three builds side by side at 4 threads each, so its times include that load. The pattern run read
the STIL file and played it in the four-state simulator at one thread:

=====  ========  =============  =============  =========  ========================  =======  ===================  =================
build  patterns  longest chain  tester cycles  at 25 MHz  generator time            threads  strobes played       read + simulation
=====  ========  =============  =============  =========  ========================  =======  ===================  =================
1.1    1,260     668            846,204        33.85 ms   172 s (135 s chain test)  4        5,739,604, 0 misses  26 + 107 s
1.2    1,262     668            847,544        33.90 ms   169 s (129 s chain test)  4        5,748,164, 0 misses  29 + 101 s
1.3    1,374     668            922,584        36.90 ms   163 s (132 s chain test)  4        6,263,914, 0 misses  27 + 109 s
1.4    1,300     669            874,307        34.97 ms   181 s (148 s chain test)  4        5,932,052, 0 misses  29 + 102 s
1.5    1,362     669            915,909        36.64 ms   243 s (145 s chain test)  4        6,301,334, 0 misses  32 + 113 s
=====  ========  =============  =============  =========  ========================  =======  ===================  =================

Cross-check and redundancy proof
================================

Faults were drawn with seed 1. A detected fault ran its detecting pattern alone (a chain-test fault twice, from
every flop at 0 and at 1) and an undetected one the 32 patterns of the set that the cross-check report names.
Two simulator runs went side by side at one thread each in every build, and the five builds ran side by side. The
redundancy proof took every fault that the generator calls redundant (uncollapsed) and 20 detected faults:

=====  ====================================  ==============================  ====================  =============================================
build  sample                                verdicts                        simulator runs, time  redundancy proof
=====  ====================================  ==============================  ====================  =============================================
1.1    200 DT of 385778, 200 AU/ND of 13469  faults agreed 400, disagreed 0  428, 17 min           834 of 834 confirmed, 20 DT testable, 205 s
1.2    200 DT of 385828, 200 AU/ND of 13597  faults agreed 400, disagreed 0  428, 18 min           834 of 834 confirmed, 20 DT testable, 204 s
1.3    200 DT of 393022, 200 AU/ND of 13280  faults agreed 400, disagreed 0  428, 17 min           714 of 714 confirmed, 20 DT testable, 209 s
1.4    200 DT of 386329, 200 AU/ND of 13629  faults agreed 400, disagreed 0  428, 18 min           725 of 725 confirmed, 20 DT testable, 178 s
1.5    200 DT of 384877, 200 AU/ND of 14272  faults agreed 400, disagreed 0  432, 18 min           3543 of 3543 confirmed, 20 DT testable, 294 s
=====  ====================================  ==============================  ====================  =============================================

Design changes, estimated
=========================

``make scan-what-if`` asks the generator's search on release 1.1 what two changes would add. A test-mode bypass of
the macros (their outputs controllable and their inputs observed in capture) makes 10,608 more faults testable
(4,411 collapsed), for a test coverage of about 99.14% uncollapsed and 99.21% collapsed. Putting every flop outside
the chains on a chain adds 95 (81 collapsed), 97.68% collapsed, since most of those flops are the TAP's and BIST's
on ``tck``. Both are search results, not fault-simulated, and neither change is built.

Not run: the sign-off command on this commit (run v7 ran ``make signoff`` on 5bd63d8), and the CI's steps, which
passed on a clean clone of bac7655 (17 steps, 7.6 minutes).
