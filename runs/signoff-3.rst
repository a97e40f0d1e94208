..
   ===========================================================================
   signoff-3.rst        run10: one clean make signoff
   ===========================================================================

=========================================
Run signoff-3: run10, one clean sign-off
=========================================

1. Run
======

Run ``run10`` is a clean clone of commit ``b004429`` with an empty build
folder. One command built it and judged it::

    LAYOUT_THREADS=6 ROUTE_THREADS=12 THREADS=4 make -j4 signoff RECORD=1

It ran synthesis to GDS, the hand-off views with their read-back, then
``signoff run signoff/fme.toml --record`` and every own check, with no
step by hand and no script changed during the run. It ended with::

    SIGNOFF FAIL fme (not signed off): 28 passed; failed: rebuilt;
    not applicable: frozen, antenna, levels, faults, record

Every check but ``rebuilt`` passed, and every own check passed. The
committed views were run8's: run10's global route used one track unit
more or less than run8's on four layers, its detailed route differed,
and so did its LEF abstract (M7 obstructions) and 96 to 156 Liberty
entries a corner by more than 1%. Placement, scan, tree and hold
reports were equal to run8's, and so was the placed database (DEF
compared), but the scan stage's database was not: its ``repair_design``
hung the same scan_en tree buffers on other root-net repeaters (nets
net16395 to net16400), and routing followed from there. Run10's LEF abstract and Liberty models
were then copied into ``views/`` by ``make release-views`` and committed
(``6b4a95f``), and the same clone, pulled to that commit, ran
``LAYOUT_THREADS=6 ROUTE_THREADS=12 THREADS=4 make -j4 signoff RECORD=1``
again. Every stage's inputs were unchanged, so no stage ran again; only
sign-off and the own checks ran, and gave::

    SIGNOFF PASS fme: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

runs/signoff.csv holds this second run's figures, and signoff/pending is
empty. The wall time of each stage of the first run, from the stage
databases, is given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Wall time
     - Note
   * - platform, synthesis
     - 190 s
     - 91,861 cells
   * - floorplan
     - 42 s
     -
   * - placement
     - 1,306 s
     - reports equal to run8's
   * - scan
     - 179 s
     - scan_en root repeaters with other loads than run8's
   * - tree
     - 513 s
     -
   * - hold
     - 303 s
     - 5,575 hold cells, reports equal to run8's
   * - global route
     - 1,716 s
     - 0 overflow; track use differs from run8's by one unit on four layers
   * - detailed route
     - 2,038 s
     - 0 violations
   * - final (extraction, Vt round, fill, extraction)
     - 357 s
     - setup at SS -2.3 -> +13.8 ps by 25 swaps, 2 slew misses -> 0
   * - GDS
     - 123 s
     -
   * - views and read-back
     - 232 s
     - 12 read-back checks pass
   * - sign-off and own checks (in parallel)
     - 1,717 s
     - see below
   * - whole run
     - 8,717 s
     - 22:49:34 to 01:14:51

A clean CI run of the same commit (711 s) shared the machine during
placement.

2. Violation classes, run6 to run10
===================================

