N1 to N38: the north port registers on a branch of the clock entry
==================================================================

The registers at the north pins (the prior port register's clock gate,
``u_reset.pin_q``, the two prior ready registers and the coarse-map port
registers) now take their clock from a branch of the clock entry instead of
a tap of the register tree. These runs built that branch, the ECO stage's
tuning around it and the SRAM clock feeds of the same flow. N1 and N2 took
release 2.4's netlist in the main build. From N3 on the runs went in pairs,
the odd one on release 2.4's netlist (RTL b3f2bef, 8,546 registers) and the
even one on this release's (RTL ba4581c, 8,514 registers), each from the
clock tree stage to the hand-off views at four threads. From N5 on, placement
was rerun once with the west delay cells fixed (last section). N37 and N38
ran the layout scripts that ce06fde commits, which are the final flow. In
the tables, 2.4 marks release 2.4's netlist and new marks this release's.

Slack and hold are the ECO stage's own on extracted wires (``after`` lines
of ``changes.rpt``, functional mode), setup at the slow corner and hold at
the fast one. A register's position is its nominal arrival less the
nominal mean register arrival, on extracted wires. From N32 on it comes from
the hand-off's insertion report, and before that from each run's stage logs.
SRAM figures rest on typical-only views and are estimates.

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
that corner, cannot place a register within a few ps. The clock tree stage
therefore chooses each stage at the fast corner only, with a correction for
the estimate, and the ECO stage judges both corners on extracted wires.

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
N35   2.4    at most three SRAM feeds a tap net               n/a     n/a     failed at the clock tree stage
N36   new    as N35                                           -11.7   -4.2    within 6.70
N37   2.4    BUFx8 feed, BUFx16f repeater, four feeds a net   -3.2    +1.1    within 7.58
N38   new    as N37                                           -1.0    +4.1    within 7.42
====  =====  ===============================================  ======  ======  ===================================

N1 placed the branch in 20 um steps and chose each stage on both corners'
estimates, and its registers came 73 ps after the reference register at the
slow corner. N2 took the step from the tree and still missed by +11.6 ps
there, which is where the estimate error above was found. N3 to N8 chose the
stage at the fast corner alone. The tree stage had read ``count_q[0]`` at
+19.6 ps where extraction gave +11.1 ps (N4), so the choice now adds a lead
of 10 ps (``NORTH_BRANCH_ESTIMATE_LEAD``), and N7 and N8 measured the feed
delay from the stage's output rather than the feed's input, which had left
out some 14 ps of wire. The stages stand about 19 ps apart at the fast
corner and the estimate errs by about 10 ps, so a choice on estimated wires
alone cannot meet a tolerance of 10 ps.

From N9 on, the ECO stage may move a feed to the stage before or after its
own on extracted wires, and the tree stage keeps a spare stage for that.
N9 to N28 then traded the north clocks against the port tuning. The port
tuning had changed the buffer on ``prior_valid`` judged at one of its ends
(N9, N10), a second master round after extraction slowed an output buffer
6.5 um from its port (N15) and hard floors let it move clocks after the
port paths were tuned (N17, N18). N21 and N22 tuned the north feeds after
setup repair, judged on setup, and release 2.4's netlist met every aim with
+0.9 ps of setup. On this release's the worst path was ``prior_valid`` into
``ready_out_q`` (-10.0 ps), whose clock came 11.8 ps before the mean at the
slow corner. From N25 the tuning follows the aims alone, and moves a feed to
another stage only when that comes 3 ps nearer (``NORTH_BRANCH_MOVE_MARGIN``),
because the stage-move prediction missed by up to 11 ps (N28). A mend buffer
at the output port ``cmap_data[27]`` drove its 11.8 fF and took 40 ps (N25),
so output ports get no mends.

