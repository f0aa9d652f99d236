Sign-off R30: release 2.6's record
==================================

Release 2.6 is release 2.5's grade (0.750 ns at the slow corner), die and
pins with two faults mended. The prior search judges each flagged word by a
list of the maps due from the fabric's loop, so that a reset or a dropped
header no longer stops the engine for good (design review, finding 25),
and the shift mode times the switching of ``scan_en`` (finding 26). The
layout flow is release 2.5's, unchanged.

Run Q1 took the new RTL (ad393f1) through release 2.5's flow in a work tree
of its own, to learn whether the flow still closes before anything else was
changed. It did, so the final netlist of release 2.6 is Q1's. Run R30 is
``make signoff SIGNOFF_FLAGS=--record`` of commit d9fba3a, from a clean
checkout in a folder of its own beside the locked limits. It built every
stage from synthesis on, rebuilt release 2.5 from 9c3c212 (``make
release-2.5``) for the frozen check and the views' comparison, and took
about 55 minutes at four threads. Its final DEF is byte for byte Q1's, and
the rebuilt release 2.5 gives R29's final DEF and timing.

R30 ended in SIGNOFF PASS with 30 checks passing. Its ``record`` check is
not applicable under ``--record``, and it wrote 14 figures to
``runs/signoff.csv``. Every own check that ``make signoff`` runs after the
command passed, among them the 64 gate-level runs of the extra bench (eight
runs, two netlists, four starts).

.. image:: route_r30.png
   :width: 700

The picture is R30's final DEF, drawn by ``flow/image.tcl`` as ``make
route-image`` draws it.

Report lines
------------

::

    PASS  equiv        6 of 6 items passed, 173 s
    PASS  slack        36 of 36 items passed, 195 s
    PASS  frozen       4 of 4 items passed, 212 s
    PASS  gatesim      24 of 24 items passed, 294 s
    PASS  rtl          7 of 7 items passed, 432 s
            note: not a full proof: 33 of 28414 compare points rest on 20000 random cycles (u_prior.u_warper.high5_q[10], ...)
    PASS  mutants      2 of 2 items passed, 432 s
            note: survivor 18 (all): rtl/dre.sv:304: u_cmap.reset_pin stuck at 0 in '!reset_pin', in the logic of u_prior.prior_valid
            note: survivor 93 (control): rtl/dre_sequencer.sv:90: u_pipeline.u_argmin.rst stuck at 0 ...
            note: survivor 106 (control): rtl/dre_row_store.sv:164: u_reset.rst_q[0] stuck at 1 ...
    PASS  power        3 of 3 items passed, 454 s
    PASS  ir           2 of 2 items passed, 555 s
    PASS  drc          3 of 3 items passed, 594 s
            note: the deck ran on 94 of the die's 468 windows; --seed draws others
            note: 70587 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  clocks       10 of 10 items passed, 795 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 33 s
            note: 2 faults are planted only at a release
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dre: 30 passed; not applicable: antenna, rebuilt, levels, record

Own checks after the command::

    equiv: build/dre/final/dre.v is proved equal to the RTL: 2675 compare points, ..., proof 10 s, in all 11 s
    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    check-clock-slew: every clock network pin within 60 ps at both corners in both modes
    bench-netlist-extra: build/dre/final/dre.v, random:3, +test=loop_pairs_held: pass (26429 cycles)
    power_table: build/dre/power/table.rst, 114.07 mW in the rows, 114.07 mW in the run

``scan_en`` in the shift mode
-----------------------------

With the case analysis gone from the shift mode's constraints, the worst
setup path of that mode at both corners runs from ``scan_en`` to the test
enable of the east buffer's clock gates: +5.72 ns at the slow corner and
+6.60 ns at the fast one, against +7.14 ns for the mode's worst path in R29
with ``scan_en`` held. Hold of the mode is the functional mode's, since the
minimum delays are the same. We timed the paths from ``scan_en`` alone in
the sign-off command's own database and parasitics of R30, with the shift
constraints, in a session a corner: the least hold slack at a scan enable
is +136.1 ps at the slow corner and +64.6 ps at the fast one
(``u_input.tail_q[196]``). On release 2.5's layout, timed the same way with
the new constraints in the sign-off command (``--only timing``), the
shift mode passes with +6.04 ns of setup, and the least hold at a scan
enable is +68.1 ps (slow) and +25.0 ps (fast).

Ports against release 2.5
-------------------------

With this release's testbench and cases, we ran release 2.5's RTL
(9c3c212) and this one (d9fba3a) in the simulator on the fifteen runs that
release 2.5 had, each recording every port at every rising edge. The
traces are the same cycle for cycle in 13 runs. They differ in edges (from
cycle 1,094) and reset_held (from cycle 14,220), whose streams break the
loop: release 2.5's RTL fails both (edges at its watchdog, reset_held on
the frame-start flag of frame 3), and this RTL passes them. The five loop
runs were not compared, since release 2.5's RTL stops in each. The trace
module was a scratch file outside the repository.

Against release 2.5
-------------------

