====================================
m1: window separation from the model
====================================

``python3 model/separation.py`` at commit 8f84a26 (77 s on two processes) placed two modems, gains 1000 and 700,
at each separation from 1 to 63 hypotheses, six random placements each, and resolved them with every estimator
window. The design specification's section on separation carries its table.

The run was meant to give one number a window, the separation that the window resolves. It showed a second
effect: windows of 16 bins and wider report a false third modem at multiples of ``512/W`` hypotheses from a
leaking modem, because the leak is subtracted as a staircase. With two modems 10 apart and a 64-bin window the
false modem came 15.5 dB below the second. The case ``close_wide`` keeps that outcome (count 3), and
``close_clean`` (15 apart, count 2) covers the window working as intended.

What followed: the specification explains the images, and ``WINDOW`` now resets to 3 (8 bins), which resolves
modems 12 or more hypotheses apart with no false report; the pair average that the plan started from resolves
only 53 or more.
