..
   ===========================================================================
   release-2.rst        Release 1.0 run on run10
   ===========================================================================

==============================
Run release-2: release 1.0
==============================

1. Run
======

Release 1.0 is built from run10's routed database (runs/signoff-3.rst).
After the ``make signoff`` that gave SIGNOFF PASS, the same clone, at
commit ``6b4a95f`` with the ``runs/signoff.csv`` that this make run had
just written, ran ``signoff run signoff/fme.toml --release``. It took
1,859 s and gave::

    SIGNOFF PASS fme: 30 passed; not applicable: frozen, antenna, levels,
    faults

2. Result
=========

Every check passed or had nothing to judge (frozen: nothing is frozen;
antenna: the kit has no antenna rules; levels: no hardened block inside;
faults: none listed). With the release bars, ``record`` compared the run's
16 figures with runs/signoff.csv and passed all 16, and ``rebuilt`` held
the committed ``views/fme.lef`` and ``views/fme_{WC,TC,BC}.lib`` equal to
what make built. The figures equal those of the sign-off run
(runs/signoff-3.rst): setup at SS +13.8 ps, hold at FF +2.2 ps, 223.1 mW,
DRC 0, LVS pass.

Release 1.0 is therefore the signed-off database of run10 at commit
``6b4a95f``.

3. Views
========

``make views`` built from this database, and read back in fresh
sessions: GDS (the banks are abstract in this kit and stand in the GDS as
empty cells of their name), LEF abstract, netlists with and without
supply pins, SPEF, SDC for ``func`` and ``shift``, and a Liberty model
for WC, TC and BC, each corner written in a session of its own. All 12
read-back checks passed. The LEF abstract and the three Liberty models
are committed in ``views/`` (``6b4a95f``), where sign-off's rebuilt check
holds them equal to what make builds. Figures through the banks rest on
their typical-only model and are estimates.

4. Exit criteria
================

* Sign-off at every target on the seven-layer stack: met, SIGNOFF PASS
  in run10's second ``make signoff`` and in this release run.
* No shape on M8, M9, V7 or V8: met, ``scripts/check_gds_layers.py`` on
  the GDS that sign-off judged (0 shapes), in both of run10's
  ``make signoff`` runs; its test (16 cases) fails on a GDS with a shape
  on each of those layers alone and on all four.
* The reduced set-up from the installed kit with no hand-edited file:
  met, ``make platform`` in the clean clone and the platform test (the
  derived platform clean, 16 of 16 damaged copies caught) in run10's
  ``make signoff``.
