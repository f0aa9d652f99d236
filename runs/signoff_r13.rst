Sign-off run R13: main after release 1.2
========================================

Run R13 is a plain ``make signoff`` from a clean checkout of b2d0927, with
an empty build folder and the locked limits beside it. It checks that the
commits after release 1.2 (bedb006), which add ``make report-views`` to
``make signoff``, ``make eco-image`` and the mask report's exit status on
an unreadable GDS, still build and sign off from nothing. It changes no
design file. The run took 42 minutes at four threads.

The sign-off command ended in SIGNOFF PASS with 31 checks passing and
antenna, rebuilt and levels not applicable. ``faults`` ran the three faults
that every run plants (the clock slew fault is kept to release runs), and
``record`` passed all 16 figures against ``runs/signoff.csv``. Every own
check passed, the mask report passed and the view report ran; the make
target exited 0.

::

    PASS  frozen       9 of 9 items passed, 452 s
    PASS  gatesim      18 of 18 items passed, 601 s
    PASS  rtl          7 of 7 items passed, 911 s
    PASS  drc          3 of 3 items passed, 1187 s
    PASS  faults       3 of 3 items passed, 69 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dre: 31 passed; not applicable: antenna, rebuilt, levels
    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    check-clock-slew: every clock network pin within 60 ps at both corners in both modes
    FIGURE frame_cycles 1530844
    BENCH PASS
    layers that differ: M1 M2 M3 M4 M5 V1 V2 V3 V4
    compare_masks: PASS, kept layers: M8 M9
    views of build/dre/handoff against build/base/handoff
      entries changed, of 6936: 3194 by more than 0.005, 117 by more than 0.1, 9 by more than 1
      entries changed, of 6936: 3150 by more than 0.005, 88 by more than 0.1, 0 by more than 1

The final DEF, the final netlist and both Liberty views are byte for byte
those of release 1.2's release run, and every sign-off figure is the same
but the RTL simulation time. The view report, which compares with the base
built in the same run, gives the same table as the comparison of release
1.2's views with release 1.1's release views (``release_1_2.rst``).