N29 and N30 moved the north tuning ahead of the ECO stage's repairs, so
that the repairs see the clocks as they stay, and the tolerance became
12 ps, about two thirds of a stage. N30 showed that an aim pair far apart,
such as -9 and +1 ps for the ready registers, is met at neither corner,
because the branch keeps an offset about the same at both. The ready
registers are now aimed at -5 and -3 ps. N32 (flow of 57b29ed, this
release's netlist) met every aim but failed the clock slew check, and N33 to
N38 changed only the SRAM feeds (SRAM feeds, below).

Two netlists
------------

Each north register's nominal position less its aim, from the insertion
reports of N37 (release 2.4's netlist) and N38 (this release's). The gate is
judged by the mean arrival at its 58 registers. The nominal mean register
arrival is 167.77 ps at the fast corner and 244.76 ps at the slow one in N37,
and 174.26 and 252.47 ps in N38. Both reports pass, with a tolerance of
12 ps.

===============================  ====  ====  ========  ========  ========  ========
Register                         Aim   Aim   N37 fast  N37 slow  N38 fast  N38 slow
                                 fast  slow
===============================  ====  ====  ========  ========  ========  ========
``u_prior.u_port_gate.u_icg``    -12   -2    +7.58     +6.15     +4.96     -0.79
``u_reset.pin_q``                -8    -6    +2.21     -5.20     +0.39     -4.84
``u_prior.ready_q``              -5    -3    +1.85     -4.43     +0.39     -2.15
``u_prior.ready_out_q``          -5    -3    +1.92     -4.28     -1.60     -5.54
``u_cmap.count_q[0]``            -8    -6    +4.73     -1.53     +0.26     -5.26
``u_cmap.count_q[1]``            -8    -6    +4.74     -1.53     -0.24     -7.41
``u_cmap.read_pointer_q``        -8    -6    +2.26     -4.93     +0.16     -5.35
``u_cmap.high_half_q``           -8    -6    +4.63     -1.66     +0.27     -5.25
``u_cmap.word_valid_q``          -8    -6    +4.72     -1.47     +0.26     -5.26
``u_cmap.select_q[0]``           -8    -6    +4.97     -1.12     +0.20     -5.15
``u_cmap.select_q[1]``           -8    -6    +4.92     -1.22     +0.06     -6.90
``u_cmap.select_q[2]``           -8    -6    +4.21     -1.07     +0.47     -4.93
``u_cmap.select_q[3]``           -8    -6    +4.73     -1.45     -0.17     -7.42
===============================  ====  ====  ========  ========  ========  ========

In N37 every register but the gate stands 1.9 to 5.0 ps late at the fast
corner and 1.1 to 5.2 ps early at the slow one. Against the mean the
registers stand 3 to 5 ps later at the fast corner than at the slow one,
while their aims differ by 2 ps. The gate is the farthest off (+7.58 ps
fast, +6.15 ps slow), on a BUFx2 RVT feed from ``north_clock_5`` that the
ECO stage chose. In N38 the registers meet their fast aims within 1.6 ps and
stand 2.2 to 7.4 ps early at the slow corner, ``count_q[1]`` and
``select_q[3]`` the most. The gate stands at +4.96 and -0.79 ps.

Insertion delay
---------------

The composition lines of the insertion reports (nominal means over the
register clock paths) and the mean register arrival with the derates. R28's
own report predates the composition line, so we ran the present report on
R28's final database and hand-off views (``make report-insertion`` with
``LAYOUT_DIR`` set to R28's build folder and ``VIEWS_WORK`` to one of our
own).

==========================================  =========  =========  =========
Figure                                      R28        N37        N38
==========================================  =========  =========  =========
Netlist                                     2.4        2.4        new
Registers                                   8,546      8,546      8,514
Mean register arrival, slow (derated, ps)   249.65     245.03     252.75
Mean register arrival, fast (derated, ps)   172.29     167.94     174.44
Stages                                      9.06       9.06       9.02
Cells, slow (ps, of it clock gates)         214.34     212.34     214.84
                                            (19.69)    (19.66)    (19.38)
Wires, slow (ps)                            42.88      39.48      44.79
Cells, fast (ps, of it clock gates)         131.97     131.03     132.27
                                            (11.54)    (11.53)    (11.61)
Wires, fast (ps)                            45.17      41.20      46.58
==========================================  =========  =========  =========

