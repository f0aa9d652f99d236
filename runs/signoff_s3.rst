Sign-off run S3
===============

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
17b9ee0, with an empty build folder, on the frozen RTL (b543309) and the
frozen outline. It rebuilt the level from synthesis through the new ECO stage
to GDS and the hand-off views, ran the sign-off command and then our own
checks. The sign-off command ended in SIGNOFF PASS, with 27 checks passing
and seven not applicable (lock, frozen, antenna, rebuilt, levels, faults, and
record, whose figures this run wrote to ``runs/signoff.csv``). The checkout
had no copy of the locked limits beside it, so the lock check was not run
here; CI and the release run compare it. Every own check passed and the make
target exited 0. The layout took 6 minutes, the sign-off command 24 and the
own checks 4, 34 minutes in all at four threads.

What changed since S2
---------------------

The clock tree stage feeds each SRAM clock pin from a buffer beside a tap
three levels above the leaves, walks the scan chains by clock leaf, and
takes the clock from a pin between the row store and the prior band through
a port buffer. Hold is no longer repaired on the global routes but in the
new ECO stage on extracted wires, to 7.5 ps. The causes are in
``hold_causes.rst`` (runs H1 to H9) and the stage in ``eco_stage.rst``.
216 spare cells (18 groups) stand in the layout, and the locked limits now
hold the outline as a goal of 43,605 um2.

==================================  ===========================  ===========================
Figure                              S2                           S3
==================================  ===========================  ===========================
Verdict                             SIGNOFF PASS                 SIGNOFF PASS
Setup, SS, func                     +60.7 ps                     +62.7 ps
Setup, FF, func                     +230.1 ps                    +234.2 ps
Hold, FF                            +6.6 ps                      +11.1 ps
Hold, SS                            +31.5 ps                     +27.4 ps
Setup, SS, shift                    +6.95 ns                     +6.97 ns
Clock skew                          44 ps                        26 ps
Port register skew, SS              17.2 ps                      9.4 ps
Clock-pin slew, TT                  35.8 ps                      36.0 ps
Clock-pin slew, SS (own check)      75.9 ps, 7 pins over 60      57.3 ps, none over
Clock-pin slew, FF (own check)      62.4 ps, 2 pins over 60      50.3 ps, none over
Hold buffers in the netlist         5,534                        3,359
Placed cells                        55,490                       53,580
Utilization                         58.4%                        58.1%
Die area (goal 43,605 um2)          43,604.6 um2                 43,604.6 um2
Power, TT workload                  110.5 mW                     111.6 mW
Clock power, TT workload            4.4 mW                       4.7 mW
Drop VDD / VSS                      0.88% / 0.90%                0.88% / 1.00%
DRC markers, router markers         0, 0                         0, 0
SLVT share of the routed netlist    5.4%                         11.2%
Mutants, all and control            28 of 30, 19 of 20           29 of 30, 19 of 20
==================================  ===========================  ===========================

The 11.2% SLVT share comes from the ECO stage's repairs and stays well
under the 35% limit. The power rose by 1.1 mW, 0.3 mW of it in the clock
tree, which now has the SRAM repeaters, the port buffer and the spare
flops' clock pins.

Hold buffers by class (``make report-hold``):

====================  =====  =====  =====  =====  =====
Class                 S2     S3
====================  =====  =====  =====  =====  =====
input ``desc``        2,368  2,166
scan-in path          1,867  262
register to SRAM      714    260
register to register  290    396
input ``prior``       257    239
other inputs          38     36
all                   5,534  3,359
====================  =====  =====  =====  =====  =====

Report lines
------------

::

    PASS  slack        36 of 36 items passed, 421 s
            setup/func/SS 0.062742 ns, u_prior.ayx_q[0]$_DFF_P_/QN to u_prior.u_warper.acc_d_q[33]$_DFFE_PP_/D
            hold/func/FF 0.011109 ns, u_pipeline.u_window_align.window_left[53]$_DFF_P_/QN to
                u_pipeline.u_window_align.window_data[668]$_DFF_P_/SI
    PASS  clocks       10 of 10 items passed, 1460 s
            port_skew/func/SS/clk 0.0093718 ns (at most 0.05); 0 of 1344 port registers over
            slew/func/TT 36.016 ps (at most 60); 0 of 9052 pins over
    PASS  ir           2 of 2 items passed, 1293 s
            drop/VDD 0.88271 % (at most 2), 6.18 mV at u_base.u_store.u_macro (205.612, 19.104)
            drop/VSS 1.0041 % (at most 2), 7.03 mV at load_slew6780 (50.166, 119.34)
    PASS  goals        3 of 3 items passed
            die_area_um2 43605 (at most 43605)
    SIGNOFF PASS dre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    clock slew slow/func: 9976 pins (9062 register and SRAM clock pins), worst 57.3 ps at
        u_pipeline.u_row_store.g_bank[2].u_set_b.u_macro/clk (fakeram7_64x256), 0 over 60 ps
    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    FIGURE frame_cycles 1530844

The model check found the largest difference at ``scan_in[3]``: 2.21 ps of
setup and 2.15 ps of hold at the fast corner, within its 3 ps. The ECO stage
added 1,113 hold buffers and resized 209 cells, moved none, and rerouted
2,607 nets with no marker.

Unchecked
---------

The DRC deck ran on 94 of the die's 468 windows, drawn by the command, and
72,594 markers lie in rules that stock blocks break too and are not judged.
The SRAM views are typical only, so slack through the macros, the power and
the drop are estimates. ASAP7 has no antenna rules and no current-density
limits, so neither is judged. The lock check did not run in this checkout.
