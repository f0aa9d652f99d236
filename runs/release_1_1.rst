Release 1.1
===========

Release 1.1 of Helmond-DRE is commit 31f4a8a. It carries the layout of run
S6 (``signoff_s6.rst``): delay-cell buffers on the input ports, BUFx24
drivers on the SRAM clock pins, 216 spare cells and the post-route ECO
stage. ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
it, with an empty build folder and the locked limits beside the checkout.
The level was rebuilt from the frozen RTL (b543309) to GDS and the hand-off
views, the sign-off command ran with its release bars, and every own check
followed. The command ended in SIGNOFF PASS, with 29 checks passing (lock
and record among them) and five not applicable, and the make target exited
0. The run took 36 minutes at four threads.

The record was written by S6 from a clean checkout of 284c056. The commits
from 284c056 to 31f4a8a changed documents and records only, so the release
rebuilt S6's layout, and every figure equals S6's. The record check passes
on all 16 recorded figures.

Release 1.1's final database is the start of the metal-only ECO of release
1.2. ``make base`` rebuilds it from rtl/ in a folder of its own. Rebuilt
that way on the release machine, the base's synthesized netlist, final
netlist and final DEF were byte for byte those of the release run, so the
cells, their places and the wiring are the same.

Report lines
------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  slack        36 of 36 items passed, 427 s
    PASS  rtl          7 of 7 items passed, 744 s
    PASS  drc          3 of 3 items passed, 1107 s
    PASS  clocks       10 of 10 items passed, 1466 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    SLVT cells                       3335 (6.4%)
    check-clock-slew: every clock network pin within 60 ps at both corners in both modes
    all                              1243
    FIGURE frame_cycles 1530844
    BENCH PASS

Figures
-------

==================================  ==================  ==================
Figure                              Release 1.0         Release 1.1
==================================  ==================  ==================
Setup, SS, func                     +62.7 ps            +64.1 ps
Hold, FF                            +11.1 ps            +10.5 ps
Hold, SS                            +27.4 ps            +26.6 ps
Setup, SS, shift                    +6.97 ns            +6.97 ns
Clock skew                          26 ps               26 ps
Clock-pin slew, SS / FF / TT        57.3 / 50.3 / 36.0  58.4 / 52.6 / 33.8
Hold buffers                        3,359               1,243
Placed cells                        53,580              52,185
Utilization                         58.1%               57.7%
Die area (goal 43,605 um2)          43,604.6 um2        43,604.6 um2
Power, TT workload                  111.6 mW            109.9 mW
Drop VDD / VSS                      0.88% / 1.00%       0.88% / 0.94%
DRC and router markers              0, 0                0, 0
Full frame                          1,530,844 cycles    1,530,844 cycles
==================================  ==================  ==================

Power, drop and the slack through the SRAMs are estimates, since the SRAM
views are typical only.

Not run
-------

The DRC deck ran on 94 of the die's 468 windows, drawn by the command, and
the markers in rules that stock blocks break too are not judged. ASAP7 has
no antenna rules and no current-density limits. The timing model was
compared in the functional mode only. No fault of the project's own was
planted by the command (``faults`` is not applicable), and nothing was
frozen (``frozen``).