On release 2.4's netlist the final flow shortens the mean by 4.6 ps at the
slow corner against R28 (4.4 ps at the fast one), 3.4 ps of it in wires.
This release's netlist adds 7.7 ps at the slow corner against N37 (6.5 ps at
the fast one), 5.3 ps of it in wires, and ends 3.1 ps above R28. The tree
builder made a register tree of 436 buffers in N32, N36 and N38, from the
same placement and before the SRAM feeds are added, and the flow differs
between N36 and N38 only in the SRAM feeds. Between them the mean fell from
264.36 to 252.75 ps at the slow corner, 7.6 ps of it in wires (52.42 against
44.79 ps), once the feeds were BUFx8. Most of the growth that N32 showed
(264.59 ps) was therefore the load of the BUFx16f feeds on the upper nets of
the tree, not the netlist.

A north input is timed against one reference register near the mean
arrival, with the 5% derates on the whole clock path of the reference
register and of the capturing one and no common path to credit. The
derates thus take about 10% of the insertion delay from the north window
at each corner, about 26 ps at the slow corner and 18 ps at the fast one in
N38. In N38's worst setup path at sign-off the reference clock comes at
288.4 ps and the capturing one at 237.5 ps. A tree 10 ps shorter would give
the window about 1 ps at that corner.

