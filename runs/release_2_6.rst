Release 2.6
===========

Release 2.6 is commit f553deb. It is release 2.5's speed grade (0.750 ns,
1.33 GHz) and die and pins, with the prior search mended so that the
fabric's loop recovers after a reset or a dropped header (design review,
finding 25) and with ``scan_en``'s switching timed in the shift mode
(finding 26). ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean
checkout of that commit, with an empty build folder and the locked limits
beside it. It rebuilt the level from the RTL to GDS and the hand-off views,
and rebuilt release 2.5 from 9c3c212 (``make release-2.5``) as the start of
the frozen check. The sign-off command gave SIGNOFF PASS under the release
bars, with nothing pending, and every own check that the target runs after
it passed. The target exited 0 after about an hour at four threads.

The synthesized netlist, the final netlist, the final DEF, the Liberty
views, the SPEF, the chain file, the insertion report and the LEF are byte
for byte those of run R30 (Sign-off R30), and the GDS differs from R30's
only in the dates of its library and structure records (compared record by
record: one library and 276 structure headers). The LEF is byte for byte
release 2.5's.

.. image:: route_r30.png
   :width: 700

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  slack        36 of 36 items passed, 202 s
    PASS  frozen       4 of 4 items passed, 214 s
    PASS  gatesim      24 of 24 items passed, 308 s
    PASS  rtl          7 of 7 items passed, 478 s
    PASS  power        3 of 3 items passed, 491 s
    PASS  mutants      2 of 2 items passed, 533 s
    PASS  ir           2 of 2 items passed, 619 s
    PASS  drc          3 of 3 items passed, 649 s
    PASS  clocks       10 of 10 items passed, 891 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 168 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=7611.6 ... power_mw=114.07 period_ns=0.75 setup_slack_ns=0.003456 hold_slack_ns=0.000399
    SIGNOFF PASS dre: 31 passed; not applicable: antenna, rebuilt, levels

    equiv: build/dre/final/dre.v is proved equal to the RTL: 2675 compare points,
      80675 tap, fill and decap cells left out, proof 11 s, in all 11 s
    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    check-seed-reuse: seed_reuse_requested_word caught: ERROR cycle 529: ...
    check-seed-reuse: seed_reuse_lane0 caught: ERROR cycle 560: ...
    bench-netlist-extra: 64 runs pass (synthesized and final netlist, random
      starts 1 to 3 and all ones; the loop runs take 10,652 to 26,429 cycles)
    check-clock-slew: every clock network pin within 60 ps at both corners in both modes
    FIGURE frame_cycles 1531147
    power_table: build/dre/power/table.rst, 114.07 mW in the rows, 114.07 mW in the run

``frozen`` compared the ports, pin shapes, pin order and outline with
release 2.5's final DEF. ``goals`` held the period to 0.750 ns and the
workload power to 120 mW. ``faults`` planted all five faults, the two
release-only ones among them, and each own check failed on its fault and
passed without it. ``record`` compared the recorded figures with run R30's.
``slack`` now times ``scan_en`` in the shift mode. ``mutants`` and
``coverage`` count the testbench's twelve runs alone at a release. The
extra bench's eight runs, the five loop runs among them, ran at gate level
in ``make bench-netlist-extra``, 64 runs on the synthesized and final
netlists from three random starts and from all ones.

Figures against release 2.5
---------------------------

======================================  ==================  ==================
Figure                                  Release 2.6         Release 2.5
======================================  ==================  ==================
Clock period at SS                      0.750 ns            0.750 ns
Setup at SS, worst path                 +3.46 ps            +1.58 ps
Hold at FF, at SS                       +0.40 ps, +22.3 ps  +0.94 ps, +11.1 ps
North ends under the 7.5 ps hold aim    30                  57
Shift setup at SS                       +5.72 ns, scan_en   +7.14 ns, scan_en
                                        timed               held at 1
Workload power (estimate)               114.07 mW           114.26 mW
Synthesized cells, flops                43,111, 8,616       42,298, 8,496
Final cells, cell area                  48,898, 7,612 um2   49,221, 7,653 um2
Hold buffers                            266                 310
Worst clock-network pin, SS and FF      47.5 ps, 42.6 ps    47.0 ps, 42.3 ps
North registers against their aims      7.53 ps at most     7.42 ps at most
Clock skew (sign-off figure)            28.5 ps             21.5 ps
Clock latency (sign-off figure, SS)     256 ps              267 ps
Static drop, VDD and VSS                1.13%, 1.48%        0.97%, 1.36%
Utilization                             57.1%               57.2%
SLVT share of the final netlist         13.4%               14.3%
Final netlist's proof                   11 s                15 s
Bench runs                              12, and 8 extra     12, and 3 extra
Mutants, default draw                   29 of 30, 18 of 20  29 of 30, 17 of 20
Coverage, lines and branches            100%, 100%          100%, 100%
Latency, full frame                     11, 1,531,147       11, 1,531,147
======================================  ==================  ==================

Release 2.6's figures are those of run R30, whose layout this run rebuilt;
release 2.5's are run R29's. Power, drop and slack through the SRAMs rest
on their typical-only views and are estimates.

What stays open is listed in the README: 30 of the 70 north input ends
under the 7.5 ps hold aim at the fast corner, the clock tree not shortened,
the two timers' readings of one conditional arc that the model check
showed, and the cases that the loop runs do not reach.
