N1 to N34: the north port registers on a branch of the clock entry
==================================================================

The registers at the north pins (the prior port register's clock gate,
``u_reset.pin_q``, the two prior ready registers and the coarse-map port
registers) now take their clock from a branch of the clock entry instead of
a tap of the register tree. These runs built that branch and the ECO
stage's tuning around it. N1 and N2 took release 2.4's netlist in the main
build. From N3 on the runs went in pairs, the odd one on release 2.4's
netlist (RTL b3f2bef, 8,546 registers) and the even one on this release's
(RTL ba4581c, 8,514 registers), each from the clock tree stage to the
hand-off views at four threads. From N5 on, placement was rerun once with
the west delay cells fixed (last section). In the tables, 2.4 marks release
2.4's netlist and new marks this release's.

Slack and hold are the ECO stage's own on extracted wires (``after`` lines
of ``changes.rpt``, functional mode), setup at the slow corner and hold at
the fast one. A register's position is its nominal arrival less the
nominal mean register arrival, on extracted wires. For N32 and N33 it
comes from the hand-off's insertion report. The earlier figures are those
that each run's stage logs gave at the time. SRAM figures rest on
typical-only views and are estimates.

The problem
-----------

In release 2.4 (run R28) each north register had a feed buffer at a tree
point within 30 um, chosen at the clock tree stage on estimated wires. That
stage read the ready and coarse-map registers 8.2 to 8.6 ps after the mean
at the fast corner, on their aim of +8 ps:

.. code-block:: text

    [INFO FLW-0072] u_prior.ready_q$_DFF_P_: fed by port_clock_feed_26804, 8.4 ps after the mean at the fast corner

On extracted wires they stood 9.0 ps before the mean at the fast corner
and 6.7 ps before it at the slow one, 17 ps before their aim (functional
constraints, nominal). The gate stood at -8.5 and -2.1 ps against its aim
of -12 ps. Which taps lie within 30 um depends on how the tree happens to be
drawn for a netlist, and the estimate did not show where they would land, so
the positions at which R28 signed off could not be planned for the next
netlist.

The branch
----------

The branch is a chain of the tree's root buffer (BUFx16f) from the clock
port buffer, placed in a zigzag 3.24 um south of the lowest north register and
centred on them, so that every stage stands as far from them as the next.
Each step of the zigzag is the mean net half perimeter a stage of the
register clock paths (58.4 um over 9.06 stages in N2). A branch stage then
has about the wire and the buffer of a tree stage, and its delay follows
the register tree's mean at both corners. Each register has a feed buffer
beside it on the stage net that brings it nearest its aim. A register's
offset from the mean is set by a stage count, a cell and a short wire, so it
can be aimed on any netlist.

The aims are given for each corner (``PORT_CLOCK_AIMS``), because the
branch follows the tree only roughly and the north window needs different
things at the two corners. The clock tree stage cannot judge the slow
corner. In N2 it read the mean register arrival at 189.7 and 318.0 ps at
the fast and slow corners, while extraction put the slow corner's mean at
278.1 ps:

.. code-block:: text

    [INFO FLW-0150] mean register arrival 189.7 ps at the fast corner and 318.0 ps at the slow; branch of 10 stages, its end at 184.9 and 300.9 ps; worst miss 17.3 ps

An error of 40 ps on the mean, with no measure of the branch's own error at
that corner, cannot place a register within a few ps. The clock tree stage therefore chooses
each stage at the fast corner only, with a correction for the estimate, and
the ECO stage judges both corners on extracted wires.

Trials
------

====  =====  ===============================================  ======  ======  ===================================
Run   RTL    Change                                           Setup   Hold    North registers against aims
                                                              (ps)    (ps)    (ps)
====  =====  ===============================================  ======  ======  ===================================
N1    2.4    branch of 20 um steps, stage chosen at both      -29.2   n/a     317 ps against a reference of
             corners on estimated wires, aims +8 ps                           244 ps at the slow corner
N2    2.4    step from the tree (58.4 um), ECO tunes the      -24.8   -6.5    +11.6 ps at the slow corner
             feed masters
N3    2.4    aims for each corner, stage chosen at the fast   n/a     n/a     fast within (+7.6); ``pin_q`` and
             corner, ECO moves a feed one stage                               ``ready_q`` +11.6 slow, FAIL
