..
   ===========================================================================
   signoff-4.rst        run11 and run12: a clean make signoff that repeats
   ===========================================================================

==================================================
Run signoff-4: run12, SIGNOFF PASS from one make
==================================================

1. Runs
=======

Since ``056fc68`` every layout stage runs under ``setarch -R`` (address
randomization off), and since ``1b4d0cc`` the final stage reads the
extracted SPEF before the constraints. Two clean builds followed, each a
fresh clone with an empty build folder and one command::

    make -j4 signoff RECORD=1

with the Makefile's pinned thread counts (LAYOUT_THREADS 6,
ROUTE_THREADS 12, THREADS 4). No step was taken by hand and no file was
changed during either run.

* ``run11``, a clone of ``1b4d0cc`` (the views of run10 committed), ended
  with::

      SIGNOFF FAIL fme (not signed off): 28 passed; failed: rebuilt;
      not applicable: frozen, antenna, levels, faults, record

  Every check but ``rebuilt`` passed, and so did every own check: the
  committed views were run10's, whose routing run11 did not repeat.
  Run11's LEF abstract and Liberty models were committed as they were
  built (``5b6a4e5``).

* ``run12``, a clone of ``5b6a4e5`` at the same path as run11's clone
  but for one letter, ended with::

      SIGNOFF PASS fme: 29 passed; not applicable: frozen, antenna,
      levels, faults, record

  Every own check passed too. ``rebuilt`` held the committed LEF abstract
  and the three Liberty models equal to run12's (0 entries differ), and
  every figure of sign-off's report equals run11's.

runs/signoff.csv holds run12's figures, and signoff/pending is empty.

2. Repetition
=============

The stage databases of run11 and run12 were written as DEF and compared
after the scan stage and after the hold stage, and the final stage's own
DEF (after the Vt round and fill) was compared too: all three were equal
but for the date line. The global route reports (usage on every layer),
the route summaries and the lists of Vt swaps were equal too. The synthesized netlists differ only in the checkout folder that
Yosys writes into each cell's source attribute. Run10, built without
``setarch -R``, had the same placed database and the same tree figures,
but its scan stage hung the scan_en repeaters differently, and its
routing, extraction and views followed from there.

3. Stage times
==============

The wall time of each stage, from the times of the stage databases, is
given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - Stage
     - run11
     - run12
     - Note
   * - platform, synthesis
     - 202 s
     - 224 s
     - 91,861 cells
   * - floorplan
     - 32 s
     - 32 s
     -
   * - placement
     - 1,104 s
     - 1,221 s
     - run11's placed DEF equal to run10's
   * - scan
     - 180 s
     - 136 s
     - DEF equal between run11 and run12
   * - tree
     - 563 s
     - 551 s
     -
   * - hold
     - 329 s
     - 370 s
     - 5,575 hold buffers; DEF equal
   * - global route
     - 1,417 s
     - 1,724 s
     - 0 overflow; usage equal
   * - detailed route
     - 1,914 s
     - 2,006 s
     - 0 violations
   * - final (extraction, Vt round, fill, extraction)
     - 291 s
     - 411 s
     - setup at SS +5.7 -> +16.2 ps by 26 swaps; DEF equal
   * - GDS
     - 128 s
     - 194 s
     -
   * - views and read-back
     - 215 s
     - 263 s
     - 12 read-back checks pass
   * - sign-off and own checks (in parallel)
     - 1,781 s
     - 1,952 s
     - run11 failed rebuilt only; run12 passed
   * - whole run
     - 8,156 s
     - 9,084 s
     - run11 03:26:08 to 05:42:04, run12 05:16:47 to 07:48:11

Run12 started while run11's sign-off was running, and the two shared the
machine during run12's synthesis and placement. A CI run of ``1b4d0cc``
(655 s, passed) shared it during run11's placement.

4. Violation classes, run6 to run12
===================================

