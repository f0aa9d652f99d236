Release 2.0
===========

Release 2.0 of Helmond-DRE is commit 36eb30b, the 1.2 GHz grade: release
1.2's function closed at 0.833 ns at the slow corner in release 1.2's die
and pins. ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean
checkout of it, with an empty build folder and the locked limits beside
the checkout. The build synthesized the RTL, laid out the block to GDS and
the hand-off views, rebuilt release 1.2 and its base from commit bedb006
(``make release-1.2``) for the frozen check, ran the sign-off command with
its release bars, and then every own check and the report on the views.
The command ended in SIGNOFF PASS, with 31 checks passing and three not
applicable (antenna, rebuilt, levels); the make target exited 0. The run
took 51 minutes at four threads.

The record was written by run R21 (``signoff_r21.rst``) from 03ce01e; the
commits from 03ce01e to 36eb30b changed documents, records and the landing
checks only. The release's synthesized netlist, final netlist and final
DEF are byte for byte R21's (``cmp``), and the record check passes on all
16 recorded figures. The picture in ``signoff_r21.rst`` is therefore this
release's layout.

Report lines
------------

::

    PASS  frozen       4 of 4 items passed, 374 s
    PASS  power        3 of 3 items passed, 930 s
    PASS  ir           2 of 2 items passed, 1140 s
    PASS  drc          3 of 3 items passed, 1151 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 99 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dre: 31 passed; not applicable: antenna, rebuilt, levels
    figures: bench_frame_cycles=62347 bench_latency_cycles=11 synth_cells=44650
             power_mw=124 period_ns=0.833 setup_slack_ns=0.019845 hold_slack_ns=0.010029

    faults (the command planted each bad input and ran the own check on it):
      moved_pin            exited 2: '(east, want west)'
      dropped_arc          exited 2: 'setup timed on one side only'
      swapped_chain_flops  exited 2: 'QN at position'
      raised_clock_slew    exited 2: 'clock network pins over 60 ps'

    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    SLVT cells                       4453 (8.5%)
    clock slew slow/func: worst 53.1 ps at u_pipeline.u_argmin.g_pixel[0].u_gate.u_icg/CLK
    clock slew fast/func: worst 41.8 ps at u_pipeline.u_row_store.g_bank[1].u_set_b.u_macro/clk
    check-clock-slew: every clock network pin within 60 ps at both corners in both modes
    all                              1248
    FIGURE frame_cycles 1531147

This is the first run in which the command planted the four faults on the
new layout, with the scripts that find their targets by query.

Against release 1.2
-------------------

Release 1.2's figures are those of its release run (``release_1_2.rst``),
at 1.0 ns. Figures through the SRAMs rest on their typical-only views and
are estimates.

===================================  ==================  ==================
Figure                               Release 2.0         Release 1.2
===================================  ==================  ==================
Period, SS                           0.833 ns            1.0 ns
Setup, SS, functional                +19.8 ps            +65.2 ps
Hold, FF / SS                        +10.0 / +26.5 ps    +10.5 / +26.6 ps
Worst clock-pin slew, SS / FF        53.1 / 41.8 ps      58.4 / 52.6 ps
Placed cells                         52,453              52,185
Hold buffers                         1,248               1,243
Utilization, routed                  58.0%               57.7%
SLVT share                           8.5%                6.4%
Power, workload, TT                  124.0 mW            109.9 mW
Clock tree power                     5.58 mW             4.86 mW
Drop, VDD / VSS                      1.01 / 1.02%        0.88 / 0.94%
Workload frame                       62,347 cycles       62,332 cycles
Full frame                           1,531,147 cycles    1,530,844 cycles
Latency                              11 cycles           11 cycles
===================================  ==================  ==================

``frozen`` found release 1.2's ports, pin shapes, pin order and outline
unchanged. Inside the outline the layout is new: cells, the clock tree and
all wiring. The LEF is byte for byte release 1.2's; the Liberty views, the
netlist, the SPEF, the SDCs and the chain file differ (``make
report-views``, summarized in the integration notes).

Not checked
-----------

The DRC deck ran on 94 of the die's 468 windows. The ``rtl`` check rests 34
of its 30,245 compare points, registers of the prior warper, on random
cycles. The project's equivalence checker (``make eq``) was not run in the
release; on these netlists it ends undecided.
