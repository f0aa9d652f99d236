Sign-off R21: release 2.0's record
==================================

Run R21 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 03ce01e, the
first layout of the 1.2 GHz grade with release 1.2's pins. It ran in a clean
checkout of that commit whose build folder held only the stages of run D2,
built from the same commit's files; every stage's inputs matched, so the
layout is D2's, and release 1.2 came from ``make release-1.2``. The
locked limits stood beside the checkout. The sign-off command gave SIGNOFF
PASS with 30 checks passing, wrote 14 figures to ``runs/signoff.csv`` and
compared none (record is not applicable in a recording run). Every own check
that ``make signoff`` runs after it passed, and the target exited 0. The run
took 39 minutes at four threads.

.. image:: route.png
   :width: 700

Report lines
------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  slack        36 of 36 items passed, 463 s
    PASS  frozen       4 of 4 items passed, 484 s
    PASS  gatesim      18 of 18 items passed, 625 s
    PASS  mutants      2 of 2 items passed, 630 s
    PASS  rtl          7 of 7 items passed, 985 s
            note: not a full proof: 34 of 30245 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1298 s
    PASS  drc          3 of 3 items passed, 1449 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 70 s
            note: 1 faults are planted only at a release
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dre: 30 passed; not applicable: antenna, rebuilt, levels, record

    goals: bench_frame_cycles 62347 (at most 66000), bench_latency_cycles 11
           (at most 12), die_area_um2 43605 (at most 43605), period_ns 0.833
           (at most 0.833)
    ir: drop/VDD 1.0087 % (at most 2), 7.06 mV at u_base.u_store.u_macro
        drop/VSS 1.0179 % (at most 2), 7.12 mV at rebuffer1036

    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    check-reset: four-state start, random starts 1 to 3
    SLVT cells                       4453 (8.5%)
    clock slew slow/func: worst 53.1 ps at u_pipeline.u_argmin.g_pixel[0].u_gate.u_icg/CLK
    clock slew fast/func: worst 41.8 ps at u_pipeline.u_row_store.g_bank[1].u_set_b.u_macro/clk
    FIGURE frame_cycles 1531147
    BENCH PASS

``frozen`` compared the final layout with release 1.2's final DEF, rebuilt
from commit bedb006, on the four items it keeps (ports, pins, pin order,
outline): no change on any. Its figures count what the new layout changed
inside: 5,921 cells added, 5,653 removed, 46,455 moved and 62,277 nets
routed anew.

Figures
-------

Release 1.2's are those of its release run (``release_1_2.rst``), at
1.0 GHz. Power is on the testbench's workload at the typical corner, at
the signed-off period. Figures through the SRAMs rest on their typical-only
views and are estimates.

===================================  ==================  ==================
Figure                               R21 (0.833 ns)      Release 1.2 (1 ns)
===================================  ==================  ==================
Setup, SS, functional                +19.8 ps            +65.2 ps
Hold, FF / SS                        +10.0 / +26.5 ps    +10.5 / +26.6 ps
Setup, shift mode, SS                +7.09 ns            +6.97 ns
Clock skew, sign-off figure          23.9 ps             26.1 ps
Port register skew                   10.4 ps             11.7 ps
Clock latency (mean arrival), SS     285.8 ps            309.8 ps
Worst clock-pin slew, SS / FF        53.1 / 41.8 ps      58.4 / 52.6 ps
Synthesized cells                    44,650              44,221
Registers                            9,230               9,034
Placed cells                         52,453              52,185
Hold buffers                         1,248               1,243
Utilization, routed                  58.0%               57.7%
SLVT share                           8.5%                6.4%
Power, workload                      124.0 mW            109.9 mW
Clock tree power                     5.58 mW             4.86 mW
SRAM power                           77.3 mW             70.8 mW
Drop, VDD / VSS                      1.01 / 1.02%        0.88 / 0.94%
Wire length                          697,475 um          705,220 um
Workload frame                       62,347 cycles       62,332 cycles
Full frame                           1,531,147 cycles    1,530,844 cycles
Latency                              11 cycles           11 cycles
===================================  ==================  ==================

The worst setup path runs from ``prior_data[1]`` into its port register,
a north input with 283 ps of the cycle. The worst hold path at the fast
corner is a scan path between two coarse-map registers. The worst clock
pin at the slow corner is now a clock gate's, 6.9 ps under the limit; the
SRAM clock pins, which release 1.2 left 1.6 ps under it, have more room.

Hold buffers by class (``make report-hold``):

::

    class                         buffers   share
    register to SRAM pin              522   41.8%
    register to register              229   18.3%
    scan-in path                      226   18.1%
    input prior                       159   12.7%
    input desc                         42    3.4%
    input scan_in                      32    2.6%
    input cmap_ready                   22    1.8%
    input disp_ready                   12    1.0%
    input rst_n                         4    0.3%
    all                              1248

With the delay cells kept to the west edge, the descriptor inputs need 42
buffers and the prior inputs, which now have plain buffers, 159.

Not checked
-----------

The DRC deck ran on 94 of the die's 468 windows. The ``rtl`` check rests 34
of its 30,245 compare points, registers of the prior warper, on random
cycles. The fault that raises a clock pin's slew is planted only in a
release run, so R21 did not plant it. The equivalence checker of the
project (``make eq``) was not run; on these netlists it ends undecided.