====================================  ==================  ==================
Figure                                R30 (release 2.6)   R29 (release 2.5)
====================================  ==================  ==================
Setup, SS, func                       +3.46 ps            +1.58 ps
Hold, FF                              +0.40 ps            +0.94 ps
Hold, SS                              +22.3 ps            +11.1 ps
Setup, SS, shift                      +5.72 ns            +7.14 ns
North input ends under 7.5 ps (FF)    30 of 70            57 of 70
Workload power, typical               114.07 mW           114.26 mW
Cells, synthesized / final            43,111 / 48,898     42,298 / 49,221
Registers (scan flops)                8,616               8,496
Clock gates                           64                  63
Cell area                             7,611.6 um2         7,653.4 um2
Utilization                           57.1%               57.2%
SLVT share of the final netlist       13.4%               14.3%
Hold buffers                          266                 310
Clock skew, insertion (SS)            28.5 ps, 256 ps     21.5 ps, 267 ps
Worst clock pin, SS / FF              47.5 / 42.6 ps      47.0 / 42.3 ps
North registers against their aims    7.53 ps at most     7.42 ps at most
Static drop, VDD / VSS                1.13% / 1.48%       0.97% / 1.36%
Wire length                           701,157 um          696,036 um
Timed endpoints                       48,166              39,004
Exceptions                            1                   2
Timing model against the block        2.27 ps at most     2.27 ps at most
``rtl`` points on random cycles       33 of 28,414        83 of 28,054
====================================  ==================  ==================

The list of due maps adds 120 registers and a clock gate to the prior path.
Synthesis gives 813 more cells but only 25 um2 more area. After layout the
final netlist has 323 fewer cells and 42 um2 less cell area than R29's, and
44 fewer hold buffers. The north inputs keep thin margins, but fewer ends
lie under the 7.5 ps aim at the fast corner (30 against 57), and the least
is +0.40 ps (``prior_data[34]`` into ``u_prior.port_word_q[26]``). The
worst setup path at the slow corner runs from ``prior_data[45]`` into
``u_prior.port_word_q[50]``, where R29's ran from ``cmap_ready``.

The timed endpoints rise by 9,162 because the shift mode now times the
scan enables, the clock gates' test enables and every functional path
behind the scan multiplexers. The one exception left is the case analysis
that holds ``scan_en`` at 0 in the functional mode.

Q1 at its stages
----------------

==========  ==========  ==========  =========  =======  =====
Run         Stage       Setup SS    Hold FF    Overflow  DRC
==========  ==========  ==========  =========  =======  =====
Q1          tree        -19.3 ps    -48.9 ps   n/a       n/a
release 2.5 tree        -14.7 ps    -45.3 ps   n/a       n/a
Q1          ECO         +0.9 ps     -1.5 ps    4         0
release 2.5 ECO         -1.0 ps     +4.1 ps    5         0
==========  ==========  ==========  =========  =======  =====

The ECO stage's own figures are on extracted wires with its own timer. It
read Q1's fast-corner hold 1.9 ps worse than sign-off (-1.5 against
+0.40 ps), and at the 1,278 ends below 20 ps of hold in R30 it reads at most
5.18 ps better than sign-off, 0.55 ps on average (``make
report-hold-ends``).

What changed in the views
-------------------------

``make report-views`` compared R30's Liberty views with release 2.5's. Of
6,936 entries a view, 5,780 (slow) and 5,783 (fast) moved by more than
0.005 ps, because the layout is new from synthesis on. The largest moves
are on the coarse-map outputs: ``cmap_data`` is driven by a BUFx2 SLVT
cell where R29 had a BUFx6f (or BUFx3), so at the large loads of the
tables the output transition rises by up to 310 ps and the delay by up to
126 ps, and the pins' max capacitance falls to 92.16 fF. At the 10 fF load
of the constraints the outputs keep their budget. The other arcs were not
traced class by class.

Model check against sign-off
----------------------------

``make check-model`` passes, but its flat timing of the block reads
``prior_valid``'s hold at the fast corner at -1.52 ps, where the sign-off
command reads +1.42 ps at the same end (``u_prior.ready_q``). We timed the
path in both timers on R30's database. With the hand-off's SPEF and the
sign-off command's Liberty list in the sign-off command's timer the end
reads +3.06 ps, and the data path from the port to the register takes
38.2 ps there against 34.0 ps in the layout tool's timer. That part of
the difference sits in one arc, the fall from A2 to Y of
``_083132_`` (AO33x2_ASAP7_75t_SL), at the same input slew (6.4 ps) and
load (2.2 fF): 11.0 ps in the layout tool's timer and 15.2 ps in the
sign-off command's. The cell's Liberty holds several arcs from A2 to Y
under ``when`` conditions and a default arc, and the two timers choose
among them differently. The arc gives 4.2 ps, 0.4 ps is the reference register
(``u_pipeline.u_argmin.g_pixel[5].node[2][2]`` in our check,
``u_pipeline.u_correlator.g_pixel[4].g_band[2].u_hamming.high_eights[0]``
in the sign-off command's constraints), and the sign-off command's own
extraction takes 1.6 ps back. Which arc the kit intends was not settled.

::

    layout tool:   _083132_/A2 (AO33x2_ASAP7_75t_SL)  slew 6.42  0.09  179.27 v
                   _083132_/Y  cap 2.18  slew 8.14     11.02  190.29 v   slack -1.52
    sign-off:      _083132_/A2 (AO33x2_ASAP7_75t_SL)  slew 6.41  0.09  179.69 v
                   _083132_/Y  cap 2.18  slew 8.89     15.19  194.87 v   slack +3.06 (hand-off SPEF)

Not checked
-----------

The DRC deck ran on a sample of 94 windows. The SRAM views are typical
only, so power, drop and slack through the macros are estimates. The views
were compared entry by entry but traced only on the coarse-map outputs.
