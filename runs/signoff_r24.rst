Sign-off R24: release 2.1's record
==================================

Run R24 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 2e3b919 in a
clean checkout with an empty build folder and the locked limits beside it.
It builds release 2.1's RTL (SRAM clock gates, set-A and seed-store read
reuse, no stall holding registers) in release 2.0's die and pins, and
rebuilt release 2.0 from commit 36eb30b (``make release-2.0``) for the
frozen check and the views report. The sign-off command gave SIGNOFF PASS
with 30 checks passing, both goals among them, wrote 14 figures to
``runs/signoff.csv`` and compared none. Every own check that ``make
signoff`` runs after it passed, and the target exited 0. The run took 46
minutes at four threads.

.. image:: route.png
   :width: 700

Report lines
------------

::

    PASS  equiv        6 of 6 items passed, 304 s
    PASS  slack        36 of 36 items passed, 346 s
    PASS  frozen       4 of 4 items passed, 419 s
    PASS  mutants      2 of 2 items passed, 502 s
            note: survivor 104 (control): rtl/dre_row_store.sv:164: u_reset.rst_q[0] stuck at 1 as
                  the condition of 'a_kept_valid[m] <= 1'b0;'
    PASS  gatesim      18 of 18 items passed, 524 s
    PASS  power        3 of 3 items passed, 850 s
    PASS  rtl          7 of 7 items passed, 927 s
            note: not a full proof: 86 of 27826 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 1222 s
    PASS  clocks       10 of 10 items passed, 1534 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 60 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=105 period_ns=0.833 setup_slack_ns=0.019915 hold_slack_ns=0.00734
    SIGNOFF PASS dre: 30 passed; not applicable: antenna, rebuilt, levels, record

    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    SLVT cells                       4722 (9.4%)
    ok    utilization 57.1 % against 56 +- 3 %
    clock slew slow/func: 9522 pins (8448 register and SRAM clock pins), worst 58.3 ps at
      u_pipeline.u_row_store.g_bank[3].u_set_a.u_gate.u_icg/CLK (ICGx3_ASAP7_75t_L), 0 over 60 ps
    clock slew fast/func: ... worst 51.3 ps at the same pin, 0 over 60 ps
    FIGURE frame_cycles 1531147
    power_table: build/dre/power/table.rst, 105.00 mW in the rows, 105.00 mW in the run

Figures
-------

Power is on the testbench's workload at the typical corner, at the
signed-off period. Figures through the SRAMs rest on their typical-only
views and are estimates.

===================================  ==================  ==================
Figure                               R24 (release 2.1)   R21 (release 2.0)
===================================  ==================  ==================
Power, workload                      105.0 mW            124.0 mW
SRAM power, with allowances          58.9 mW             77.3 mW
SRAM power, without allowances       21.9 mW             40.3 mW
SRAM clock pins                      17.1 mW             35.5 mW
Clock tree power                     5.48 mW             5.58 mW
Setup, SS, functional                +19.9 ps            +19.8 ps
Hold, FF / SS                        +7.3 / +24.7 ps     +10.0 / +26.5 ps
Setup, shift mode, SS                +7.10 ns            +7.09 ns
Clock skew, sign-off figure          25.9 ps             23.9 ps
Port register skew                   10.2 ps             10.4 ps
Clock latency (mean arrival), SS     293.7 ps            285.8 ps
Worst clock-pin slew, SS / FF        58.3 / 51.3 ps      53.1 / 41.8 ps
SRAM clock pins, SS, nominal         213.6 to 312.4 ps   211.4 to 282.6 ps
Synthesized cells                    41,630              44,650
Registers                            8,420               9,230
Placed cells                         50,279              52,453
Hold buffers                         1,851               1,248
Utilization, routed                  57.1%               58.0%
SLVT share                           9.4%                8.5%
Drop, VDD / VSS                      0.93 / 1.07%        1.01 / 1.02%
Wire length                          674,858 um          697,475 um
Workload frame                       62,347 cycles       62,347 cycles
Full frame                           1,531,147 cycles    1,531,147 cycles
Latency                              11 cycles           11 cycles
===================================  ==================  ==================

The power by class is in the specification (Power) and comes from ``make
power-table``. Of the 19.0 mW taken off, 18.4 mW is at the SRAM clock pins;
every other class moved by less than 0.3 mW. The set-A banks are enabled in
58 to 60% of cycles (96% in R21), set B in 48% (100%), the seed store's
read port in 21% (100%) and the prior band in 4% (100%). What limits the
figure now is the fixed part: 37 mW of allowances, the SRAM reads and
writes that the workload needs (17.1 mW), and the pipeline's registers and
logic, whose gates are open 96.8% of the time.

The worst setup path runs from ``prior_data[56]`` into its port register, a
north input with 283 ps of the cycle, as in R21. The worst hold path at both
corners runs from ``cmap_ready`` into a coarse-map word register. The worst
clock pin is the clock input of a new SRAM clock gate, 1.7 ps under the
limit at the slow corner: the gate hangs on a tree net four levels above the
leaves, which the tree builder sized for its own loads only.

Hold buffers by class (``make report-hold``):

::

    class                         buffers   share
    register to SRAM pin              676   36.5%
    register to register              360   19.4%
    scan-in path                      294   15.9%
    input desc                        285   15.4%
    input prior                       187   10.1%
    input scan_in                      36    1.9%
    input disp_ready                    5    0.3%
    input cmap_ready                    5    0.3%
    input rst_n                         3    0.2%
    all                              1851

The SRAM clock pins now arrive 65 ps before to 34 ps after the mean register
arrival at the slow corner, against 59 ps before to 12 ps after in R21,
because the gate's delay is more than the one level of tree that the higher
tap takes off. The registers that write them need 154 more hold buffers
(0.24 mW in all).

Not checked
-----------

The DRC deck ran on 94 of the die's 468 windows. The ``rtl`` check rests 86
of its 27,826 compare points on random cycles. The planted fault that only a
release run plants (the raised clock slew) was not planted here.
