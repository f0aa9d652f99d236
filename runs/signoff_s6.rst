Sign-off run S6
===============

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
284c056, with an empty build folder and the locked limits beside the
checkout. Since release 1.0 (the layout of S3) the flow buffers every input
port with the HB4xp67 delay cell (run H10 in ``hold_causes.rst``) and
drives the SRAM clock pins with BUFx24, with a second one past 45 um (runs
S5 and K1 to K3 in ``signoff_s5.rst``). The sign-off command ended in
SIGNOFF PASS with 28 checks passing, the lock check among them, and seven
not applicable (frozen, antenna, rebuilt, levels, faults, and record, whose
figures this run wrote to ``runs/signoff.csv``). Every own check passed and
the make target exited 0. The run took 29 minutes at four threads.

==================================  ===========================  ===========================  ===========================
Figure                              S2                           S3 (release 1.0)             S6
==================================  ===========================  ===========================  ===========================
Setup, SS, func                     +60.7 ps                     +62.7 ps                     +64.1 ps
Setup, FF, func                     +230.1 ps                    +234.2 ps                    +229.9 ps
Hold, FF                            +6.6 ps                      +11.1 ps                     +10.5 ps
Hold, SS                            +31.5 ps                     +27.4 ps                     +26.6 ps
Setup, SS, shift                    +6.95 ns                     +6.97 ns                     +6.97 ns
Clock skew                          44 ps                        26 ps                        26 ps
Clock-pin slew, SS (own check)      75.9 ps, 7 pins over 60      57.3 ps                      58.4 ps
Clock-pin slew, FF (own check)      62.4 ps, 2 pins over 60      50.3 ps                      52.6 ps
Clock-pin slew, TT                  35.8 ps                      36.0 ps                      33.8 ps
Hold buffers in the netlist         5,534                        3,359                        1,243
Placed cells                        55,490                       53,580                       52,185
Utilization                         58.4%                        58.1%                        57.7%
Die area (goal 43,605 um2)          43,604.6 um2                 43,604.6 um2                 43,604.6 um2
Power, TT workload                  110.5 mW                     111.6 mW                     109.9 mW
Clock power, TT workload            4.4 mW                       4.7 mW                       4.9 mW
Drop VDD / VSS                      0.88% / 0.90%                0.88% / 1.00%                0.88% / 0.94%
DRC and router markers              0, 0                         0, 0                         0, 0
SLVT share                          5.4%                         11.2%                        6.4%
Timing model, largest difference    n/a                          2.21 ps                      2.35 ps
==================================  ===========================  ===========================  ===========================

Hold buffers by class (``make report-hold``):

====================  =====  =====  =====  =====  =====  =====
Class                 S2     S3     S6
====================  =====  =====  =====  =====  =====  =====
input ``desc``        2,368  2,166  191
scan-in path          1,867  262    257
register to SRAM      714    260    374
register to register  290    396    368
input ``prior``       257    239    13
other inputs          38     36     40
all                   5,534  3,359  1,243
====================  =====  =====  =====  =====  =====  =====

The tree stage inserted 608 hold buffers, the route stage 19 with its setup
repair and the ECO stage 616, and the
565 input ports carry a delay cell each in place of a BUFx2. The register
to SRAM class grew by 114 over S3, because the BUFx24 feeds and their second
buffers clock some SRAMs a few picoseconds later.

Report lines
------------

::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
            setup/func/SS 0.064126 ns, cmap_ready to u_sequencer.stall_q[2]$_DFF_P_/D
            hold/func/FF 0.010518 ns, u_pipeline.u_window_align.window_left[178]$_DFF_P_/QN to
                u_pipeline.u_window_align.window_left[145]$_DFF_P_/SI
    PASS  ir           2 of 2 items passed
            drop/VDD 0.883 % (at most 2), 6.18 mV at u_base.u_store.u_macro (205.612, 19.104)
            drop/VSS 0.93643 % (at most 2), 6.55 mV at rebuffer1746 (77.328, 51.84)
    SIGNOFF PASS dre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    clock slew slow/func: 10230 pins (9062 register and SRAM clock pins), worst 58.4 ps at
        u_pipeline.u_row_store.g_bank[1].u_set_a.u_macro/clk (fakeram7_64x256), 0 over 60 ps
    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    SLVT cells                       3335 (6.4%)
    FIGURE frame_cycles 1530844

Unchecked
---------

The DRC deck ran on 94 of the die's 468 windows, drawn by the command, and
70,842 markers lie in rules that stock blocks break too and are not judged.
The SRAM views are typical only, so slack through the macros, the power and
the drop are estimates. ASAP7 has no antenna rules and no current-density
limits. No release run was made on this commit: release 1.0 remains commit
9bebad3 with the layout of S3.