We did not shorten it. The clock enters at x = 211.9 um on the north edge
of the 253.5 x 172.0 um die, a pin frozen with release 1.2's pin list, so
the farthest registers are some 380 um away. The tree reaches them in about
nine stages within the 50 ps slew target, and the clock gates (64 in
release 2.4's netlist) sit inside it with their subtrees below them
(19.4 to 19.7 ps of the cell delay at the slow corner). With the entry fixed
there, a shorter tree needs fewer and longer stages than the slow corner's
slew target allows, and we did not try one.

SRAM feeds
----------

In R28 the worst clock-network pin of the block was bank 0 set B's gate, at
57.0 ps at the slow corner, fed by a BUFx16f over 125.5 um. From N1 on each
feed has a repeater halfway to its gate. In N32 the feeds' own inputs became
the worst pins, because six BUFx16f feeds stood on one tap net
(``clknet_1_0__f_clk``), and the clock slew check (``make check-clock-slew``)
failed at every corner and mode:

.. code-block:: text

      worst   73.1 ps  sram_clock_feed_37948/A (BUFx16f_ASAP7_75t_SL)
      worst   71.7 ps  clkbuf_leaf_0_clk/A (BUFx16f_ASAP7_75t_SL)
    [ERROR FLW-0126] 7 clock network pins over 60 ps at slow/func

The tap choice already kept four feeds a net at most, but the last step,
which brings back each gate's best feed over all passes, did not count
them. N33 to N36 kept the limit in that step as well, at two and then three
feeds a net, still with BUFx16f feeds. With two, the free taps were too few.
N33 (release 2.4's netlist) hung bank 3 set B on the clock port's own net,
and N34 (this release's) found no tap early enough for bank 3 set A:

.. code-block:: text

    [INFO FLW-0062] u_pipeline.u_row_store.g_bank\[3\].u_set_a.u_macro/clk: aim 157.6 ps, arrival 197.7 ps at the fast corner; fed from clknet_leaf_7_clk 33.3 um away, gate 13.2 um from the pin
    [ERROR FLW-0063] the clock of u_pipeline.u_row_store.g_bank\[3\].u_set_a.u_macro/clk arrives after the mean arrival at the registers that write it

With three, N35 (release 2.4's netlist) stopped the same way on bank 3 set B
(189.9 ps against an aim of 154.8 ps, fed from ``clknet_2_0__f_clk``). N36
(this release's) passed the tree stage, but the three BUFx16f feeds on
``clknet_leaf_0_clk`` (the seed store's write clock, bank 3 set A and the
prior band) took their inputs to 54.2 ps at the slow corner, and the ECO
stage ended at -11.7 ps of setup and -4.2 ps of hold.

The final flow (ce06fde) makes each feed a BUFx8, whose input is 0.85 fF
against 2.34 fF for a BUFx16f in the slow corner's Liberty, and the BUFx16f
repeater halfway (``CTS_MACRO_REPEATER``) drives the rest of the wire. A
tap net takes four feeds at most (``CTS_MACRO_FEEDS_PER_NET``), also when
each gate's best feed comes back. In N38, ``clknet_0_clk`` and
``clknet_1_0__f_clk`` carry four feeds each and ``clknet_leaf_0_clk`` three.
In N37 two nets carry four, and bank 3 set B hangs on the clock port's own
net again, 30.2 ps before its aim on estimated wires. On those wires the
SRAM clocks land within 30.2 ps of their aims in N37 and within 21.8 ps in
N38.

=====  =======================  ==========  ==========  ========  =====================================
Run    Feeds                    Worst pin,  Worst pin,  Pins      Worst pin at the slow corner
                                slow (ps)   fast (ps)   over 60
=====  =======================  ==========  ==========  ========  =====================================
R28    BUFx16f, no repeater     57.0        53.0        0         bank 0 set B's gate, end of a 125 um
                                                                  feed
N32    BUFx16f, limit not kept  73.1        76.1        7         a feed's input, six feeds on one net
       in the last step
N33    BUFx16f, two a net       46.8        45.9        0         bank 1 set B's clock pin
N34    BUFx16f, two a net       n/a         n/a         n/a       not reached
N35    BUFx16f, three a net     n/a         n/a         n/a       not reached
N36    BUFx16f, three a net     54.2        50.3        0         a feed's input, three feeds on one net
N37    BUFx8, four a net        49.1        41.9        0         the prior port register's gate
N38    BUFx8, four a net        47.0        42.3        0         bank 0 set A's clock pin
=====  =======================  ==========  ==========  ========  =====================================

The worst pins of the final flow, from the clock slew check's logs with the
run and corner put in front (both modes alike):

.. code-block:: text

    N37 slow  worst   49.1 ps  u_prior.u_port_gate.u_icg/CLK (ICGx5p33DC_ASAP7_75t_SL)
    N37 slow  worst   46.6 ps  u_pipeline.u_row_store.g_bank[0].u_set_a.u_macro/clk (fakeram7_64x256)
    N37 fast  worst   41.9 ps  u_pipeline.u_row_store.g_bank[0].u_set_a.u_macro/clk (fakeram7_64x256)
    N38 slow  worst   47.0 ps  u_pipeline.u_row_store.g_bank[0].u_set_a.u_macro/clk (fakeram7_64x256)
    N38 slow  worst   42.6 ps  sram_clock_feed_37948/A (BUFx8_ASAP7_75t_SL)
    N38 fast  worst   42.3 ps  u_pipeline.u_row_store.g_bank[0].u_set_a.u_macro/clk (fakeram7_64x256)

In N37 the worst pin is not an SRAM's. The ECO stage fed the prior port
register's gate from ``north_clock_5`` through a BUFx2 RVT
(``port_clock_feed_06813``), whose output reaches the gate's clock pin at
49.1 ps. The worst SRAM pin there is bank 0 set A's, at 46.6 ps. In N38 the
worst pin at both corners is bank 0 set A's clock pin, 49 um from its gate
down the bank channel, and the worst feed input stands at 42.6 ps. Every pin
of both runs is within the 60 ps limit at both corners in both modes, and
within the tree's 50 ps target.

Final timing
------------

================================  =======  =======
Figure                            N37      N38
================================  =======  =======
North feeds changed               13       12
Hold ends mended                  8        9
Port path buffers tuned           23       21
ECO setup, slow (ps)              -3.2     -1.0
ECO setup TNS, slow (ps)          -6.3     -1.0
ECO hold, fast (ps)               +1.1     +4.1
Hand-off setup, slow (ps)         +7.53    +4.47
Hand-off hold, fast (ps)          -1.92    +1.60
Sign-off setup, slow (ps)         n/a      +1.58
Sign-off hold, fast (ps)          n/a      +0.94
================================  =======  =======

N37 ends 3.2 ps short of setup in the ECO stage on ``prior_valid`` into
``u_prior.ready_q``, whose clock comes at 233.0 ps at the slow corner
against a reference at 280.7 ps. Its worst hold there is ``prior_data[38]``
into ``u_prior.port_word_q[30]``. The hand-off's timing session at the fast
corner (one session a corner, with the timing models' constraints) reads
-1.92 ps of hold on it, so N37's layout is not expected to pass sign-off. We
did not run the sign-off command on N37.

N38 ends 1.0 ps short of setup in the ECO stage on ``cmap_ready`` into
``u_cmap.select_q[3]``, and its worst hold there is ``cmap_ready`` into
``u_cmap.high_half_q`` (+4.1 ps). The sign-off command's slack group
(``signoff run signoff/dre.toml --only slack`` on N38's final DEF and
synthesized netlist) passes at every corner in both modes:

.. code-block:: text

    setup/func/SS pass 0.001575 ns (at least 0), cmap_ready to u_cmap.select_q[3]$_DFF_P_/D
    hold/func/FF  pass 0.00094 ns (at least 0), cmap_ready to u_cmap.count_q[0]$_DFF_P_/D

Sign-off reads the capturing clock of ``select_q[3]`` 2.8 ps later than the
ECO stage (237.5 against 234.7 ps), which makes up most of the step from the
stage's -1.0 ps to +1.58 ps. At the typical corner sign-off reads +45.2 ps
of setup and +3.9 ps of hold. Setup into the SRAMs keeps at least 48.7 ps at
the slow corner (bank 0 set A's ``ce_in``), an estimate on the typical-only
views. Only the slack group ran, so the verdict is SIGNOFF PARTIAL.

North ends under the hold aim
-----------------------------

At sign-off in N38, 57 of the 70 ends fed from ``prior_*``, ``cmap_ready``
and ``rst_n`` stay under the 7.5 ps hold aim at the fast corner, and no
other end of the block does. Hold is the fast corner's slack of each end and
setup the slow corner's, both from the sign-off slack group above (functional
mode). The last column is the ECO stage's reading of the same end after its
port tuning (``FLW-0152`` lines of the ECO log), before the stage routed
its changes again.

===========================  ==================  ====  =====  ===========  =====
End                          Start               Hold  Setup  ECO stage    Cause
                                                 (ps)  (ps)   hold, setup
===========================  ==================  ====  =====  ===========  =====
``u_cmap.count_q[0]``        ``cmap_ready``      0.94  19.04  5.3, 15.7    A
``u_cmap.select_q[2]``       ``cmap_ready``      1.04  19.63  5.4, 16.6    A
``u_cmap.read_pointer_q``    ``cmap_ready``      1.27  18.82  5.8, 15.2    A
``u_cmap.word_valid_q``      ``cmap_ready``      1.46  17.92  5.9, 14.3    A
``u_prior.port_word_q[19]``  ``prior_data[23]``  1.72  16.93  4.3, 16.5    C
``u_prior.ready_q``          ``prior_valid``     1.72  15.69  7.5, 8.9     B
``u_prior.port_word_q[3]``   ``prior_data[3]``   1.73  17.13  4.6, 16.0    C
``u_cmap.select_q[0]``       ``cmap_ready``      1.82  18.60  6.4, 15.2    A
``u_prior.port_word_q[8]``   ``prior_data[8]``   2.19  15.87  4.8, 15.2    C
``u_prior.port_word_q[2]``   ``prior_data[2]``   2.19  16.38  4.7, 16.0    C
``u_cmap.count_q[1]``        ``cmap_ready``      2.36  15.03  6.6, 11.8    A
``u_prior.port_word_q[32]``  ``prior_data[40]``  2.58  16.07  5.6, 14.7    C
``u_cmap.select_q[1]``       ``cmap_ready``      2.63  14.94  7.1, 11.5    A
``u_prior.port_word_q[14]``  ``prior_data[18]``  2.85  15.08  5.3, 14.9    C
``u_prior.port_word_q[31]``  ``prior_data[39]``  2.90  14.36  5.3, 14.1    C
``u_prior.port_word_q[5]``   ``prior_data[5]``   3.10  14.54  7.1, 10.9    C
``u_prior.port_word_q[30]``  ``prior_data[38]``  3.14  14.21  6.4, 12.4    C
``u_prior.port_word_q[6]``   ``prior_data[6]``   3.22  14.29  6.2, 12.9    C
``u_prior.port_word_q[40]``  ``prior_data[52]``  3.23  14.52  6.4, 12.8    C
``u_prior.port_word_q[36]``  ``prior_data[48]``  3.36  13.30  7.4, 9.4     C
``u_prior.port_word_q[0]``   ``prior_data[0]``   3.37  13.75  6.7, 11.8    C
``u_prior.port_word_q[43]``  ``prior_data[55]``  3.40  13.75  6.2, 12.7    C
``u_prior.port_word_q[9]``   ``prior_data[9]``   3.57  14.05  7.1, 11.6    C
``u_prior.port_word_q[11]``  ``prior_data[11]``  3.65  13.03  6.9, 11.1    C
``u_prior.port_word_q[12]``  ``prior_data[16]``  3.70  13.67  7.0, 11.5    C
``u_prior.port_word_q[21]``  ``prior_data[25]``  3.70  13.66  7.5, 10.5    C
``u_prior.port_word_q[17]``  ``prior_data[21]``  3.70  13.71  7.1, 11.5    C
``u_prior.port_word_q[7]``   ``prior_data[7]``   3.73  13.63  7.1, 11.5    C
``u_prior.port_word_q[44]``  ``prior_data[56]``  3.76  13.62  7.1, 11.5    C
``u_prior.port_word_q[18]``  ``prior_data[22]``  3.80  13.08  7.0, 11.3    C
``u_prior.port_word_q[50]``  ``prior_data[45]``  3.89  12.82  6.5, 12.2    C
``u_prior.port_word_q[41]``  ``prior_data[53]``  3.94  12.98  7.1, 11.3    C
``u_prior.port_word_q[25]``  ``prior_data[33]``  3.97  12.44  6.7, 11.7    C
``u_cmap.high_half_q``       ``cmap_ready``      4.09  12.24  4.2, 9.0     A
``u_prior.port_word_q[27]``  ``prior_data[35]``  4.20  12.13  6.9, 11.3    C
``u_reset.pin_q``            ``rst_n``           4.26  11.22  9.2, 6.3     C
``u_prior.port_word_q[45]``  ``prior_data[57]``  4.28  12.67  7.5, 10.6    C
``u_prior.port_word_q[37]``  ``prior_data[49]``  4.44  14.35  7.6, 12.6    C
``u_prior.port_word_q[35]``  ``prior_data[43]``  4.52  11.02  6.9, 11.0    C
``u_prior.port_word_q[20]``  ``prior_data[24]``  4.58  11.70  7.6, 10.4    C
``u_prior.port_word_q[38]``  ``prior_data[50]``  4.83  11.28  8.0, 9.4     C
``u_prior.port_word_q[1]``   ``prior_data[1]``   4.94  11.24  7.9, 10.0    C
``u_prior.port_word_q[53]``  ``prior_data[28]``  5.05  10.48  7.4, 10.4    C
``u_prior.port_word_q[22]``  ``prior_data[26]``  5.18  12.67  8.7, 10.1    C
``u_prior.ready_out_q``      ``prior_valid``     5.25  11.42  10.5, 4.9    B
``u_prior.port_word_q[10]``  ``prior_data[10]``  5.60  11.82  8.7, 10.0    C
``u_prior.port_word_q[46]``  ``prior_data[58]``  5.66  11.84  8.9, 9.8     C
``u_prior.port_word_q[16]``  ``prior_data[20]``  6.40  9.50   9.3, 8.1     D
``u_prior.port_word_q[57]``  ``prior_valid``     6.74  14.25  10.9, 9.4    B
``u_prior.port_word_q[4]``   ``prior_data[4]``   6.81  8.58   10.0, 6.8    D
``u_prior.port_word_q[29]``  ``prior_data[37]``  6.82  8.78   10.3, 6.2    D
``u_prior.port_word_q[33]``  ``prior_data[41]``  6.90  8.55   11.2, 4.2    D
``u_prior.port_word_q[39]``  ``prior_data[51]``  6.94  8.97   10.4, 6.6    D
``u_prior.port_word_q[42]``  ``prior_data[54]``  7.03  7.94   9.8, 7.0     D
``u_prior.port_word_q[23]``  ``prior_data[27]``  7.11  8.51   10.8, 5.6    D
``u_prior.port_word_q[13]``  ``prior_data[17]``  7.24  7.87   11.4, 4.0    D
``u_cmap.select_q[3]``       ``cmap_ready``      7.47  1.57   11.1, -1.3   A
===========================  ==================  ====  =====  ===========  =====

The ECO stage tuned every one of these ends, and after the tuning it read
each at 4.2 to 11.4 ps of hold and at 16.6 ps of setup or less. Its second
hold repair works only up to 3.1 ps and a mend needs 18 ps of setup, so by
its own rules nothing more was due on them. Sign-off reads their hold 0.1 to
5.8 ps lower than that reading. On 37 of the 57 the difference is more than
the 3.1 ps lead that the floor allows for. The stage's final reading gives
its worst end only (+4.1 ps on ``high_half_q``, where sign-off agrees within
0.01 ps), so the reports do not show how much of the difference arose in the
stage's final route. Beyond that, the reports show four causes:

A. The nine coarse-map ends share the buffer of ``cmap_ready``
   (``input165``) and the gates behind it. ``select_q[3]`` still stood at
   -1.3 ps of setup on the stage's reading after the tuning, which had made
   ``input165`` a BUFx2 SLVT instead of RVT and the hold buffer on
   ``select_q[3]``'s own path a BUFx3 SLVT. The faster ``input165`` took
   hold from all nine.

B. The three ends of ``prior_valid`` share its buffer (``input737``), which
   the tuning made LVT instead of RVT, so that it is faster for all three.
   After the tuning the stage read 4.9 ps of setup on ``ready_out_q``.
   ``ready_q`` shows the largest difference between the two readings,
   5.8 ps.

C. The port buffer is unchanged (BUFx2 RVT, the slowest master that the
   tuning may choose at the width that a port buffer keeps). On
   ``port_word_q[19]``, the one path of this group in the sign-off report,
   both hold buffers behind it are BUFx2 RVT as well, so only another whole
   buffer could add delay, and the second hold repair stops at 3.1 ps on
   the stage's reading. ``u_reset.pin_q`` stood under the 10.6 ps margin
   with 6.3 ps of setup on that reading.

D. The tuning made the port buffer LVT instead of RVT, which is faster.
   After the tuning the stage read 4.0 to 8.1 ps of setup and 9.3 to
   11.4 ps of hold on these ends. Sign-off puts them 0.3 to 1.1 ps under
   the aim, with 7.9 to 9.5 ps of setup.

By sign-off's own figures every end has the setup at the slow corner to pay
for the hold that it lacks at the fast one, if the added delay is half as
much again at the slow corner as at the fast one. ``select_q[3]`` has it
only just (1.57 ps of setup for 0.03 ps of hold). The coarse-map and ready
ends are the ones where the shared buffer ties their hold to another end's
setup.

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
1.15 fF and the model agreed within 0.10 ps. N5 to N38 used placements made
with the cells fixed. Counted on the final DEFs of N37 and N38 (cell origin
to pin centre), all 512 cells are fixed and every one stands within 3.4 um
of its pin.

What failed or went unchecked
-----------------------------

- N37 ends at -3.2 ps of setup in the ECO stage and at -1.92 ps of hold in
  the hand-off's fast session, so release 2.4's netlist has no layout with
  the final flow that we expect to pass. The sign-off command was not run
  on it.
- On N38 only the sign-off command's slack group ran (SIGNOFF PARTIAL). Its
  other groups, and the project's own checks other than the clock slew
  check and the insertion report, were not run on N38 in these trials.
- 57 ends of the north inputs stay under the 7.5 ps hold aim at the fast
  corner in N38, the worst at +0.94 ps (``u_cmap.count_q[0]``).
- The ECO stage reads the hold of north ends up to 5.8 ps better than
  sign-off, against the 3.1 ps that its floor allows for. The 3.1 ps came
  from older runs (Helmond-DRE specification, Clock tree) and does not
  cover these ends.
- The ECO stage's reading of a register against its aims still differs
  from the insertion report's. In N38 it read ``count_q[0]`` at +5.7 ps
  (fast) and -2.5 ps (slow) from its aims, and the insertion report gives
  +0.26 and -5.26 ps. We have not traced the cause.
- N34 and N35 stopped at the clock tree stage. Of N36 the route stage's
  overflow and the final area were not kept.
- The figures of N13, N14, N23, N24, N29 and N30 were not kept beyond
  what is written above, and N31 is not recorded.
