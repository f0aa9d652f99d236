Release 2.3
===========

Release 2.3 is commit 637a865. It adds the weak-match marking to release
2.2 in release 2.2's die and pins: a frame's header may set a cost limit,
and the east port then sends 0xFF1 for each result whose best match is
weaker (Helmond-DRE interface, Weak matches). ``make signoff
SIGNOFF_FLAGS=--release`` ran from a clean checkout of that commit, with
an empty build folder and the locked limits beside it. It rebuilt the
level from the RTL to GDS and the hand-off views, and rebuilt release 2.2
from 599c915 (``make release-2.2``) as the start of the frozen check. The
sign-off command gave SIGNOFF PASS under the release bars, with nothing
open, and every own check that the target runs after it passed. The run
took 43 minutes at four threads.

The synthesized netlist, the final netlist and the final DEF are byte for
byte those of run R27 (``signoff_r27.rst``), and the LEF is byte for byte
release 2.2's.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 375 s
    PASS  mutants      2 of 2 items passed, 500 s
    PASS  gatesim      24 of 24 items passed, 526 s
    PASS  rtl          7 of 7 items passed, 744 s
    PASS  power        3 of 3 items passed, 780 s
    PASS  ir           2 of 2 items passed, 965 s
    PASS  drc          3 of 3 items passed, 973 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 172 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=105.67 period_ns=0.833 setup_slack_ns=0.023441 hold_slack_ns=0.00273
    SIGNOFF PASS dre: 31 passed; not applicable: antenna, rebuilt, levels

    equiv: build/dre/final/dre.v is proved equal to the RTL: 2672 compare points,
      81061 tap, fill and decap cells left out, proof 18 s, in all 19 s
    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    check-clock-slew: every clock network pin within 60 ps at both corners in both modes

``frozen`` compared the ports, pin shapes, pin order and outline with
release 2.2's final DEF. ``goals`` held the period to 0.833 ns and the
workload power to 110 mW. ``faults`` planted all five faults, the two
release-only ones (the changed gate for the equivalence proof, the raised
clock slew) among them, and each own check failed on its fault and passed
without it. ``record`` compared the 16 recorded figures with run R27's.

Figures against release 2.2
---------------------------

======================================  ==================  ==================
Figure                                  Release 2.3         Release 2.2
======================================  ==================  ==================
Setup at SS, worst path                 +23.4 ps            +17.6 ps
Hold at FF, at SS                       +2.7 ps, +16.1 ps   +5.7 ps, +19.6 ps
Workload power (estimate)               105.67 mW           104.27 mW
Synthesized cells                       42,621              41,630
Final cells, cell area                  49,406, 7,561 um2   48,854, 7,478 um2
Hold buffers                            313                 211
Worst clock-network pin, SS and FF      48.8 ps, 42.9 ps    48.9 ps, 43.1 ps
Clock skew (sign-off figure)            23.1 ps             27.4 ps
Static drop, VDD and VSS                0.81%, 1.10%        0.92%, 1.13%
Utilization                             56.9%               56.7%
SLVT share of the final netlist         9.2%                9.8%
Final netlist's proof                   18 s                18 s
Bench runs                              12                  9
======================================  ==================  ==================

Hold at the fast corner is met at +2.7 ps on ``cmap_ready`` into the
coarse-map word registers, under the 7.5 ps that the ECO stage aims for
(``weak_marks_layout.rst``, F6). Every end not fed by ``cmap_ready`` keeps
at least 9.1 ps.

Not run: the flow at any BAND other than 16, and the DRC deck on the 374
windows that its sample of 94 leaves out.
