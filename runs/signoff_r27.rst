Sign-off R27: release 2.3's record
==================================

Run R27 is ``make signoff SIGNOFF_FLAGS=--record`` of commit d8e04c9, from
a clean checkout with an empty build folder and the locked limits beside
it. It builds the RTL with the weak-match marking in release 2.2's die and
pins, with the ECO hold margin of 10.6 ps and the west inputs' delay cells
kept at their pins (trial F6 of ``weak_marks_layout.rst``, byte for byte),
and rebuilt release 2.2 from 599c915 (``make release-2.2``) for the frozen
check and the views report. The sign-off command gave SIGNOFF PASS with 30
checks passing, both goals and ``frozen`` among them, and wrote 14 figures
to ``runs/signoff.csv``. Every own check that ``make signoff`` runs after
it passed, and the target exited 0. The run took 47 minutes at four
threads.

.. image:: route.png
   :width: 700

Report lines
------------

::

    PASS  equiv        6 of 6 items passed, 336 s
    PASS  slack        36 of 36 items passed, 373 s
    PASS  frozen       4 of 4 items passed, 434 s
    PASS  mutants      2 of 2 items passed, 472 s
    PASS  gatesim      24 of 24 items passed, 571 s
    PASS  rtl          7 of 7 items passed, 907 s
    PASS  power        3 of 3 items passed, 916 s
    PASS  ir           2 of 2 items passed, 1128 s
    PASS  drc          3 of 3 items passed, 1191 s
            note: the deck ran on 94 of the die's 468 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 72 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=105.67 period_ns=0.833 setup_slack_ns=0.023441 hold_slack_ns=0.00273
    SIGNOFF PASS dre: 30 passed; not applicable: antenna, rebuilt, levels, record

    equiv: build/dre/final/dre.v is proved equal to the RTL: 2672 compare points,
      81061 tap, fill and decap cells left out, proof 23 s, in all 25 s
    hold: model minus flat at most +2.31 ps (prior_data[47]) ...
    check-model: the model agrees with the flat block at every port and corner

The equivalence job ran with no accepted unknown and ``golden_x: free``.
The proof of the placed netlist in the landing checks took 24 s on the
same RTL.

Figures against release 2.2
---------------------------

==========================================  ====================  ====================
Figure                                      R27 (release 2.3)     R25 (release 2.2)
==========================================  ====================  ====================
Setup at SS (worst path)                    +23.4 ps              +17.6 ps
Hold at FF, at SS                           +2.7 ps, +16.1 ps     +5.7 ps, +19.6 ps
Workload power (estimate)                   105.67 mW             104.27 mW
Synthesized cells, cell area                42,621, 6,310 um2     41,630, 6,219 um2
Final cells, cell area                      49,406, 7,561 um2     48,854, 7,478 um2
Flops                                       8,474                 8,438
Hold buffers                                313                   211
Worst clock-network pin, SS and FF          48.8 ps, 42.9 ps      48.9 ps, 43.1 ps
Clock skew (sign-off figure)                23.1 ps               27.4 ps
Register clock arrival at SS (nominal)      266.7 to 308.0 ps     262.2 to 306.1 ps
Port register skew at SS                    9.9 ps                8.5 ps
Static drop, VDD and VSS                    0.81%, 1.10%          0.92%, 1.13%
Utilization                                 56.9%                 56.7%
SLVT share of the final netlist             9.2%                  9.8%
Equivalence proofs, placed and final        24 s and 23 s         26 s and 24 s
==========================================  ====================  ====================

The worst setup path at the slow corner runs from ``cmap_ready`` to
``u_cmap.count_q[1]``, as in R25. The worst hold path at the fast corner
runs from ``cmap_ready`` to ``u_cmap.word_q[0]``: +2.7 ps, under the
7.5 ps that the ECO stage aims to leave at sign-off. The stage read
+4.1 ps there and could not pad it without breaking its 10 ps setup
margin, since these registers are clocked 33 ps after the mean arrival at
the fast corner (``weak_marks_layout.rst``, F6). Eleven ends are under the
aim, all fed by ``cmap_ready``. Every other end keeps it: the worst of
them is ``u_row_store.left_q[98]`` into ``span_left[98]`` at +9.1 ps.

Power by group (``make power-table``):

====================  ========  ========
Group                 R27 (mW)  R25 (mW)
====================  ========  ========
SRAMs                 20.73     20.58
SRAM allowances       37.00     37.00
Clock tree            6.01      5.55
Registers             16.93     16.68
Logic                 14.05     13.90
Repair and ports      9.59      9.17
Leakage               1.36      1.36
Total                 105.67    104.27
====================  ========  ========

The clock tree has 42 more buffers (446) and drives 36 more flops. The
clock gate of the cost limit's copy is open in 0.0% of the workload's
cycles (once a frame). The marks ride in the subpixel fitter's gated
registers, and we have not split their share out of that unit's.

Hold buffers by class (``make report-hold``):

=======================  =====  =====
Class                    R27    R25
=======================  =====  =====
input ``prior``          158    136
scan-in path             109    22
input ``scan_in``        28     27
register to register     12     8
input ``rst_n``          3      3
register to SRAM pin     1      2
input ``scan_en``        1      0
input ``cmap_ready``     1      12
input ``disp_ready``     0      1
all                      313    211
=======================  =====  =====

The higher margin pads 102 more ends, mostly scan-in steps. ``cmap_ready``
took one buffer where R25 took 12, for the reason above.

SRAM clocks
-----------

``make report-sram-clocks`` at the fast corner (ps; the mean register
arrival is 203.2 ps): every SRAM clock comes 27 to 59 ps before the mean
register arrival and before its writers, with at least 13.6 ps of hold
into its inputs (the seed store's write port) and at least 70.2 ps of setup
at the slow corner (bank 0, set A).

Not run in R27: the release-only faults (run by the release), and any
BAND other than 16.