N4    new    as N3                                            n/a     n/a     +11 fast, +10.5 slow, FAIL
N5    2.4    estimate lead of 10 ps, ECO masters only         n/a     n/a     +20, FAIL
N6    new    as N5                                            -11.6   -8.4    +12, FAIL
N7    2.4    zigzag centred on the registers, feed delay      n/a     n/a     registers +1, gate +17.6, FAIL
             measured from the stage's output
N8    new    as N7                                            n/a     n/a     registers +12, gate +11, FAIL
N9    2.4    ECO moves a feed by stage arrival differences,   -17.8   n/a     within 2.8 fast, 2.3 slow
             the tree stage keeps a spare stage
N10   new    as N9                                            -17.8   n/a     ready registers -8.6 slow
N11   2.4    port tuning judged at every end of a buffer      -1.2    +3.1    n/a
N12   new    as N11                                           -17.9   n/a     ready registers -8.5 slow
N15   2.4    a second master round after extraction,          -14.6   n/a     within 3.4
             output ports tuned
N16   new    as N15                                           -15.8   n/a     within 3.4
N17   2.4    hard floors in the tuning                        -9.2    n/a     n/a
N18   new    as N17                                           -16.5   n/a     n/a
N19   2.4    no second round, port buffers keep their width   -6.6    +3.9    n/a
N20   new    as N19                                           -16.5   n/a     n/a
N21   2.4    north tuning between setup and hold repair       +0.9    +1.4    all within
N22   new    as N21                                           -10.0   n/a     ready registers -11.8 slow
N25   2.4    tuning by aims alone, mends at the hold margin   -20.4   +3.3    n/a
N26   new    as N25                                           +1.5    -6.1    ready registers on their -2 aim
N27   2.4    ready aims -9 and +1, no mends at output ports   -0.3    +2.3    all within
N28   new    as N27                                           -3.3    +1.0    ready -11.85 slow, FAIL
N32   new    tuning before the repairs, ready aims -5 and     -0.0    +2.4    within 9.41
             -3, tolerance 12 ps
N33   2.4    at most two SRAM feeds a tap net                 -1.6    +2.1    within 7.66
N34   new    as N33                                           n/a     n/a     failed at the clock tree stage
====  =====  ===============================================  ======  ======  ===================================

N1 placed the branch in 20 um steps and chose each stage on both corners'
estimates. Its north registers came at 317 ps at the slow corner against
244 ps for the reference register, and the ECO stage ended at -29.2 ps on a
``cmap_data`` output. N2 took the step from the tree and still missed by
+11.6 ps at the slow corner, which is where the estimate above was found.

N3 to N8 chose the stage at the fast corner alone. On release 2.4's netlist
(N3) every register met its fast aim, but ``pin_q`` and ``ready_q`` came
11.6 ps late at the slow corner. On this release's (N4) all came 11 ps late,
and the ECO stage moved nothing. The tree stage had read ``count_q[0]`` at
+19.6 ps where extraction gave +11.1 ps, so the stage choice now adds a
lead of 10 ps (``NORTH_BRANCH_ESTIMATE_LEAD``). N5 and N6 still missed by
+20 and +12 ps, because the feed delay was measured from the feed's input
and left out some 14 ps of wire from the stage to the feed. N7 and N8
centred the zigzag on the registers and measured the feed delay from the
stage's output. The registers of N7 came within 1 ps, but its gate missed
by 17.6 ps, and N8 missed by 11 to 12 ps. The stages stand about 19 ps apart
at the fast corner and the estimate errs by about 10 ps, so a choice on
estimated wires alone cannot meet a tolerance of 10 ps.

From N9 on, the ECO stage may move a feed to the stage before or after its
own on extracted wires, and the tree stage keeps a spare stage for that.
N9 met every aim within 2.8 ps, and N10 left the ready registers at -8.6 ps
at the slow corner against a predicted -4.7 ps. Both ended at -17.8 ps,
because the port tuning had changed the buffer on ``prior_valid``, which
also feeds the ready registers, judged at one end only. N11 onward judge a
buffer at every end that it reaches. The remaining failures moved between
the north clocks and the port tuning: a second master round after
extraction (N15, N16) slowed an output buffer that legalization put 6.5 um
away (``output14``, -14.6 ps) and a hold buffer on ``prior_ready`` took
44 ps (-15.8 ps), and with hard floors (N17, N18) the second round moved
clocks after the port paths had been tuned. N19 dropped the second round.

