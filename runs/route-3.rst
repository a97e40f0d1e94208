..
   ===========================================================================
   route-3.rst          run7: scan enable tree and port buffers
   ===========================================================================

=======================================
Run route-3: scan enable tree, run7
=======================================

1. Run
======

Run ``run7`` took run6's placement (``3_place.odb``, RTL ``1ead826``) and
ran the later stages by hand, each with the script of the commit given:
the scan stage with the scan enable tree (``dc8975c``), the tree and hold
stages as in run6, and the global route stage with port buffers
(``286f5b4``), 12 threads for routing. It was not made by ``make``, and
nothing of it is signed off.

2. Results
==========

The scan stage took out the chain of 1,079 buffers that placement repair
had put on scan_en and drove the 14,785 enable pins from 357 tree
buffers. The tree stage gave the same clock figures as run6 (insertion
262.3 ps, skew 45.9 ps, port spread 11.0 ps at SS). The global route stage
inserted 31 input and 92 output port buffers, ended without overflow, and
met setup on global-route parasitics (+13 ps) with 20 hold buffers. The
detailed router converged in 26 minutes (28,883, 5,084, 3,968, 380, 40, 1,
1, 0 violations).

The final stage's extraction read::

    before repair: setup 12.4 ps at SS, hold -6.5 ps at FF, 37 slew and capacitance, 0 route violations

Its repair round added 3 slew and 180 hold buffers, and its detailed route
then stopped twice a minute into the first iteration, once with and once
without the untouched cells locked::

    [ERROR DRT-1231] Pin _163521_/A does not have access point

``_163521_`` is a full adder that the repair did not change. A retry that
took up the cell's wires could not run, because the Tcl error carries only
the message id, and it was removed again.

The scan enable tree's branch buffers had the names of their nets, so the
SPEF's internal nodes of those nets read as buffer pins (STA-1652) and
were dropped. The buffers are named apart from commit ``d62d801`` on.

3. Partial sign-off
===================

Run7's routed database was filled without the repair round and taken
through ``signoff run --only slack,electrical,clocks,parasitics`` with a
configuration that differed from ``signoff/fme.toml`` only in its files.
The shift-mode setup from scan_en to the enable pins, -2.35 ns on run6,
now passes, and so does the port buffer check. What failed:

* slack: hold at FF, -6.5 ps on 30 endpoints (the repair round did not
  run), and the scan_out ports in the shift mode, -1.75 ns at SS.
* electrical: 18 enable pins at up to 331 ps of slew at SS behind the
  BUFx4f leaves of the scan enable tree, and 19 pins at up to 329 ps at
  FF, against 320 ps. The leaves are BUFx6f from commit ``a0306a2``.
* parasitics: the 28 branch nets of the scan enable tree, as above.
* clocks: 61.3 ps of slew at TT on 5 of 14,556 clock pins, against 60 ps
  (run6: 63.7 ps on 9).

4. Next
=======

Route the nets of the cells that abut each new or resized cell again in
the repair round, as well as the changed nets, and route run7's repair
round once more. Placement should leave scan_en to the scan stage, so
that the floorplan check's scan enable trace holds.

5. Not checked
==============

No GDS was written and no whole sign-off run was made of run7.
