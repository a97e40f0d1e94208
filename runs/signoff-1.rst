..
   ===========================================================================
   signoff-1.rst        First whole sign-off run, run6
   ===========================================================================

==================================
Run signoff-1: sign-off of run6
==================================

1. Runs
=======

``signoff run signoff/fme.toml --record`` ran on run6's routed database
and GDS (runs/route-2.rst) with the shift constraints of commit
``1594bd6`` and gave::

    SIGNOFF FAIL fme (not signed off): 22 passed; failed: slack, clocks,
    electrical, sdc, constrained, exceptions; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

It took about 25 minutes. A trial run of the same database before its
extracted repair, with the earlier shift constraints, had found the same
shift setup miss and, in addition, every scan_out port about 1.5 ns short
and hold at FF 2.8 ps short. After the shift constraints were taken back
(commit ``5cf35cd``) and the scan ports' functional budgets were listed in
``signoff/fme.toml``, ``--only sdc,constrained,exceptions`` passed on the
same database.

2. Passed
=========

The main figures of the run are given in the next table.

==============================  =======================================
Check                           Figure
==============================  =======================================
bench, gatesim                  16 of 16 runs, 320 cycles a region
coverage                        100% of lines, 100% of branches
mutants                         30 of 30, 16 of 20 in control logic
size                            91,861 synthesized cells
placement                       104,576 cells, 53.6% of the core
routing                         567,094 um of wire, no router violation
drc, lvs                        0 violations, every pin on its net
power                           221.9 mW on the workload
ir                              VDD 2.13% (14.9 mV), VSS 1.83%
slack, func                     setup +9.5 ps at SS, hold +1.0 ps at FF
clocks                          latency 245 ps at SS, skew 55 ps,
                                port skew 26 ps
==============================  =======================================

The worst functional setup path at SS runs inside an argmin stage, from
a step register through a 23-load buffer into the survivor registers,
whose gated clock (a lifted gate on a copy of a trunk driver) arrives
33 ps before the launching register's::

    0.2647 ^ g_argmin[7].g_late.u_argmin.step[1]$_SDFFE_PP0P_/CLK
    0.3988 ^ place16999/Y (BUFx10_ASAP7_75t_L)        23 loads
    0.5376 ^ place16994/Y (BUFx3_ASAP7_75t_L)         15 loads
    1.1271 ^ g_argmin[7].g_late.u_argmin.survivors[24]$_DFF_P_/D
    1.1748 ^ g_argmin[7].g_late.u_argmin.survivors[24]$_DFF_P_/CLK
    0.0095   slack (MET)

3. Failed
=========

* slack: setup in the shift mode, -2.35 ns at SS, from scan_en to the SE
  pins. Placement repair had buffered scan_en for slew only, as a chain
  of about 1,080 buffers that took 10 ns at SS. The scan stage now removes
  the chain and builds a binned tree (commit ``dc8975c``), 520 ps at SS
  with placement parasitics.
* clocks: 63.7 ps of slew at TT on 9 of 14,556 clock pins, against 60 ps.
* electrical: 7 pins over the 320 ps slew limit at SS (worst 401.7 ps on
  a chain link), and 38 ports without a buffer. The global route stage
  now buffers the ports, and the final stage's repair round also repairs
  slew (commit ``286f5b4``).
* sdc, constrained, exceptions: the shift constraints of ``1594bd6``
  timed scan_en against each endpoint's clock, with two false paths that
  matched nothing and left crossings unbounded, and the scan ports had no
  functional budget. Both were changed afterwards, as above.

4. Own checks
=============

On run6's databases: ``scripts/check_vt_share.tcl`` passed (SLVT 8.4% of
104,576 cells), ``scripts/check_outline.tcl`` passed (3:2, 46.2% starting
utilization), ``scripts/check_gds_layers.py`` passed, the scan shift
simulation of the final netlist passed (8 chains, none wrong), and
``scripts/check_clock.tcl`` passed at every corner (runs/cts-2.rst).
``scripts/check_floorplan.tcl`` failed one of eleven checks on the placed
database: 15 flops reach scan_en through more than 64 buffers, the chain
named above.

5. Not checked
==============

The scan_out ports under the current shift constraints, the port buffers
and the scan_en tree have not been through a whole sign-off run. The bank
model is typical only, so paths through the banks, power and drop are
estimates.