N21 and N22 tuned the north feeds after setup repair and before hold
repair, judged on setup at both sides of each register. Release 2.4's
netlist met every aim with +0.9 ps of setup. On this release's the worst
path was ``prior_valid`` into ``ready_out_q`` (-10.0 ps), whose clock came
11.8 ps before the mean at the slow corner. The later pairs shifted the
ready registers' aims (N23 to N28) and made the tuning follow the aims alone,
moving a feed to another stage only when that comes 3 ps nearer
(``NORTH_BRANCH_MOVE_MARGIN``). The stage-move prediction missed by 6 ps in
N24 and by up to 11 ps in N28, where the ECO stage moved the ready
registers to stage 8 with a BUFx5 RVT, predicted +8.2 and -7.7 ps and got
-2.7 and -11.8 ps. The tolerance is now 12 ps, about two thirds of a stage.
In N25 a mend buffer (BUFx2 SLVT) at the output port ``cmap_data[27]``
drove its 11.8 fF and took 40 ps, so output ports get no mends.

N29 and N30 moved the north tuning ahead of the ECO stage's repairs, so
that the repairs see the clocks as they stay. N30 showed that an aim pair
far apart, such as -9 and +1 ps for the ready registers, is met at neither
corner, because the branch keeps an offset about the same at both. The
ready registers are now aimed at -5 and -3 ps, 3 ps after the other
registers, since setup from ``prior_valid`` into them has the least room
(-11 ps at release 2.4's positions in N22). N32 is the committed flow
(57b29ed) on this release's netlist, and N33 and N34 add the limit of two
SRAM feeds a tap net (SRAM feeds, below).

Two netlists
------------

Each north register's nominal position less its aim, from the insertion
reports of N33 (release 2.4's netlist) and N32 (this release's), on
extracted wires. The gate is judged by the mean arrival at its 58
registers. Both reports pass, with a tolerance of 12 ps.

===============================  ====  ====  ========  ========  ========  ========
Register                         Aim   Aim   N33 fast  N33 slow  N32 fast  N32 slow
                                 fast  slow
===============================  ====  ====  ========  ========  ========  ========
``u_prior.u_port_gate.u_icg``    -12   -2    +5.00     -3.38     +0.65     +2.22
``u_reset.pin_q``                -8    -6    +0.03     -7.66     -6.73     -9.07
``u_prior.ready_q``              -5    -3    -0.85     -5.14     -8.28     -9.41
``u_prior.ready_out_q``          -5    -3    -0.99     -5.44     -7.94     -9.24
``u_cmap.count_q[0]``            -8    -6    +1.19     -4.24     -4.66     -5.79
``u_cmap.count_q[1]``            -8    -6    +0.83     -4.49     -4.77     -5.46
``u_cmap.read_pointer_q``        -8    -6    +0.86     -4.46     -3.54     -4.04
``u_cmap.high_half_q``           -8    -6    +0.21     -7.27     -2.25     -1.86
``u_cmap.word_valid_q``          -8    -6    +1.28     -4.07     -2.13     -1.63
``u_cmap.select_q[0]``           -8    -6    +0.25     -7.29     -2.26     -1.37
``u_cmap.select_q[1]``           -8    -6    +1.29     -3.91     -1.67     -0.70
``u_cmap.select_q[2]``           -8    -6    +0.26     -7.10     -1.94     -1.30
``u_cmap.select_q[3]``           -8    -6    +0.48     -6.84     -2.14     -1.65
===============================  ====  ====  ========  ========  ========  ========

N34, the same flow as N33 on this release's netlist, stopped at the clock
tree stage (SRAM feeds, below), so N32 stands for this release here. Its
flow differs from N33's only in the SRAM feed limit. At the slow corner
every register of N33 stands 3.4 to 7.7 ps early. In N32 every register but
the gate stands early at both corners, ``pin_q`` and the ready registers
the most (6.7 to 9.4 ps).

Insertion delay
---------------

The composition lines of the insertion reports (nominal means over the
register clock paths) and the mean register arrival with the derates. R28's
own report predates the composition line, so we ran the present report on
R28's final database and hand-off views (``make report-insertion`` with
``LAYOUT_DIR`` set to R28's build folder and ``VIEWS_WORK`` to one of our
own).

