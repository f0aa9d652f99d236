Sign-off R25: release 2.2's record
==================================

Run R25 is ``make signoff SIGNOFF_FLAGS=--record`` of commit d4c3a11 with
the locked limits beside it. Its build folder held the synthesis,
floorplan and placement of a first attempt at the same inputs, which was
stopped at the clock tree when a design review changed the ECO stage's
hold repair (Helmond-DRE design review, finding 15), and part of release
2.1's rebuild; every stage from the clock tree on ran anew. It builds
release 2.1's RTL in release 2.1's die and pins with the SRAM clock feed,
the chain order by clock arrival and the single hold repair of trial A13,
and rebuilt release 2.1 from commit 40c2aa1 (``make release-2.1``) for the
frozen check and the views report. The sign-off command gave SIGNOFF PASS
with 30 checks passing, both goals among them, wrote 14 figures to
``runs/signoff.csv`` and compared none. Every own check that ``make
signoff`` runs after it passed, the proof of the final netlist among them,
and the target exited 0. The run took 48 minutes at four threads.

.. image:: route.png
   :width: 700

Report lines
------------

::

    PASS  equiv        6 of 6 items passed, 403 s
    PASS  slack        36 of 36 items passed, 454 s
    PASS  frozen       4 of 4 items passed, 540 s
    PASS  gatesim      18 of 18 items passed, 657 s
    PASS  power        3 of 3 items passed, 1006 s
    PASS  rtl          7 of 7 items passed, 1071 s
            note: not a full proof: 86 of 27826 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1277 s
    PASS  drc          3 of 3 items passed, 1390 s
            note: the deck ran on 94 of the die's 468 windows; --seed draws others
    PASS  clocks       10 of 10 items passed, 1841 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 67 s
            note: 2 faults are planted only at a release
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=104.27 period_ns=0.833 setup_slack_ns=0.017625 hold_slack_ns=0.005741
    SIGNOFF PASS dre: 30 passed; not applicable: antenna, rebuilt, levels, record

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate ...
    equiv: build/dre/final/dre.v is proved equal to the RTL: 2669 compare points,
      80110 tap, fill and decap cells left out, proof 24 s, in all 25 s

The proof of the placed netlist in the landing checks took 26 s (27 s in
all) in a clean CI run of the same commit.

Figures against release 2.1
---------------------------

==========================================  ==================  ==================
Figure                                      R25 (release 2.2)   R24 (release 2.1)
==========================================  ==================  ==================
Setup at SS (worst path)                    +17.6 ps            +19.9 ps
Hold at FF, at SS                           +5.7 ps, +19.6 ps   +7.3 ps, +24.7 ps
Workload power (estimate)                   104.27 mW           105.00 mW
Hold buffers                                211                 1,851
Worst clock-network pin, SS and FF          48.9 ps, 43.1 ps    58.3 ps, 51.3 ps
Clock skew (sign-off figure)                27.4 ps             25.9 ps
Mean register arrival at SS                 302.2 ps            293.7 ps
Port register skew at SS                    8.5 ps              10.2 ps
Static drop, VDD and VSS                    0.92%, 1.13%        0.93%, 1.07%
Utilization                                 56.7%               57.1%
SLVT share of the final netlist             9.8%                9.4%
Placed cells, cell area                     48,854, 7,478 um2   50,279, 7,608 um2
Synthesized cells                           41,630              41,630
==========================================  ==================  ==================

The worst setup path at the slow corner runs from ``cmap_ready`` to
``u_cmap.count_q[1]``, an input whose 550 ps budget leaves 283 ps of the
cycle. The worst hold path at the fast corner runs from
``u_base.g_entry[0].entry_q[21]`` to ``u_pipeline.u_row_store.tag_q[5]``,
register to register, and at the slow corner from a window register to a
scan input. The ECO stage read +7.6 ps of hold at the fast corner where the
sign-off command reads +5.7 ps, 1.9 ps apart where earlier builds agreed
within 0.7 ps. Hold is no longer padded past the 7.5 ps margin, so the
worst end of the block is the worst end of the repair, and the two timers
differ by that much on it. It stays met.

Power by group (``make power-table``):

