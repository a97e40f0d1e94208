..
   ===========================================================================
   eco-1.rst            Threshold-voltage round of the final stage
   ===========================================================================

================================================
Run eco-1: Vt swaps on run8's routed database
================================================

1. Run
======

``flow/final.tcl`` of commit ``5cd2904`` was run with ``openroad -threads
4`` on run8's routed database (``5_route.odb``, the one that run8's final
stage and sign-off used), into a scratch build folder. The stage extracted
the routed database in a session of its own, read the SPEF into SS and FF,
and took one repair round. No make target ran, so no record of run8 was
touched.

2. Cause and fix
================

The round of run7 and run8 resized and buffered cells and then routed the
changed nets again. On run7 the route stopped on DRT-1231 at a pin of an
unchanged cell; on run8 the route of the changed nets and then a route of
all signal nets from the guides left the same 72 violations on the one
placement repair tree whose buffers the round had upsized (runs/route-4.rst).
The cause of DRT-1231 was not found.

The kit's LVT, RVT and SLVT twins of a cell have the same size, the same
pin shapes and the same obstructions; their LEF macros differ only in the
implant layer named in the obstruction (LVTN, LVTP against SLVTN, SLVTP;
compared for all 212 macros). A swap therefore keeps every wire, needs no
route and leaves the stage nothing that can stop on an access point. The
round now:

- swaps the driver of each load pin over its slew limit at SS to its SLVT
  twin;
- takes every path end under +10 ps at SS (up to 5,000, one path each)
  and swaps each cell that drives its data, the launching register
  included and clock nets excluded, to its SLVT twin;
- undoes a swap on any path whose hold at FF falls below the lower of
  +8 ps and where it stood;
- writes the swaps to ``reports/6_vt_swaps.txt`` and stops with an error
  when the routed database has a route violation.

3. Result
=========

From ``reports/6_final.rpt`` of the scratch run (the SPEF extracted again
after the swaps):

===================================  ================  ================
Figure                               Before the round  After the round
===================================  ================  ================
Setup WNS at SS                      -9.5 ps           +17.5 ps
Setup TNS at SS                      -129.2 ps         0.0 ps
Hold WNS at FF                       +5.8 ps           +5.8 ps
Slew and capacitance misses at SS    2                 0
Cells swapped                        -                 51 (25 LVT, 26 RVT)
Rounds                               -                 1, none undone
Route violations                     0                 0, no route run
===================================  ================  ================

The two slew misses (``_141393_/A1`` and ``_141565_/A1``, 323.2 ps) hang
on ``place13235``, a BUFx2 in LVT with 9 loads, now in SLVT. The worst
setup path after the round runs from ``u_lane_control.merge_addend[2]``
through a 65-load repair buffer into the lanes (+17.5 ps); the path of
run8's miss (``g_argmin[7].g_late.u_argmin.step[0]`` to
``survivors[12]``) lost 26 ps on its RVT gates.

4. Not checked
==============

Sign-off was not run on this scratch database; the clean build of the
same scripts is judged in the sign-off record that follows it. Hold in
the shift mode is not in this stage's figures (the stage times the
functional constraints with scan_en free).
