Sign-off R29: release 2.5's record
==================================

Release 2.5 is release 2.4's function, grade (0.750 ns at the slow corner),
die and pins, with the band-base queue cut to three entries, the north port
registers on a branch of the clock entry, a BUFx8 at the tap and a BUFx16f
repeater halfway on each SRAM clock feed with at most four feeds a tap net,
the ECO stage's port path tuning and mends, and the west delay cells fixed
at their pins. Run R29 is ``make signoff SIGNOFF_FLAGS=--record`` of commit
ce06fde and run S7 is the plain ``make signoff`` of the same commit. Each
ran from a clean checkout in a folder of its own beside the locked limits,
built every stage from synthesis on, rebuilt release 2.4 from b3f2bef
(``make release-2.4``) for the frozen check and the views' comparison, and
took 64 (S7) and 65 minutes (R29) at four threads.

The two runs built the same block. Their synthesized and final netlists,
final DEF, database, LEF and Liberty views are byte for byte the same, and
their GDS files differ only in 546 bytes of the records' time stamps. The
rebuilt release 2.4 gives R28's netlist, Liberty views, insertion report
and chain file byte for byte.

R29 ended in SIGNOFF PASS with 30 checks passing. Its ``record`` check is
not applicable under ``--record``, and it wrote 14 figures to
``runs/signoff.csv``. S7 passed the same 30 checks and failed ``record``
alone, because the workload power fell from R28's recorded 116.66 mW to
114.26 mW, beyond the 2.33 mW that the check allows. That is the record
that R29 renews. Every own check that ``make signoff`` runs after the
command passed in both runs. S7's make target exited 2 because the command
failed, and R29's exited 0.

.. image:: route_r29.png
   :width: 700

The picture is R29's final DEF, copied to a folder of our own and drawn by
``flow/image.tcl`` as ``make route-image`` draws it.

Report lines
------------