====================  ========  ========
Group                 R25 (mW)  R24 (mW)
====================  ========  ========
SRAMs                 20.58     20.59
SRAM allowances       37.00     37.00
Clock tree            5.55      5.48
Registers             16.68     16.63
Logic                 13.90     13.88
Repair and ports      9.17      10.03
Leakage               1.36      1.36
Total                 104.27    105.00
====================  ========  ========

The hold buffers fell from 0.91 to 0.01 mW, and the SRAM feeds and the
tree built to 50 ps added 0.07 mW to the clock tree.

Hold buffers by class (``make report-hold``):

====================  =====  =====
Class                 R25    R24
====================  =====  =====
input ``prior``       136    187
input ``scan_in``     27     36
scan-in path          22     294
input ``cmap_ready``  12     5
register to register  8      360
input ``rst_n``       3      3
register to SRAM pin  2      676
input ``disp_ready``  1      5
input ``desc``        0      285
all                   211    1,851
====================  =====  =====

The ``cmap_ready`` class is the one above R24's; the reason is in
``runs/clock_hold_trials.rst`` (A13).

SRAM clocks
-----------

``make report-sram-clocks`` at the fast corner, where hold binds (ps; the
mean register arrival is 204.4 ps):

========================  =======  =====  ===============  =======  =======
SRAM clock pin            Arrival  Mean   Writers' mean    Hold in  Setup in
                                   less   less (count)     (FF)     (SS)
========================  =======  =====  ===============  =======  =======
bank 0, set A             151.8    -52.6  -51.3 (284)      43.2     99.0
bank 0, set B             175.7    -28.6  -27.5 (287)      20.3     143.0
bank 1, set A             171.4    -32.9  -31.7 (284)      66.3     160.1
bank 1, set B             150.5    -53.9  -52.8 (287)      73.5     147.5
bank 2, set A             141.3    -63.1  -61.8 (284)      97.7     74.9
bank 2, set B             146.5    -57.9  -56.8 (287)      67.5     129.8
bank 3, set A             183.2    -21.2  -19.8 (284)      55.4     136.8
bank 3, set B             119.6    -84.8  -83.7 (287)      87.2     103.3
prior band                184.3    -20.1  -18.7 (65)       8.2      227.2
seed store, read          164.9    -39.5  -38.8 (51)       48.1     105.3
seed store, write         164.5    -39.9  -36.8 (24)       28.2     337.0
========================  =======  =====  ===============  =======  =======

Every SRAM clock comes 20 to 85 ps before the mean register arrival at the
fast corner (35 to 142 ps at the slow corner), and before the registers
that write it. The hold slack of the SRAM outputs into the reading
registers is at least 131.9 ps, and their setup slack at least 167.4 ps.
The full table, with both corners, is the target's output in the build.

Worst clock-network pins (``make check-clock-slew``), the same in both
modes:

=====  ==========================================  ==========================================
Rank   Slow corner                                 Fast corner
=====  ==========================================  ==========================================
1      48.9 bank 1 set A SRAM clock                43.1 bank 1 set A SRAM clock
2      48.7 bank 2 set A SRAM clock                42.7 bank 1 set B SRAM clock
3      48.5 bank 1 set B SRAM clock                42.6 bank 2 set A SRAM clock
4      47.7 bank 0 set A SRAM clock                41.9 bank 0 set A SRAM clock
5      47.4 bank 3 set B SRAM clock                41.5 bank 0 set B SRAM clock
6      47.2 bank 0 set B SRAM clock                41.4 bank 3 set B SRAM clock
7      47.2 bank 2 set B SRAM clock                41.3 bank 2 set B SRAM clock
8      43.0 argmin pixel 0 clock gate              36.8 ``clkbuf_2_0__f_clk`` input
9      42.4 bank 0 set A SRAM gate                 36.7 an SRAM feed buffer input
10     42.1 a leaf buffer input                    36.6 an SRAM feed buffer input
=====  ==========================================  ==========================================

The row-store SRAM clock pins lead because their BUFx24 drives the 47 um
of the bank channel to a 25 fF pin.

Not checked
-----------

The DRC deck ran on 94 of the die's 468 windows. The ``rtl`` check rests 86
of its 27,826 compare points on random cycles; the equivalence checker's
proof covers the whole netlist, with ``scan_en`` at 0. The SRAM views are
typical only, so power, drop and slack through the SRAMs are estimates.
The two faults planted only at a release (the raised clock slew and the
changed gate) ran in the release run, not here.
