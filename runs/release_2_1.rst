Release 2.1
===========

Release 2.1 of Helmond-DRE is commit 40c2aa1: release 2.0's function at
0.833 ns in release 2.0's die and pins, at 105.0 mW on the workload against
release 2.0's 124.0 mW. ``make signoff SIGNOFF_FLAGS=--release`` ran from a
clean checkout of it, with an empty build folder and the locked limits
beside the checkout. The build synthesized the RTL, laid out the block to
GDS and the hand-off views, rebuilt release 2.0 from commit 36eb30b (``make
release-2.0``) for the frozen check, ran the sign-off command with its
release bars, and then every own check, the report on the views and the
power table. The command ended in SIGNOFF PASS, with 31 checks passing and
three not applicable (antenna, rebuilt, levels); the make target exited 0.
The run took 42 minutes at four threads.

The record was written by run R24 (``signoff_r24.rst``) from 2e3b919; the
commits from 2e3b919 to 40c2aa1 changed the record and documents only. The
release's synthesized netlist, final netlist and final DEF are byte for
byte R24's (``cmp``), and the record check passes on all 16 recorded
figures. The picture in ``signoff_r24.rst`` is therefore this release's
layout.

Report lines
------------

::

    PASS  frozen       4 of 4 items passed, 406 s
    PASS  mutants      2 of 2 items passed, 500 s
    PASS  power        3 of 3 items passed, 824 s
    PASS  ir           2 of 2 items passed, 1040 s
    PASS  drc          3 of 3 items passed, 1088 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 123 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... synth_cells=41630 ... power_mw=105 period_ns=0.833
             setup_slack_ns=0.019915 hold_slack_ns=0.00734
    SIGNOFF PASS dre: 31 passed; not applicable: antenna, rebuilt, levels

    faults (the command planted each bad input and ran the own check on it):
      moved_pin            exited 2: '(east, want west)'
      dropped_arc          exited 2: 'setup timed on one side only'
      swapped_chain_flops  exited 2: 'QN at position'
      raised_clock_slew    exited 2: 'clock network pins over 60 ps'

    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    SLVT cells                       4722 (9.4%)
    check-clock-slew: every clock network pin within 60 ps at both corners in both modes
    all                              1851
    FIGURE frame_cycles 1531147
    power_table: build/dre/power/table.rst, 105.00 mW in the rows, 105.00 mW in the run

The clock slew fault now finds the worst SRAM clock pin, walks back through
its clock gate and cuts the buffer that feeds the gate; this is the first
release run that planted it on gated SRAM clocks.

Against release 2.0
-------------------

Release 2.0's figures are those of its release run (``release_2_0.rst``).
Figures through the SRAMs rest on their typical-only views and are
estimates.

===================================  ==================  ==================
Figure                               Release 2.1         Release 2.0
===================================  ==================  ==================
Power, workload, TT                  105.0 mW            124.0 mW
SRAM power, with / without           58.9 / 21.9 mW      77.3 / 40.3 mW
allowances
SRAM clock pins                      17.1 mW             35.5 mW
Clock tree power                     5.48 mW             5.58 mW
Setup, SS, functional                +19.9 ps            +19.8 ps
Hold, FF / SS                        +7.3 / +24.7 ps     +10.0 / +26.5 ps
Worst clock-pin slew, SS / FF        58.3 / 51.3 ps      53.1 / 41.8 ps
Registers                            8,420               9,230
Placed cells                         50,279              52,453
Hold buffers                         1,851               1,248
Utilization, routed                  57.1%               58.0%
SLVT share                           9.4%                8.5%
Drop, VDD / VSS                      0.93 / 1.07%        1.01 / 1.02%
Workload frame                       62,347 cycles       62,347 cycles
Full frame                           1,531,147 cycles    1,531,147 cycles
Latency                              11 cycles           11 cycles
===================================  ==================  ==================

``frozen`` found release 2.0's ports, pin shapes, pin order and outline
unchanged. The LEF is byte for byte release 2.0's; the Liberty views, the
netlist, the SPEF, the SDCs, the chain file and the insertion report differ
(``make report-views``, summarized in the integration notes).

Not checked
-----------

The DRC deck ran on 94 of the die's 468 windows. The ``rtl`` check rests 86
of its 27,826 compare points, registers of the prior warper and the
correlator, on random cycles. The project has no equivalence checker of its
own; the sign-off command's ``equiv`` and ``rtl`` checks stand for it.