R29, with S7's differing lines after them::

    PASS  equiv        6 of 6 items passed, 307 s
    PASS  frozen       4 of 4 items passed, 404 s
    PASS  slack        36 of 36 items passed, 484 s
    PASS  rtl          7 of 7 items passed, 1291 s
            note: not a full proof: 83 of 28054 compare points rest on 20000 random cycles
    PASS  power        3 of 3 items passed, 1505 s
    PASS  drc          3 of 3 items passed, 1665 s
            note: the deck ran on 94 of the die's 468 windows; --seed draws others
            note: 68714 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1709 s
    PASS  ir           2 of 2 items passed, 1722 s
    PASS  clocks       10 of 10 items passed, 1964 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 53 s
            note: 2 faults are planted only at a release
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dre: 30 passed; not applicable: antenna, rebuilt, levels, record

    S7:
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 114.26, recorded as 116.66 (within 2.33)
    SIGNOFF FAIL dre (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The own checks of R29::

    equiv: build/dre/final/dre.v is proved equal to the RTL: 2672 compare points,
      82414 tap, fill and decap cells left out, proof 15 s, in all 16 s
    ports compared 754, untimed on both sides 8, 0 failed, see build/dre/views/check_model_slow.txt
    ports compared 754, untimed on both sides 8, 0 failed, see build/dre/views/check_model_fast.txt
    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    check-clock-slew: every clock network pin within 60 ps at both corners in both modes
    FIGURE frame_cycles 1531147
    power_table: build/dre/power/table.rst, 114.26 mW in the rows, 114.26 mW in the run

``check-reset`` gave no unknown handshake output after the first reset from
a four-state start and three random starts, ``check-seed-reuse`` passed
both seeds and caught both planted faults, ``check-slvt`` and
``check-floorplan-final`` passed, and ``make bench-netlist-extra`` passed
all 24 runs (below).

Figures against release 2.4
---------------------------

======================================  ===================  ===================
Figure                                  R29 (release 2.5)    R28 (release 2.4)
======================================  ===================  ===================
Setup at SS (worst path)                +1.57 ps             +2.06 ps
Hold at FF, at SS                       +0.94 ps, +11.1 ps   +2.02 ps, +17.4 ps
Shift setup at SS                       +7.14 ns             +7.14 ns
Workload power (estimate)               114.26 mW            116.66 mW
Synthesized cells, cell area            42,298, 6,389.8 um2  42,512, 6,326.7 um2
Final cells, cell area                  49,221, 7,653.4 um2  49,069, 7,710.1 um2
Registers                               8,514                8,546
Utilization                             57.2%                57.3%
SLVT share of the final netlist         14.3%                25.3%
Hold buffers                            310                  303
Worst clock-network pin, SS and FF      47.0 ps, 42.3 ps     57.0 ps, 53.0 ps
Clock skew (sign-off figure)            21.5 ps              19.8 ps
Clock latency (sign-off figure, SS)     267 ps               266 ps
Model clock tree path, SS               155.17 to 269.67 ps  141.43 to 265.53 ps
Model clock tree path, FF               111.65 to 184.04 ps  105.65 to 183.99 ps
Register clock arrival at SS (nominal)  234.3 to 269.7 ps    231.6 to 265.5 ps
Register clock arrival at FF (nominal)  161.7 to 184.0 ps    157.3 to 184.0 ps
Mean register arrival, derated, SS, FF  252.8 ps, 174.4 ps   249.7 ps, 172.3 ps
Port register skew at SS                11.1 ps              9.6 ps
Static drop, VDD and VSS                0.97%, 1.36%         1.16%, 1.51%
Timing model against the flat block     2.27 ps at most      2.11 ps at most
Wire length                             696,036 um           697,507 um
======================================  ===================  ===================

In the table of runs, S7 and R29 give the route stage's last global route
(5 tracks of overflow) and an area of 23,887 um2 (57.2%), every cell, tap
and macro. The worst clock-network pin is now the clock pin of row-store
bank 0, set A (47.0 ps at the slow corner, 42.3 ps at the fast one). The
feed inputs that failed the slew check in run N32 stay under 43 ps. All
eleven feeds hang on three upper nets of the register tree, four, four and
three a net. The insertion figures are those of
``build/dre/handoff/dre_insertion.txt``.

Worst paths
-----------

The worst setup path at the slow corner runs from ``cmap_ready`` into
``u_cmap.select_q[3]`` (+1.57 ps). Its data passes the port buffer, an
AND2x4, an AO22x2 and a BUFx3 hold buffer in 95.4 ps. The 550 ps budget
leaves 200 ps of the cycle. The reference register's clock comes at
288.4 ps (late) and the capturing register's, at the end of the north
branch, at 237.5 ps (early), and these 50.9 ps, the 30 ps of uncertainty
and 22.1 ps of setup time leave 97.0 ps for the data. The same end has
7.47 ps of hold at the fast corner, so both sides of its window are spent.

The worst hold path at the fast corner runs from ``cmap_ready`` into
``u_cmap.count_q[0]`` (+0.94 ps), through the port buffer, an inverter and
an AO22 (32 ps), with its setup at +19.0 ps. The ECO stage read this end at
5.3 ps after its tuning, 4.4 ps more than sign-off does, where the stage's
second hold repair counts on a lead of 3.1 ps (Helmond-DRE specification,
Clock tree). The port's own buffer is now SLVT, which takes about 3 ps from
each ``cmap_ready`` path at the fast corner.

Other worst figures of R29 at the slow corner: output setup +41.9 ps
(``cmap_data[32]``, R28 +42.1 ps on ``cmap_data[35]``), register to
register +20.2 ps in the warper's u accumulator (``acc_u_q[3]`` to
``acc_u_q[26]``, R28 +32.3 ps into the seed store's read gate), and shift
setup +7.144 ns into ``u_input.head_q[100]``.

North ends under the hold aim
-----------------------------

Every end under the ECO stage's 7.5 ps hold aim at the fast corner starts
at a north input, as in R28, but there are 57 of them against 28. Setup is
read at the slow corner on the same ends (``timing/func/{FF,SS}/sta.tsv``).

===========================================================  ===  ===  =============  ==============
Ends                                                         R29  R28  Hold, FF (ps)  Setup, SS (ps)
===========================================================  ===  ===  =============  ==============
Prior port register from ``prior_data``                      44   26   1.72 to 7.24   7.87 to 17.13
From ``prior_valid`` (ready registers, ``port_word_q[57]``)  3    1    1.72 to 6.74   11.42 to 15.69
Coarse-map port registers from ``cmap_ready``                9    0    0.94 to 7.47   1.57 to 19.63
``u_reset.pin_q`` from ``rst_n``                             1    1    4.26           11.22
===========================================================  ===  ===  =============  ==============

The R28 column counts the same classes (hold 2.02 to 7.46 ps, setup 9.48 to
24.33 ps). Every coarse-map port register is now under the aim, because
its clock comes from the branch about 8 ps before the mean at the fast
corner and ``cmap_ready``'s data paths are shorter. In R28 these registers
stood 9.0 ps before the mean on tree taps and their hold was at least
7.5 ps.

North registers against their aims
----------------------------------

Nominal arrival less the nominal mean register arrival, less the aim, from
R29's insertion report. The gate is judged by the mean of its 58 registers.
The report passes with a tolerance of 12 ps.

=====================================  =========  =========  ==========  ==========
Register                               Aim fast   Aim slow   Miss fast   Miss slow
=====================================  =========  =========  ==========  ==========
``u_prior.u_port_gate.u_icg``          -12        -2         +4.96       -0.79
``u_reset.pin_q``                      -8         -6         +0.39       -4.84
``u_prior.ready_q``                    -5         -3         +0.39       -2.15
``u_prior.ready_out_q``                -5         -3         -1.60       -5.54
``u_cmap.count_q[0]``                  -8         -6         +0.26       -5.26
``u_cmap.count_q[1]``                  -8         -6         -0.24       -7.41
``u_cmap.read_pointer_q``              -8         -6         +0.16       -5.35
``u_cmap.high_half_q``                 -8         -6         +0.27       -5.25
``u_cmap.word_valid_q``                -8         -6         +0.26       -5.26
``u_cmap.select_q[0]``                 -8         -6         +0.20       -5.15
``u_cmap.select_q[1]``                 -8         -6         +0.06       -6.90
``u_cmap.select_q[2]``                 -8         -6         +0.47       -4.93
``u_cmap.select_q[3]``                 -8         -6         -0.17       -7.42
=====================================  =========  =========  ==========  ==========

At the fast corner every register but the gate lies within 1.6 ps of its
aim. At the slow corner all stand early, by 0.8 to 7.4 ps, as in run N33.
In R28, on tree taps, the ready and coarse-map registers stood 9.0 ps
before the mean at the fast corner and 6.7 ps before it at the slow one,
and the gate at -8.5 and -2.1 ps (north clock trials, The problem).

Power
-----

Power by group (``make power-table``), both at 0.750 ns:

====================  ========  ========
Group                 R29 (mW)  R28 (mW)
====================  ========  ========
SRAMs                 23.05     23.04
SRAM allowances       37.00     37.00
Clock tree            7.23      6.94
Registers             18.75     19.95
Logic                 16.03     17.65
Repair and ports      10.83     10.61
Other                 0.03      0.03
Leakage               1.39      1.46
Total                 114.26    116.66
====================  ========  ========

The registers fall by 1.20 mW, nearly all in the window alignment
(3.46 against 4.63 mW), whose flops are no longer upsized (below). The
logic falls by 1.62 mW, 1.06 mW of it in the correlator. The clock tree is
492 SLVT buffers (6.97 mW) and 63 clock gates (0.26 mW), with the nine
branch stages and the eleven SRAM repeaters among the buffers. The SRAM
access rates are R28's.

Cells and area
--------------

The synthesized netlist has 214 cells fewer and 63.1 um2 more cell area
than release 2.4's. The queue's 32 flops and its clock gate take 33 cells
and 9.4 um2 away. The rest of the netlist, nearly all of it from RTL that
did not change, grows by 72.5 um2 although it has 181 cells fewer, because
synthesis maps it differently. For example, it has 2,954 AO32x1 and 500 FAx1 fewer in RVT
and 1,832 and 586 more in LVT, and the share of LVT cells rose from 22.7%
to 33.4%. The final netlist, by the instance names of the stages that made
each cell:

======================================================  =====  ==========
Cause                                                   Cells  Area (um2)
======================================================  =====  ==========
Flops (the queue's 32, and smaller sizes after repair)  -32    -58.4
Clock gate of the queue                                 -1     -0.2
Synthesized logic, after repair and remapping           -205   +10.7
Timing-repair buffers                                   +338   -9.8
North branch stages                                     +9     +2.9
SRAM feed repeaters                                     +11    +3.5
SRAM feeds (BUFx8 instead of BUFx16f)                   0      -1.6
Register tree buffers                                   +9     -1.9
North port feeds                                        0      -0.2
Hold buffers and mends (301 and 9 against 274 and 29)   +7     -0.1
Slew-repair buffers                                     +16    +1.7
Output port buffers                                     0      -3.3
All                                                     +152   -56.7
======================================================  =====  ==========

Setup repair upsized far fewer flops than in R28, 27 SDFHx4 against 541,
most of those in the window alignment, so the flops are 58.4 um2 smaller
with 32 fewer. The SLVT cells fall from 12,400 to 7,055. We have not traced
why repair needed fewer upsizes and threshold swaps on this netlist.

Hold buffers by class (``make report-hold``):

=======================  =====  =====
Class                    R29    R28
=======================  =====  =====
input ``prior``          115    109
scan-in path             107    138
register to register     41     18
input ``scan_in``        29     26
register to SRAM pin     12     0
input ``disp_ready``     4      1
input ``cmap_ready``     1      0
input ``rst_n``          1      1
input ``desc``           0      10
all                      310    303
=======================  =====  =====

The 12 buffers into SRAM pins are new. The SRAM clocks come later against
the registers than in R28, at the fast corner 21.1 to 66.3 ps before the
mean register arrival against 27.1 to 71.3 ps, and the least hold slack at
an SRAM input is 10.9 ps (prior band) against 11.7 ps
(``make report-sram-clocks``).

Verification
------------

The mutant check caught 29 of 30 and 17 of 20, with one control mutant set
aside by rule (two in R28). The four survivors are R28's (verification
document). Coverage was 100.0% of lines (769 of 769) and 100% of branches
(286 of 286), against 99.7% and 100% in R28. The ``rtl`` check rests 83 of
its 28,054 compare points on random cycles, 44 warper registers and, new
in this run, 39 of the subpixel fitter's ``operand_triple`` registers (33
warper registers in R28). The equivalence checker proves the whole final
netlist in 15 s (16 s in all, 17 s in S7).

``make bench-netlist-extra`` ran reset_header (18,960 cycles), narrow_rate
(5,945 cycles) and band_stage (1,995 cycles) on the synthesized and the
final netlist, each from three random starts and from all ones. All 24
runs ended with BENCH PASS. ``make frame-full`` took the 1920x1200 frame in
1,531,147 cycles, as in R28, and latency stays at 11 cycles.

What failed or went unchecked
-----------------------------

- S7 failed the ``record`` check on the power figure, which R29 renewed.
  Nothing else failed in either run.
- Under the functional constraints, the flat timing of ``make
  check-model`` reads ``cmap_ready``'s setup at -1.70 ps at the slow
  corner, and the Liberty model reads -1.74 ps. The sign-off command reads
  +1.57 ps on the same port with its own extraction. The model check
  compares the two sides and passes, so nothing fails on the negative
  reading.
- Hold at the fast corner is under the 7.5 ps aim on 57 north ends, the
  least 0.94 ps.
- The release-only faults were not planted. The DRC deck sampled 94 of 468
  windows. Power, drop and every slack through an SRAM rest on the macros'
  typical-only views and are estimates.
