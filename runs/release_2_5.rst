Release 2.5
===========

Release 2.5 is commit 9c3c212. It is release 2.4's function, speed grade
(0.750 ns, 1.33 GHz) and die and pins, with the items that release 2.4 left
open closed: a band-base queue of three entries, three more bench runs and
their gate-level runs, the north port registers on a branch of the clock
entry, SRAM clock feeds with a repeater halfway, and the west delay cells
fixed at their pins. ``make signoff SIGNOFF_FLAGS=--release`` ran from a
clean checkout of that commit, with an empty build folder and the locked
limits beside it. It rebuilt the level from the RTL to GDS and the hand-off
views, and rebuilt release 2.4 from b3f2bef (``make release-2.4``) as the
start of the frozen check. The sign-off command gave SIGNOFF PASS under the
release bars, with nothing pending, and every own check that the target runs after it passed. The run took 53
minutes at four threads.

The synthesized netlist, the final netlist, the final DEF, the Liberty views,
the SPEF and the LEF are byte for byte those of run R29 (Sign-off R29), and
the GDS differs from R29's only in the dates of its library and structure
records (compared record by record). The LEF is byte for byte release
2.4's.

.. image:: route_r29.png
   :width: 700

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  frozen       4 of 4 items passed, 282 s
    PASS  slack        36 of 36 items passed, 282 s
    PASS  mutants      2 of 2 items passed, 356 s
    PASS  gatesim      24 of 24 items passed, 676 s
    PASS  power        3 of 3 items passed, 781 s
    PASS  rtl          7 of 7 items passed, 614 s
    PASS  drc          3 of 3 items passed, 920 s
    PASS  ir           2 of 2 items passed, 937 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 167 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=7653.4 ... power_mw=114.26 period_ns=0.75 setup_slack_ns=0.001575 hold_slack_ns=0.00094
    SIGNOFF PASS dre: 31 passed; not applicable: antenna, rebuilt, levels

    equiv: build/dre/final/dre.v is proved equal to the RTL: 2672 compare points,
      82414 tap, fill and decap cells left out, proof 14 s, in all 15 s
    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    check-seed-reuse: seed_reuse_requested_word caught: ERROR cycle 529: ...
    check-seed-reuse: seed_reuse_lane0 caught: ERROR cycle 560: ...
    bench-netlist-extra: 24 runs pass (synthesized and final netlist, random
      starts 1 to 3 and all ones; reset_header 18,960, narrow_rate 5,945 and
      band_stage 1,995 cycles)
    check-clock-slew: every clock network pin within 60 ps at both corners in both modes
    FIGURE frame_cycles 1531147
    power_table: build/dre/power/table.rst, 114.26 mW in the rows, 114.26 mW in the run

``frozen`` compared the ports, pin shapes, pin order and outline with
release 2.4's final DEF. ``goals`` held the period to 0.750 ns and the
workload power to 120 mW. ``faults`` planted all five faults, the two
release-only ones (the changed gate for the equivalence proof, the raised
clock slew) among them, and each own check failed on its fault and passed
without it. ``record`` compared the recorded figures with run R29's.
``mutants`` and ``coverage`` count the testbench's twelve runs alone at a
release; the extra bench's runs (``reset_header``, ``narrow_rate``,
``band_stage``) ran at gate level in ``make bench-netlist-extra``, 24 runs
on the synthesized and final netlists from three random starts and from all
ones.

Figures against release 2.4
---------------------------

======================================  ==================  ==================
Figure                                  Release 2.5         Release 2.4
======================================  ==================  ==================
Clock period at SS                      0.750 ns            0.750 ns
Setup at SS, worst path                 +1.58 ps            +2.06 ps
Hold at FF, at SS                       +0.94 ps, +11.1 ps  +2.02 ps, +17.4 ps
North ends under the 7.5 ps hold aim    57                  28
Shift setup at SS                       +7.14 ns            +7.14 ns
Workload power (estimate)               114.26 mW           116.66 mW
Synthesized cells, flops                42,298, 8,496       42,512, 8,528
Final cells, cell area                  49,221, 7,653 um2   49,069, 7,710 um2
Hold buffers                            310                 303
Worst clock-network pin, SS and FF      47.0 ps, 42.3 ps    57.0 ps, 53.0 ps
North registers against their aims      7.42 ps at most     not held
Clock skew (sign-off figure)            21.5 ps             19.8 ps
Clock latency (sign-off figure, SS)     267 ps              266 ps
Static drop, VDD and VSS                0.97%, 1.36%        1.16%, 1.51%
Utilization                             57.2%               57.3%
SLVT share of the final netlist         14.3%               25.3%
Final netlist's proof                   14 s                15 s
Bench runs                              12, and 3 extra     12
Mutants, default draw                   29 of 30, 17 of 20  29 of 30, 17 of 20
Coverage, lines and branches            100%, 100%          99.7%, 100%
Latency, full frame                     11, 1,531,147       11, 1,531,147
======================================  ==================  ==================

Release 2.5's figures are those of run R29 (Sign-off R29), whose layout
this run rebuilt; release 2.4's are run R28's. Power, drop and slack
through the SRAMs rest on their typical-only views and are estimates.

What stays open is listed in the README: the north inputs' hold aim at the
fast corner is met by 13 of 70 ends, the clock tree was not shortened, and
the ECO stage's readings of the north feeds and north hold differ from the
hand-off's and sign-off's by the amounts that the run record of the north
clock trials gives.