The next table follows each class of miss from run6's sign-off
(runs/signoff-1.rst) through run10's (runs/signoff-3.rst) to run12's.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 18 14

   * - Class
     - run6
     - run10
     - run12
     - Record
   * - Shift setup, scan_en to SE pins
     - -2.35 ns at SS (chain of 1,080 buffers)
     - +0.821 ns at SS
     - +0.821 ns at SS
     - sdc-1
   * - Shift output setup, scan_out
     - about -1.5 ns at SS
     - +5.38 ns at SS
     - +5.36 ns at SS
     - sdc-1
   * - sdc, constrained, exceptions, crossings
     - failed
     - pass (23, 19, 3, 8 items)
     - pass (23, 19, 3, 8 items)
     - sdc-1
   * - Clock slew at TT
     - 63.7 ps, 9 of 14,556 pins
     - 28.9 ps
     - 29.7 ps
     - cts-3
   * - Slew at SS
     - 7 pins, worst 401.7 ps
     - none over 320 ps, worst 303.5 ps
     - none over 320 ps, worst 318.6 ps
     - eco-1
   * - Port buffers
     - 38 ports without one
     - 0
     - 0
     - route-4
   * - Floorplan check, scan_en trace
     - 15 flops behind more than 64 buffers
     - 16 of 16
     - 16 of 16, deepest SE path 6 buffers
     - route-4
   * - Routed ECO stage
     - stopped on DRT-1231 (run7)
     - Vt swaps only, no route, unattended
     - Vt swaps only, no route, unattended
     - eco-1
   * - Setup at SS, functional
     - +9.5 ps
     - +13.8 ps
     - +16.2 ps
     - eco-1
   * - Hold at FF
     - +1.0 ps
     - +2.2 ps
     - +2.2 ps
     - this record

5. Worst paths
==============

* Setup at SS, ``func``: +16.2 ps from
  ``g_argmin[3].g_late.u_argmin.step[1]$_SDFFE_PP0P_/QN`` into
  ``g_argmin[3].g_late.u_argmin.survivors[11]$_DFF_P_/D``, the argmin's
  step register into its survivors, the class of run8's miss and run10's
  worst path. The final stage's Vt round took setup at SS from +5.7 to
  +16.2 ps with 26 swaps to SLVT, none undone for hold.
* Setup at SS, ``shift``: +0.821 ns, core_rst_n to the reset
  synchronizer (the 943 ps reset bound); scan_en to ``scan_out[7]``
  +5.36 ns.
* Hold at FF: +2.2 ps in both modes, desc_data[20] to
  ``u_sequencer.queue[0][64]$_DFFE_PP_/D``, an input port path of the
  region descriptor queue. The final stage, which now reads the SPEF
  before the constraints, read +2.9 ps on the same database.

6. Other figures
================

The main figures of run12 are given in the next table.

=================================  ==========================================
Figure                             run12
=================================  ==========================================
bench, gatesim                     16 of 16 runs, 24 of 24, 320 cycles a region
coverage, mutants                  100% lines and branches, 30 of 30, 16 of 20
synthesized cells                  91,861 (88,111 without buffers and ties)
routed cells                       107,144, 14,771.6 um2, 53.6% of the core
die                                246.24 x 164.16 um, 40,422.8 um2
wire                               557,402 um, 948,749 vias
clock at TT                        slew 29.7 ps
power (workload, TT)               223.1 mW, 2.83 mW leakage
hold at SS, TT, FF (func)          +25.2, +12.6, +2.2 ps
setup at TT, FF (func)             +134.7, +184.0 ps
slew at SS                         318.6 ps at worst (_141393_/A1), none over
static drop                        VDD 2.16% (15.2 mV), VSS 1.82% (12.7 mV)
DRC, LVS                           0 violations, pass
views                              LEF and three Liberty models equal
=================================  ==========================================

Own checks, all passed: floorplan and scan (16 of 16, chains of 2,064 to
2,065 flops on core_clk and 102 on reg_clk, deepest scan_en path 6
buffers), GDS layers (0 shapes on M8, M9, V7, V8), scan shift simulation
of the final netlist (8 chains, 0 wrong bits), clock check (insertion
289.6/226.1/192.2 ps and skew 74.2/62.1/56.7 ps at SS/TT/FF, core_clk
port spread 12.8 ps at SS), SLVT share 8.9% (9,513 of 107,144 cells),
outline, four-state check, platform test (16 of 16 damaged copies
caught) and GDS layer test (16 cases).

The routed layout of run12 is in route-6.png, and route-6-small.png is
the README's picture with the pins marked.

7. Not checked
==============

Antennas are not judged (the kit's LEF has no antenna rules). Sign-off's
DRC reads 85 of the die's 425 windows (its own note). The bank model is
typical only, so power and timing through the banks are estimates. The
mutant survivors are those of runs/mutants-2.rst. Two clean builds were
compared; whether a third build on another machine, or in a checkout
folder whose path has another length, repeats them was not tried.
