Release 2.4
===========

Release 2.4 is commit b3f2bef. It runs release 2.3's function at 0.750 ns
(1.33 GHz) in release 2.3's die and pins, so that twelve camera pairs at
60 frames a second keep 11% of the clock in reserve (Helmond-DRE
specification, Speed grade). ``make signoff SIGNOFF_FLAGS=--release`` ran
from a clean checkout of that commit, with an empty build folder and the
locked limits beside it. It rebuilt the level from the RTL to GDS and the
hand-off views, and rebuilt release 2.3 from 637a865 (``make
release-2.3``) as the start of the frozen check. The sign-off command gave
SIGNOFF PASS under the release bars, with nothing pending, and every own
check that the target runs after it passed. The run took 38 minutes at
four threads.

The synthesized netlist, the final netlist, the final DEF and the Liberty
views are byte for byte those of run R28 (Sign-off R28), and the GDS
differs from R28's only in the dates of its library and structure
records. The LEF is byte for byte release 2.3's.

.. image:: route_r28.png
   :width: 700

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 214 s
    PASS  slack        36 of 36 items passed, 275 s
    PASS  frozen       4 of 4 items passed, 293 s
    PASS  mutants      2 of 2 items passed, 484 s
    PASS  gatesim      24 of 24 items passed, 588 s
    PASS  power        3 of 3 items passed, 686 s
    PASS  rtl          7 of 7 items passed, 693 s
    PASS  ir           2 of 2 items passed, 864 s
    PASS  drc          3 of 3 items passed, 917 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 173 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=116.66 period_ns=0.75 setup_slack_ns=0.00206 hold_slack_ns=0.002016
    SIGNOFF PASS dre: 31 passed; not applicable: antenna, rebuilt, levels

    equiv: build/dre/final/dre.v is proved equal to the RTL: 2675 compare points,
      79859 tap, fill and decap cells left out, proof 15 s, in all 16 s
    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    check-clock-slew: every clock network pin within 60 ps at both corners in both modes
    FIGURE frame_cycles 1531147
    power_table: build/dre/power/table.rst, 116.66 mW in the rows, 116.66 mW in the run

``frozen`` compared the ports, pin shapes, pin order and outline with
release 2.3's final DEF. ``goals`` held the period to 0.750 ns and the
workload power to 120 mW. ``faults`` planted all five faults, the two
release-only ones (the changed gate for the equivalence proof, the raised
clock slew) among them, and each own check failed on its fault and passed
without it. ``record`` compared the 16 recorded figures with run R28's.

Figures against release 2.3
---------------------------

======================================  ==================  ==================
Figure                                  Release 2.4         Release 2.3
======================================  ==================  ==================
Clock period at SS                      0.750 ns            0.833 ns
Setup at SS, worst path                 +2.06 ps            +23.4 ps
Hold at FF, at SS                       +2.02 ps, +17.4 ps  +2.7 ps, +16.1 ps
Shift setup at SS                       +7.14 ns            +7.05 ns
Workload power (estimate)               116.66 mW           105.67 mW
Synthesized cells                       42,512              42,621
Final cells, cell area                  49,069, 7,710 um2   49,406, 7,561 um2
Hold buffers                            303                 313
Worst clock-network pin, SS and FF      57.0 ps, 53.0 ps    48.8 ps, 42.9 ps
Clock skew (sign-off figure)            19.8 ps             23.1 ps
Clock latency (sign-off figure, SS)     266 ps              306 ps
Static drop, VDD and VSS                1.16%, 1.51%        0.81%, 1.10%
Utilization                             57.3%               56.9%
SLVT share of the final netlist         25.3%               9.2%
Final netlist's proof                   15 s                18 s
Bench runs                              12                  12
Latency, full frame                     11, 1,531,147       11, 1,531,147
======================================  ==================  ==================

The worst setup and hold paths are north inputs whose path is the input
buffer alone, into the prior port register (``prior_data`` to
``u_prior.port_word_q[55]`` for setup at the slow corner, ``prior_data[58]``
to ``port_word_q[46]`` for hold at the fast corner). 28 such ends are under
the ECO stage's 7.5 ps hold aim, 27 bits of the prior port register and
``rst_n`` into the reset pin register (Speed grade trials at 0.750 ns).

Not run: the flow at any BAND other than 16, and the DRC deck on the 374
windows that its sample of 94 leaves out. Power, drop and every slack
through an SRAM rest on the macros' typical-only views and are estimates.