==========================================  =========  =========  =========
Figure                                      R28        N33        N32
==========================================  =========  =========  =========
Netlist                                     2.4        2.4        new
Registers                                   8,546      8,546      8,514
Mean register arrival, slow (derated, ps)   249.65     250.56     264.59
Mean register arrival, fast (derated, ps)   172.29     172.67     186.62
Stages                                      9.06       9.06       9.02
Cells, slow (ps, of it clock gates)         214.34     215.77     219.16
                                            (19.69)    (19.64)    (19.44)
Wires, slow (ps)                            42.88      42.37      54.12
Cells, fast (ps, of it clock gates)         131.97     132.95     134.93
                                            (11.54)    (11.53)    (11.65)
Wires, fast (ps)                            45.17      44.58      57.62
==========================================  =========  =========  =========

On release 2.4's netlist the new flow leaves the tree as it was (N33
against R28, +0.9 ps at the slow corner). On this release's netlist the
mean grew by 14.9 ps at the slow corner and 14.3 ps at the fast one, with
the same nine stages and the same gate delay. Of the growth, 11.2 ps at the
slow corner is wire and 4.8 ps is cells. The reports show two causes
without separating them. The new netlist's tree has more wire on its
paths, and in N32 six SRAM feeds hung on one upper net of the tree
(``clknet_1_0__f_clk``) beside the tree buffer ``clkbuf_leaf_0_clk``, whose
input edge reached 71.7 ps. N34 would have shown the tree with the feeds
spread, but it did not get that far.

A north input is timed against one reference register near the mean
arrival, with the 5% derates on the whole clock path of the reference
register and of the capturing one and no common path to credit. The
derates thus take about 10% of the insertion delay from the north window
at each corner, some 25 ps at the slow corner and 17 ps at the fast one in
N33. In N33's worst setup path the reference clock comes at 287.5 ps and
the capturing one at 237.2 ps. A tree 10 ps shorter would give the window
about 1 ps at that corner.

