Sign-off run R12: release 1.2 recorded
======================================

Run R12 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
39262c9 with an empty build folder and the locked limits beside it. The
build rebuilt release 1.1 as the base (``make base``), resynthesized the
patched RTL as the netlist that equivalence compares with, ran the ECO stage
of run X1 on the base's final database, and wrote the final views and the
hand-off. The sign-off command ended in SIGNOFF PASS with 30 checks passing;
``frozen`` and ``faults`` passed rather than being not applicable, and
``record`` was not applicable because the run wrote ``runs/signoff.csv``.
Every own check passed and the make target exited 0. The run took about 45
minutes at four threads.

::

    PASS  equiv        6 of 6 items passed, 364 s
    PASS  slack        36 of 36 items passed, 459 s
    PASS  frozen       9 of 9 items passed, 518 s
    PASS  gatesim      18 of 18 items passed, 604 s
    PASS  lvs          7 of 7 items passed, 702 s
    PASS  rtl          7 of 7 items passed, 976 s
    PASS  drc          3 of 3 items passed, 1272 s
    PASS  faults       3 of 3 items passed, 39 s
    SIGNOFF PASS dre: 30 passed; not applicable: antenna, rebuilt, levels, record

    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    check-clock-slew: every clock network pin within 60 ps at both corners in both modes
    FIGURE frame_cycles 1530844
    layers that differ: M1 M2 M3 M4 M5 V1 V2 V3 V4
    compare_masks: PASS, kept layers: M8 M9

The faults check ran the three faults that every run plants (timing model
arc, chain file, moved pin); the clock slew fault is kept to release runs,
and none has been made of release 1.2.

==================================  ==================  ==================
Figure                              Release 1.1         R12 (release 1.2)
==================================  ==================  ==================
Setup, SS, func                     +64.1 ps            +65.2 ps
Hold, FF                            +10.5 ps            +10.5 ps
Hold, SS                            +26.6 ps            +26.6 ps
Setup, SS, shift                    +6.97 ns            +6.97 ns
Cells after synthesis               44,221              44,805 (resynthesized, for equivalence only)
Placed cells                        52,185              52,185
Wire length                         704,876 um          705,220 um
Power, TT workload                  109.9 mW            109.9 mW
Drop, worst rail                    0.94%               0.94%
Masks changed                       n/a                 M1 to M5, V1 to V4
==================================  ==================  ==================

Power, drop and the slack through the SRAMs are estimates, since the SRAM
views are typical only. The setup gain of 1.1 ps is not a faster path: the
worst path is release 1.1's, and the port budgets count from another
reference register, whose clock arrives 1.1 ps earlier (release 1.2's record,
Timing, power and drop). This record first put the gain down to the rewired
nets' routes, which the path reports do not bear out.

Not run: the release run of 1.2 (with its clock slew fault), and
``make bench-netlist`` on the patched netlist; the command's gatesim ran the
bench on it and passed.
