Release 1.0
===========

Release 1.0 of Helmond-DRE is commit 9bebad3. ``make signoff
SIGNOFF_FLAGS=--release`` ran from a clean checkout of it, with an empty
build folder and the locked limits beside the checkout, rebuilt the level
from the frozen RTL (b543309) to GDS and the hand-off views, ran the
sign-off command with its release bars, and then every own check, the
timing model check included. The command ended in SIGNOFF PASS, with 29
checks passing (the lock and record checks among them) and five not
applicable, and the make target exited 0. The run took 35 minutes at four
threads: 6 for the layout and the hand-off, 24 for the sign-off command and
5 for the own checks.

The sign-off command refuses ``--release`` and ``--record`` in one run,
because a release compares its figures with the record. The record was
therefore written by the closure run S3 (``signoff_s3.rst``), from a clean
checkout of 17b9ee0, and committed in ``runs/signoff.csv``. The commits from
17b9ee0 to 9bebad3 changed documents and records only, so the release
rebuilt the same layout: every figure equals S3's, and the record check
passes on all 16 recorded figures. The four-state reset check, the
floorplan and pin-side check and the scan chain file's load and unload
passed as well.

Report lines
------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 444 s
    PASS  drc          3 of 3 items passed, 1126 s
    PASS  clocks       10 of 10 items passed, 1443 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    SLVT cells                       6022 (11.2%)
    check-clock-slew: every clock network pin within 60 ps at both corners in both modes
    all                              3359
    FIGURE frame_cycles 1530844
    BENCH PASS

Figures
-------

==================================  ==================  ==================  ==================
Figure                              S2                  S3 (closure)        Release 1.0
==================================  ==================  ==================  ==================
Setup, SS, func                     +60.7 ps            +62.7 ps            +62.7 ps
Hold, FF                            +6.6 ps             +11.1 ps            +11.1 ps
Hold, SS                            +31.5 ps            +27.4 ps            +27.4 ps
Setup, SS, shift                    +6.95 ns            +6.97 ns            +6.97 ns
Clock skew                          44 ps               26 ps               26 ps
Clock-pin slew, SS / FF / TT        75.9 / 62.4 / 35.8  57.3 / 50.3 / 36.0  57.3 / 50.3 / 36.0
Hold buffers                        5,534               3,359               3,359
Placed cells                        55,490              53,580              53,580
Utilization                         58.4%               58.1%               58.1%
Die area (goal 43,605 um2)          43,604.6 um2        43,604.6 um2        43,604.6 um2
Power, TT workload                  110.5 mW            111.6 mW            111.6 mW
Drop VDD / VSS                      0.88% / 0.90%       0.88% / 1.00%       0.88% / 1.00%
DRC and router markers              0, 0                0, 0                0, 0
Timing model, largest difference    n/a                 2.21 ps             2.21 ps
Full frame                          1,530,844 cycles    1,530,844 cycles    1,530,844 cycles
==================================  ==================  ==================  ==================

Not run
-------

The DRC deck ran on 94 of the die's 468 windows, drawn by the command, and
the markers in rules that stock blocks break too are not judged. The SRAM
views are typical only, so slack through the macros, the power and the drop
are estimates, and the SRAM cells of the GDS are empty. ASAP7 has no
antenna rules and no current-density limits. The timing model was compared
in the functional mode only, and the shift mode has none. No fault of the
project's own is planted by the command (``faults`` is not applicable), and
no partition is frozen (``frozen``).