The next table follows each class of miss from run6's sign-off
(runs/signoff-1.rst) through run8's (runs/signoff-2.rst) to run10's.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 18 14

   * - Class
     - run6
     - run8
     - run10
     - Record
   * - Shift setup, scan_en to SE pins
     - -2.35 ns at SS (chain of 1,080 buffers)
     - +0.824 ns at SS
     - +0.821 ns at SS
     - sdc-1
   * - Shift output setup, scan_out
     - about -1.5 ns at SS
     - +5.36 ns at SS
     - +5.38 ns at SS
     - sdc-1
   * - sdc, constrained, exceptions, crossings
     - failed
     - pass (23, 19, 3, 8 items)
     - pass (23, 19, 3, 8 items)
     - sdc-1
   * - Clock slew at TT
     - 63.7 ps, 9 of 14,556 pins
     - 29.1 ps
     - 29.1 ps
     - cts-3
   * - Slew at SS
     - 7 pins, worst 401.7 ps
     - 2 pins at 323.2 ps
     - none over 320 ps, worst 303.5 ps
     - eco-1
   * - Port buffers
     - 38 ports without one
     - 0
     - 0
     - route-4
   * - Floorplan check, scan_en trace
     - 15 flops behind more than 64 buffers
     - 16 of 16, deepest SE path 6 buffers
     - 16 of 16
     - route-4
   * - Routed ECO stage
     - stopped on DRT-1231 (run7)
     - stopped twice, round left out
     - Vt swaps only, no route, unattended
     - eco-1
   * - Setup at SS, functional
     - +9.5 ps
     - -9.5 ps, 24 endpoints
     - +13.8 ps
     - eco-1

3. Worst paths
==============

* Setup at SS, ``func``: +13.8 ps from
  ``g_argmin[3].g_late.u_argmin.step[1]$_SDFFE_PP0P_/QN`` through three
  placement repair buffers (BUFx6f, BUFx6f, BUFx10 with 20 loads) and 22
  gates into ``g_argmin[3].g_late.u_argmin.survivors[22]$_DFF_P_/D``. The
  launch clock arrives at 281.5 ps, the capture clock through the unit's
  clock gate at 222.5 ps. This is the path class of run8's miss (the
  argmin's step register into its survivors); the Vt round put 10 LVT and
  15 RVT cells of such paths into SLVT.
* Setup at SS, ``shift``: +0.821 ns, core_rst_n to the reset
  synchronizer (the 943 ps reset bound); scan_en to ``scan_out[0]``
  +5.38 ns.
* Hold at FF: +2.2 ps in both modes, desc_data[16] to
  ``u_sequencer.queue[0][60]$_DFFE_PP_/D``.

4. Other figures
================

The main figures of the run are given in the next table.

=================================  ==========================================
Figure                             run10
=================================  ==========================================
bench, gatesim                     16 of 16 runs, 24 of 24, 320 cycles a region
coverage, mutants                  100% lines and branches, 30 of 30, 16 of 20
synthesized cells                  91,861 (88,111 without buffers and ties)
routed cells                       107,144, 14,771.6 um2, 53.6% of the core
die                                246.24 x 164.16 um, 40,422.8 um2
wire                               557,408 um
clock at TT                        slew 28.9 ps
power (workload, TT)               223.1 mW, 2.83 mW leakage
hold at SS, TT, FF (func)          +25.5, +12.2, +2.2 ps
setup at TT, FF (func)             +134.2, +183.9 ps
static drop                        VDD 2.16% (15.2 mV)
DRC, LVS                           0 violations, pass
views                              LEF and three Liberty models equal
=================================  ==========================================

Own checks of both make runs, all passed: floorplan and scan (16 of 16,
chains 2,064 to 2,065 flops on core_clk and 102 on reg_clk), GDS layers
(0 shapes on M8, M9, V7, V8), scan shift simulation of the final netlist
(8 chains, 0 wrong bits), clock check (insertion 289.6/226.1/192.2 ps and
skew 74.2/62.1/56.7 ps at SS/TT/FF, core_clk port spread 12.8 ps at SS),
SLVT share 8.9% (9,512 of 107,144 cells), outline, four-state check,
platform test and GDS layer test. The second run took 1,800 s (01:21:44
to 01:51:39).

The routed layout of run10 is in route-5.png, and route-5-small.png is
the README's picture with the pins marked.

5. Not checked
==============

Antennas are not judged (the kit's LEF has no antenna rules). Sign-off's
DRC reads 85 of the die's 425 windows (its own note). The bank model is
typical only, so power and timing through the banks are estimates. The
mutant survivors are those of runs/mutants-2.rst.
