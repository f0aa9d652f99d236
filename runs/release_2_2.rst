Release 2.2
===========

Release 2.2 of Helmond-DRE is commit 599c915: release 2.1's function and
RTL at 0.833 ns in release 2.1's die and pins, in a new layout with the SRAM
clocks fed ahead of the registers that write them, 211 hold buffers against
release 2.1's 1,851, and the final netlist proved equal to the RTL.
``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of it,
with an empty build folder and the locked limits beside the checkout. The
build synthesized the RTL, laid out the block to GDS and the hand-off
views, rebuilt release 2.1 from commit 40c2aa1 (``make release-2.1``) for
the frozen check, ran the sign-off command with its release bars, and then
every own check, the report on the views and the power table. The command
ended in SIGNOFF PASS, with 31 checks passing and three not applicable
(antenna, rebuilt, levels); the make target exited 0. The run took 42
minutes at four threads.

The record was written by run R25 (``signoff_r25.rst``) from d4c3a11; the
commits from d4c3a11 to 599c915 changed the record and the picture only.
The release's synthesized netlist, final netlist and final DEF are byte for
byte R25's (``cmp``), and the record check passes on all 16 recorded
figures. The picture in ``signoff_r25.rst`` is therefore this release's
layout.

Report lines
------------

::

    PASS  equiv        6 of 6 items passed, 227 s
    PASS  slack        36 of 36 items passed, 290 s
    PASS  frozen       4 of 4 items passed, 362 s
    PASS  mutants      2 of 2 items passed, 393 s
    PASS  rtl          7 of 7 items passed, 802 s
    PASS  power        3 of 3 items passed, 895 s
    PASS  ir           2 of 2 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 1104 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 179 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... synth_cells=41630 ... power_mw=104.27 period_ns=0.833
             setup_slack_ns=0.017625 hold_slack_ns=0.005741
    SIGNOFF PASS dre: 31 passed; not applicable: antenna, rebuilt, levels

    faults (the command planted each bad input and ran the own check on it):
      moved_pin            exited 2: '(east, want west)'
      dropped_arc          exited 2: 'setup timed on one side only'
      swapped_chain_flops  exited 2: 'QN at position'
      raised_clock_slew    exited 2: 'clock network pins over 60 ps'
      changed_gate         exited 2: 'is not proved equal to the RTL'

    equiv: build/dre/final/dre.v is proved equal to the RTL: 2669 compare points,
      80110 tap, fill and decap cells left out, proof 17 s, in all 18 s
    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    8420 flops loaded and unloaded 12 times, 0 errors
    check-seed-reuse: seed_reuse_requested_word caught: ERROR cycle 522: queue head ...
    check-seed-reuse: seed_reuse_lane0 caught: ERROR cycle 546: queue head ...
    SLVT cells                       4810 (9.8%)
    check-clock-slew: every clock network pin within 60 ps at both corners in both modes
    all                               211
    FIGURE frame_cycles 1531147
    power_table: build/dre/power/table.rst, 104.27 mW in the rows, 104.27 mW in the run

The changed-gate fault turns one AND2 of the final netlist into an OR2; the
equivalence checker ends it undecided at the fault's 120 s budget, and our
script fails on any verdict but a proof. This is the first release run that
planted it. The clock slew fault now cuts the BUFx24 that drives the worst
SRAM clock pin.

Against release 2.1
-------------------

Release 2.1's figures are those of its release run (``release_2_1.rst``).
Figures through the SRAMs rest on their typical-only views and are
estimates.

===================================  ==================  ==================
Figure                               Release 2.2         Release 2.1
===================================  ==================  ==================
Power, workload, TT                  104.27 mW           105.00 mW
SRAM power, with / without           58.9 / 21.9 mW      58.9 / 21.9 mW
allowances
Clock tree power                     5.55 mW             5.48 mW
Hold buffer power                    0.01 mW             0.91 mW
Setup, SS, functional                +17.6 ps            +19.9 ps
Hold, FF / SS                        +5.7 / +19.6 ps     +7.3 / +24.7 ps
Worst clock-pin slew, SS / FF        48.9 / 43.1 ps      58.3 / 51.3 ps
Clock skew, sign-off figure          27.4 ps             25.9 ps
Placed cells                         48,854              50,279
Hold buffers                         211                 1,851
Utilization, routed                  56.7%               57.1%
SLVT share                           9.8%                9.4%
Static drop, VDD / VSS               0.92 / 1.13%        0.93 / 1.07%
Equivalence proof, placed / final    26 s / 18 s         not run
===================================  ==================  ==================

The ports, pins, pin order and outline are release 2.1's (``frozen``), and
the LEF is byte for byte release 2.1's. The changes of the Liberty views
are traced in the integration notes (Release 2.2 against release 2.1).

Not checked
-----------

The DRC deck ran on 94 of the die's 468 windows. The ``rtl`` check rests 86
of its 27,826 compare points on random cycles; the equivalence checker's
proof covers the whole netlist, with ``scan_en`` at 0. The SRAM views are
typical only.
