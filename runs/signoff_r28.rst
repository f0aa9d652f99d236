Sign-off R28: the 0.750 ns grade's record
=========================================

Run R28 is ``make signoff SIGNOFF_FLAGS=--record`` of commit cd1c383, whose
only change against run S4 (a45215e) that reaches a build is the hand-off:
the Liberty models are written with a false path from ``scan_en`` in place
of its case analysis (Speed grade trials at 0.750 ns, The timing model on
``cmap_ready``). It ran in a checkout of its own beside the locked limits.
Its build folder started as a copy of S4's, whose stage stamps no longer
matched, so the layout was rebuilt from the floorplan on. The ECO stage's
result was byte for byte S4's, so the final stage was not run again. The
hand-off and every check were run anew, and release 2.3 was rebuilt from
637a865 (``make release-2.3``) for the frozen check.

The sign-off command passed 29 checks and wrote 14 figures to
``runs/signoff.csv``. It failed ``faults`` and ``record`` only on their
pending rows, because nothing failed under them any more ("nothing fails
under the pending row: remove the row"). The planted timing-model fault is
caught, and ``make check-model`` passes on the clean layout. Both rows were
removed with the record (583f55f). Every own check that ``make signoff``
runs after the command passed.

.. image:: route_r28.png
   :width: 700

The picture is R28's final DEF, drawn by ``make route-image
ROUTE_IMAGE=runs/route_r28.png``.

Report lines
------------

::

    PASS  equiv        6 of 6 items passed, 213 s
    PASS  slack        36 of 36 items passed, 247 s
    PASS  frozen       4 of 4 items passed, 261 s
    PASS  mutants      2 of 2 items passed, 453 s
    PASS  rtl          7 of 7 items passed, 610 s
    PASS  power        3 of 3 items passed, 727 s
    PASS  drc          3 of 3 items passed, 827 s
            note: the deck ran on 94 of the die's 468 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 857 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  faults       3 of 4 items passed, 47 s
            fail pending/dropped_arc: nothing fails under the pending row dre:faults:dropped_arc: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row dre:record: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dre (not signed off): 29 passed; failed: faults, record

    equiv: build/dre/final/dre.v is proved equal to the RTL: 2675 compare points,
      79859 tap, fill and decap cells left out, proof 15 s, in all 16 s
    ports compared 754, untimed on both sides 8, 0 failed, see build/dre/views/check_model_slow.txt
    ports compared 754, untimed on both sides 8, 0 failed, see build/dre/views/check_model_fast.txt
    check-model: the model agrees with the flat block at every port and corner
    check-clock-slew: every clock network pin within 60 ps at both corners in both modes
    power_table: build/dre/power/table.rst, 116.66 mW in the rows, 116.66 mW in the run

Figures against release 2.3
---------------------------

==========================================  ====================  ====================
Figure                                      R28 (0.750 ns)        R27 (release 2.3)
==========================================  ====================  ====================
Clock period                                0.750 ns              0.833 ns
Setup at SS (worst path)                    +2.06 ps              +23.4 ps
Hold at FF, at SS                           +2.02 ps, +17.4 ps    +2.7 ps, +16.1 ps
Shift setup at SS                           +7.14 ns              +7.05 ns
Workload power (estimate)                   116.66 mW             105.67 mW
Synthesized cells                           42,512                42,621
Final cells, cell area                      49,069, 7,710 um2     49,406, 7,561 um2
Flops                                       8,546                 8,474
Hold buffers                                303                   313
Worst clock-network pin, SS and FF          57.0 ps, 53.0 ps      48.8 ps, 42.9 ps
Clock skew (sign-off figure)                19.8 ps               23.1 ps
Clock latency (sign-off figure, SS)         266 ps                306 ps
Register clock arrival at SS (nominal)      231.6 to 265.5 ps     266.7 to 308.0 ps
Port register skew at SS                    9.6 ps                9.9 ps
Static drop, VDD and VSS                    1.16%, 1.51%          0.81%, 1.10%
Utilization                                 57.3%                 56.9%
SLVT share of the final netlist             25.3%                 9.2%
Timing model against the flat block         2.11 ps at most       2.31 ps at most
==========================================  ====================  ====================

The worst setup path at the slow corner runs from ``prior_data`` into the
prior port register (``u_prior.port_word_q[55]``), and the worst hold path
at the fast corner from ``prior_data[58]`` into ``port_word_q[46]``. Both
are north inputs whose path is the input buffer alone, and the 28 ends
under the ECO stage's 7.5 ps hold aim are all such ends (27 bits of the
prior port register and ``rst_n`` into the reset pin register, as in
S4). The worst output setup is +42.1 ps, from a
coarse-map select copy to ``cmap_data[35]``.

Power by group (``make power-table``), at each run's own clock:

====================  ========  ========
Group                 R28 (mW)  R27 (mW)
====================  ========  ========
SRAMs                 23.04     20.73
SRAM allowances       37.00     37.00
Clock tree            6.94      6.01
Registers             19.95     16.93
Logic                 17.65     14.05
Repair and ports      10.61     9.59
Other                 0.03
Leakage               1.46      1.36
Total                 116.66    105.67
====================  ========  ========

At 11% more cycles a second, everything but the allowances and leakage
rises by 10 to 26%. The clock tree is 463 SLVT buffers (6.70 mW) and 64
clock gates (0.24 mW), against 446 LVT buffers in R27.

Hold buffers by class (``make report-hold``):

=======================  =====  =====
Class                    R28    R27
=======================  =====  =====
scan-in path             138    109
input ``prior``          109    158
input ``scan_in``        26     28
register to register     18     12
input ``desc``           10     0
input ``disp_ready``     1      0
input ``rst_n``          1      3
register to SRAM pin     0      1
input ``scan_en``        0      1
input ``cmap_ready``     0      1
all                      303    313
=======================  =====  =====

The mutant check caught 29 of 30 and 17 of 20, with the survivors that the
verification document lists, and coverage was 99.7% of lines and 100% of
branches. The ``rtl`` check rests 33 of its 28,150 compare points (prior
warper registers) on random cycles, and the equivalence checker proves the
whole final netlist.

Not run in R28: the release-only faults (run by the release). The DRC deck
sampled 94 of 468 windows. Power, drop and every slack through an SRAM rest
on the macros' typical-only views and are estimates.
