..
   ===========================================================================
   release-3.rst        Release 1.1 run on run12
   ===========================================================================

==============================
Run release-3: release 1.1
==============================

1. Run
======

Release 1.1 is built from run12's routed database (runs/signoff-4.rst),
the first build that passed sign-off from one clean ``make signoff``.
After that make run, the same clone, at commit ``5b6a4e5`` with the
``runs/signoff.csv`` that the make run had just written, ran
``signoff run signoff/fme.toml --release``. It took 1,992 s and
gave::

    SIGNOFF PASS fme: 30 passed; not applicable: frozen, antenna, levels,
    faults

2. Result
=========

Every check passed or had nothing to judge (frozen: nothing is frozen;
antenna: the kit has no antenna rules; levels: no hardened block inside;
faults: none listed). With the release bars, ``record`` compared the
run's figures with runs/signoff.csv and passed all 16, and ``rebuilt`` held
the committed ``views/fme.lef`` and ``views/fme_{WC,TC,BC}.lib`` equal to
what make built. The figures equal those of the sign-off run: setup at
SS +16.2 ps, hold at FF +2.2 ps, 223.1 mW, DRC 0, LVS pass.

Release 1.1 is therefore the signed-off database of run12 at commit
``5b6a4e5``. Release 1.0 (runs/release-2.rst) is run10's at
``6b4a95f``; the two differ in routing and in the final stage's order of
reading, not in RTL, constraints or floorplan.

3. Views
========

``make views`` built from this database, and read back in fresh
sessions: GDS (the banks are abstract in this kit and stand in the GDS as
empty cells of their name), LEF abstract, netlists with and without
supply pins, SPEF, SDC for ``func`` and ``shift``, and a Liberty model
for WC, TC and BC, each corner written in a session of its own. All 12
read-back checks passed. The LEF abstract and the three Liberty models
in ``views/`` are run11's (``5b6a4e5``), equal to run12's. Figures
through the banks rest on their typical-only model and are estimates.

4. Exit criteria
================

* Sign-off at every target on the seven-layer stack: met, SIGNOFF PASS
  in run12's ``make signoff`` and in this release run.
* No shape on M8, M9, V7 or V8: met, ``scripts/check_gds_layers.py`` on
  the GDS that sign-off judged (0 shapes) in run12's ``make signoff``;
  its test (16 cases) fails on a GDS with a shape on each of those layers
  alone and on all four.
* The reduced set-up from the installed kit with no hand-edited file:
  met, ``make platform`` in the clean clone and the platform test (the
  derived platform clean, 16 of 16 damaged copies caught) in run12's
  ``make signoff``.