We did not shorten it. The clock enters at x = 211.9 um on the north edge
of the 253.5 x 172.0 um die, a pin frozen with release 1.2's pin list, so
the farthest registers are some 380 um away. The tree reaches them in about
nine stages within the 50 ps slew target, and the clock gates (64 in
release 2.4's netlist) sit inside it with their subtrees below them
(19.6 ps of the cell delay at the slow corner). With the entry fixed there,
a shorter tree needs fewer and longer stages than the slow corner's slew
target allows, and we did not try one.

SRAM feeds
----------

In R28 the worst clock-network pin of the block was bank 0 set B's gate,
at 57.0 ps at the slow corner, fed by a BUFx16f over 125.5 um. Each feed
now has a repeater halfway to its gate. In N32 the feeds' own inputs became
the worst pins, because six feeds stood on one tap net, and the slew check
failed at every corner and mode:

.. code-block:: text

      worst   73.1 ps  sram_clock_feed_37948/A (BUFx16f_ASAP7_75t_SL)
      worst   71.7 ps  clkbuf_leaf_0_clk/A (BUFx16f_ASAP7_75t_SL)
    [ERROR FLW-0126] 7 clock network pins over 60 ps at slow/func

The tap choice already kept four feeds a net at most, but the last step,
which brings back each feed's best tap over all passes, did not count them.
N33 and N34 allow two feeds a net, also in that last step.

=====  ==============  ==============  ===============  =====================================
Run    Worst pin,      Worst pin,      Pins over 60 ps  Worst pin at the slow corner
       slow (ps)       fast (ps)
=====  ==============  ==============  ===============  =====================================
R28    57.0            53.0            0                bank 0 set B's gate, end of a 125 um
                                                        feed
N32    73.1            76.1            7                a feed's input, six feeds on one net
N33    46.8            45.9            0                bank 1 set B's clock pin
N34    n/a             n/a             n/a              not reached
=====  ==============  ==============  ===============  =====================================

With two feeds a net the taps are fewer. In N33 the SRAM clocks land from
38.7 ps before to 28.8 ps after their aims at the fast corner on estimated
wires, with bank 3 set B fed from the clock port's own net. In N34 no
free tap within reach brought bank 3 set A nearer than 40.1 ps after its
aim, beyond the 30 ps at which the stage stops:

.. code-block:: text

    [INFO FLW-0062] u_pipeline.u_row_store.g_bank\[3\].u_set_a.u_macro/clk: aim 157.6 ps, arrival 197.7 ps at the fast corner; fed from clknet_leaf_7_clk 33.3 um away, gate 13.2 um from the pin
    [ERROR FLW-0063] the clock of u_pipeline.u_row_store.g_bank\[3\].u_set_a.u_macro/clk arrives after the mean arrival at the registers that write it

The limit of two feeds a net therefore fails on this release's netlist, and
this is the next work.

ECO port tuning and mends
-------------------------

The ECO stage first tunes the north feeds (master among BUFx2 to BUFx5 in
SLVT, LVT and RVT, and the stage next to its own). It then repairs setup
and hold, and mends each end still under the 10.6 ps hold margin whose
setup slack is at least 18 ps with a BUFx2 SLVT at its input, output ports
aside. Last, each buffer between a port and its register on a path under
the hold margin or the 1.5 ps setup floor takes the master that keeps both
floors at every end that it reaches and leaves the larger shortfall
smallest. A port's own buffer keeps its width, so that it keeps its place.

==============================  =====  =====
Figure                          N32    N33
==============================  =====  =====
North feeds changed             13     13
Hold ends mended                52     8
Port path buffers tuned         38     43
Setup after the ECO, slow (ps)  -0.0   -1.6
Hold after the ECO, fast (ps)   +2.4   +2.1
==============================  =====  =====

N33 ends 1.6 ps short of setup at the slow corner on ``prior_valid`` into
``u_prior.ready_out_q``, whose clock came 5.4 ps before its slow aim. The
ECO stage had read it at 3.6 ps before the aim when it chose the feed, and
setup repair could not close the rest. The sign-off command's slack group
ran on N32's layout only and passed, with +1.31 ps of setup at the slow
corner (``prior_valid`` to ``u_prior.ready_q``) and +2.44 ps of hold at the
fast one (``prior_data[34]`` to ``u_prior.port_word_q[26]``).

West delay cells
----------------

In R28, 70 of the 512 west delay cells stood 10 to 32.6 um from their pins,
although placement had left every one within 4.0 um. Logged after each
command of the clock tree stage, rerun from R28's placed database, they
moved only in the setup repair, and with that repair's cell moves turned
off none moved. The repair took each cell whose register and AO32 mux
stood 25 to 34 um away over to those loads, on paths with 47 ps of slack
or more. The ports then drove the long wires (up to 6.98 fF at a pin), and
the timing model followed them within 1.24 ps against its 3 ps limit.
Placement now fixes the cells after legalization. In a trial on R28's
placement (trial B) no cell stood beyond 4.0 um, no pin saw more than
1.15 fF and the model agreed within 0.10 ps. The placement of release 2.4's
netlist that N5 to N33 used reports all 512 cells fixed, the farthest
4.0 um from its pin (``desc_data[468]``). Counted on the final DEFs of N32
and N33 (cell origin to pin centre), every delay cell stands within 4.1 um
of its pin.

What failed or went unchecked
-----------------------------

- N34 failed at the clock tree stage, so this release's netlist has no
  layout with the present flow. The flow at 57b29ed (N32) fails the clock
  slew check on it.
- N33 ends at -1.6 ps of setup in the ECO stage, and the sign-off command
  was not run on it.
- Hold at the fast corner stays under the 7.5 ps aim on the prior port
  register (+2.1 ps in N33, +2.44 ps at sign-off in N32), as in R28.
- The ECO stage's reading of a register against its aims differs from the
  insertion report's after the repairs: for N33's cmap registers by about
  5 ps at the fast corner, for N32's ready registers by 12.5 ps (+4.2
  against -8.28 ps). We have not traced the cause.
- The figures of N13, N14, N23, N24, N29 and N30 were not kept beyond
  what is written above, and N31 is not recorded.
