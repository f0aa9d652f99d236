Sign-off run S5
===============

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
8e9ebfb, with an empty build folder and the locked limits beside the
checkout. The only change to the flow since release 1.0 is the input port
buffer, now the HB4xp67 delay cell (run H10 in ``hold_causes.rst``). The
sign-off command ended in SIGNOFF PASS with 28 checks passing, the lock
check among them. Of the own checks, one failed: the clock slew check found
one SRAM clock pin at 60.3 ps at the slow corner, against its 60 ps. The
make target therefore failed, and the design at 8e9ebfb is not signed off.

The new placement moved the tap nets, and the buffer of the row-store bank
1 set B clock pin landed 59.5 um from its SRAM, just under the 60 um at
which the flow adds a second buffer halfway. That wire and the pin's 25 fF
gave 60.3 ps. Three runs from S5's placement through the ECO stage then
tried the SRAM clock feed, judged by the clock slew check on the ECO
stage's database:

====  ======================================  ===========  =====  =====
Run   SRAM clock buffer, second buffer past   Worst, SS    Setup  Hold
====  ======================================  ===========  =====  =====
K1    BUFx16f, 45 um                          59.4 ps      +76.7  +10.6
K2    BUFx24, 45 um                           58.4 ps      +63.5  +10.9
K3    BUFx16f, 35 um                          59.4 ps      +76.7  +10.6
====  ======================================  ===========  =====  =====

K1 and K3 made the same seven second buffers, and their worst pin is one
that has a second buffer already, so a shorter distance alone gains
nothing more. The flow now takes K2's BUFx24 and 45 um (run S6).

==================================  ===========================  ===========================
Figure                              S3                           S5
==================================  ===========================  ===========================
Verdict                             SIGNOFF PASS                 SIGNOFF PASS, one own check
                                                                 failed
Setup, SS, func                     +62.7 ps                     +64.3 ps
Setup, FF, func                     +234.2 ps                    +230.1 ps
Hold, FF                            +11.1 ps                     +7.8 ps
Hold, SS                            +27.4 ps                     +27.4 ps
Clock-pin slew, SS (own check)      57.3 ps                      60.3 ps, one pin over
Hold buffers in the netlist         3,359                        1,288
Placed cells                        53,580                       52,067
Utilization                         58.1%                        57.6%
Power, TT workload                  111.6 mW                     109.8 mW
Drop VDD / VSS                      0.88% / 1.00%                0.88% / 0.85%
DRC and router markers              0, 0                         0, 0
SLVT share                          11.2%                        6.0%
==================================  ===========================  ===========================

The delay cells passed every check of the sign-off command, DRC and LVS
included, so the kit's HB4xp67 serves as a port buffer. The timing model
check passed with 2.35 ps at most, and the scan, reset, floorplan and
full-frame checks passed.

::

    SIGNOFF PASS dre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock slew slow/func: 10228 pins (9062 register and SRAM clock pins), worst 60.3 ps at
        u_pipeline.u_row_store.g_bank[1].u_set_b.u_macro/clk (fakeram7_64x256), 1 over 60 ps
    [ERROR FLW-0126] 1 clock network pins over 60 ps at slow/func
