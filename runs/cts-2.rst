..
   ===========================================================================
   cts-2.rst            Clock tree of run6, SLVT buffers and gate copies
   ===========================================================================

======================================
Run cts-2: the clock tree of run6
======================================

1. Runs
=======

Run ``run6`` is ``make`` in ``build/fme`` on the RTL of commit
``1ead826``, in which the result-room count takes ``res_ready`` through a
register. Synthesis gave 91,881 cells and placement 96,718 without taps
(WNS -11.8 ps at SS, hold -11.6 ps at FF, ideal clocks). The tree was
built twice on the same scan database (``4_1_scan.odb``):

* tree A, commit ``61ec5e4``: the tree of run5 with SLVT buffers in place
  of LVT.
* tree B, commit ``1c24297``: as A, with each lifted clock gate hung on a
  copy of the chosen net's driver.

2. Tree A
=========

SLVT buffers brought the SS insertion under its limit, but skew and the
spread of the port registers grew. ``scripts/check_clock.tcl`` after hold
repair::

    PASS insertion          WC     322.0 ps  limit  350.0 ps
    FAIL skew               WC      99.9 ps  limit   80.0 ps
    FAIL spread_core_clk    WC      66.4 ps  limit   40.0 ps
    FAIL spread_core_clk    TC      50.3 ps  limit   40.0 ps
    FAIL spread_core_clk    BC      42.9 ps  limit   40.0 ps

The late port registers were the 64 ``u_result.res_data`` flops at the
east edge, 58 to 66 ps after the mean at SS. Their branch runs through
``clknet_3_7_0_core_clk``, which drove 42 pins: 4 tree buffers and 38
lifted clock gates. Four other trunk nets drove 17 to 25 lifted gates.
The gates' pin and wire load slowed every branch below those nets.

3. Fix
======

Gate lifting now connects a gate to a copy of the chosen net's driver,
placed beside it and fed from the same net, with at most 12 gates on a
copy. The trunk nets keep their own loads, and the copies (36 on run6)
take the non-default trunk rule. The second lifting pass moved 19 gates
in place of 49.

4. Results
==========

The next table compares the two trees on run6, at SS unless noted,
after hold repair.

==================================  ===========  ===========  =======
Figure                              Tree A       Tree B       Limit
==================================  ===========  ===========  =======
Insertion                           322.0 ps     262.3 ps     350 ps
Skew, all core_clk sinks            99.9 ps      45.8 ps      80 ps
Skew at TT, FF                      76.3, 65.5   35.9, 31.2   80 ps
core_clk port spread                66.4 ps      11.1 ps      40 ps
core_clk port spread at TT, FF      50.3, 42.9   7.9, 7.6     40 ps
reg_clk port spread                 26.6 ps      26.0 ps      40 ps
Setup WNS after setup repair        -1.8 ps      -5.0 ps
Setup WNS after hold repair         -16.7 ps     -11.5 ps
Hold WNS at FF after hold repair    +4.8 ps      +4.8 ps
Hold buffers                        5,984        4,606
==================================  ===========  ===========  =======

Tree A's global route (no overflow, setup met on global-route parasitics
after repair) was stopped when tree B was ready, and run6 was routed on
tree B.

5. Not checked
==============

The figures rest on estimated placement parasitics for the tree's wires
(M6 and M7). The extracted figures come from sign-off on the routed
database.
