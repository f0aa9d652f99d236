Speed grade trials: release 2.3 at 0.750 ns
===========================================

These runs take release 2.3's function to the 1.33 GHz clock (0.750 ns,
30 ps setup and 8 ps hold uncertainty, 5% OCV, 10% on the SRAMs, scan flops
and clock gates in) in release 2.3's die, pins and floorplan. Slack is at
the slow corner in the functional mode unless a row says otherwise. Failing
endpoints are grouped by start and end, from a list of every failing
endpoint made on the stage's database with its own wires (estimated at
placement and after the tree, extracted after routing), with the
functional constraints. Each run was made at 4 threads in a scratch
checkout of the commits named.

Placement
---------

V1 places release 2.3's RTL (94b270a) at the new clock with release 2.3's
flow, which repairs only slew and load before the tree. It fails 390
endpoints, worst -158.0 ps, TNS -5,976 ps:

=====================================================  =========  ==========
Start to end                                           Endpoints  Worst (ps)
=====================================================  =========  ==========
``desc_valid`` to ``u_input`` (``ready_q``, valid      8          -158.0
flags, ``checked_q``) and ``u_sequencer.stall_q``
``prior_valid`` to ``u_prior.ready_q``,                2          -93.9
``ready_out_q``
``u_reset.pin_q`` to ``desc_ready``                    1          -69.4
``u_prior.take_col_q`` to ``ready_kept_q``,            4          -69.3
``ready_pushed_q``
window alignment to the correlator                     146        -64.3
argmin to the subpixel fit's ``operand_triple``        11         -60.5
``u_prior.gain_q`` to the warper's products            9          -40.3
``u_base`` queue entries to a row-store bank           3          -34.5
correlator to argmin                                   135        -28.3
``cmap_ready`` to ``u_cmap``                           67         -26.9
=====================================================  =========  ==========

The ``desc_valid`` path starts with the 103 ps of the west delay cell and
then runs through the count and ready logic of the input buffer into its
entry gates and ready register. The ``cmap_ready`` and ``disp_ready`` paths
fan out to every data register of their buffers (64 and 192 mux selects).
Synthesis, timed with 60 ps more uncertainty, saw the same classes and put
``disp_ready`` into the east buffer at -111 ps.

V2 has the port RTL of d49c5e7 (the input buffer's entry gates open on
``desc_ready`` and its counts take ``desc_valid`` last, the coarse-map word
in two slots behind a select, the east entries written in place and read by
a pointer) and a plain buffer on ``desc_valid``. The ``desc_valid`` class is
gone, and the worst is -79.4 ps over 405 endpoints, most of them the datapath
classes of V1 and port registers that placement drew inward (``prior_data``
to ``port_word_q`` at -69.4 ps, through 20 fF of port wire). V3 holds the
registers of ``PORT_REGISTERS`` at their pins through global placement:
-59.1 ps over 292 endpoints. V4 also repairs setup at placement, on ideal
clocks, after ``repair_design``: -7.2 ps over 2 endpoints (``prior_valid``
into ``ready_q``, and one correlator register), TNS -9.8 ps.

Clock tree and routing
----------------------

V4 taken on through the tree, routing and the ECO stage:

=======  =========  =========  ===========  ===========
Stage    WNS (ps)   TNS (ps)   Hold SS      Hold FF
=======  =========  =========  ===========  ===========
tree     -69.8      -3,968     n/a          n/a
route    -64.5      -1,936     n/a          n/a
ECO      -50.4      -3,793     +3.0         -5.3
=======  =========  =========  ===========  ===========

Repair after the tree started at -175 ps on the layout constraints, where
``scan_en`` is free, and its worst ends were ``scan_en`` into the clock
gates' test enables (-112.8 ps), through a 12-level tree on the 350 ps
budget. Repair works from the worst end, and with those ends more than 4%
of the period short it stopped before the functional paths: the window
alignment into the correlator kept full adders of regular threshold voltage
on its worst path. ``scan_en`` is a constant in the functional mode and is
timed at 10 ns in shift mode, so V5 leaves its setup paths out of the
layout constraints (8aa4470). Its tree stage then ends at -17.4 ps, and the
only failing ends are the north inputs: ``prior_valid`` into the prior
readiness (-14.4 ps), ``cmap_ready`` into the coarse-map control
(-12.8 ps), and the coarse-map select into ``cmap_data`` (-17.2 ps), each
through four gates or a 64-way fanout.

V6 adds the RTL of 047c595, where both inputs select last between
registered candidates and the select has four copies:

=======  =========  =========  ===========  ===========
Stage    WNS (ps)   TNS (ps)   Hold SS      Hold FF
=======  =========  =========  ===========  ===========
place    +5.2       0.0        n/a          n/a
tree     -5.6       -80        n/a          n/a
route    +11.8      0.0        n/a          n/a
ECO      -3.0       -23        -13.9        -17.3
=======  =========  =========  ===========  ===========

Setup is closed but for 29 ends from the select copies into ``cmap_data``
(-6.2 ps). Hold is not: 70 ends lie under the ECO stage's 7.5 ps aim at the
fast corner, all of them north inputs (``prior_data`` into ``port_word_q``
57, worst -17.4 ps, ``prior_valid``, ``cmap_ready`` and ``rst_n`` the rest).
The hold repair could not pad them, because it keeps 10 ps of setup, and
the same ends have little setup left:

.. code-block:: text

   prior_data[15] -> u_prior.port_word_q[48]   slow max   slack  31.1
     clock network delay 329.2 (input reference)   283.4 (capture)
   prior_data[15] -> u_prior.port_word_q[48]   fast min   slack -17.4
     clock network delay 174.2 (input reference)   206.4 (capture)

The north registers stand beside the clock pin, and the tree reaches them
over long wires. Their branch is 15 ps earlier than the mean register
arrival at the slow corner and 13 to 22 ps later at the fast one, so the
derates, the uncertainty and the flop's own times leave no window between
setup at the slow corner and hold at the fast one.

V7 moves the 13 north registers and the prior port register's clock gate
to tree points that bring them to the mean at the fast corner. Hold then
misses by 8.4 ps at the fast corner and 2.9 ps at the slow one, but setup
falls to -27.3 ps (44 ends, all north inputs), because the moved branches
are wire as well: on ``port_word_q[48]`` the capture is now 4 ps before the
mean at the fast corner and 44 ps before it at the slow one.

V8 gives each of those 13 registers and the gate a BUFx4 of its own beside
it, fed from the tree point that brings it to the mean at the fast corner
(beef71a). The feeds land within 4 ps of the mean there, and hold is nearly
met, but the branches are still early at the slow corner:

=======  =========  =========  ===========  ===========
Stage    WNS (ps)   TNS (ps)   Hold SS      Hold FF
=======  =========  =========  ===========  ===========
tree     -17.8      -48        n/a          n/a
route    -10.8      -24        n/a          n/a
ECO      -17.3      -365       +2.0         -2.3
=======  =========  =========  ===========  ===========

At the ECO stage 46 ends fail setup, all north inputs (``cmap_ready`` into
``count_q`` -13.8 ps, ``prior_valid`` into ``ready_q`` -12.3 ps,
``prior_data`` into ``port_word_q`` -7.5 ps on 44 ends), and 3 ends lie
under the 7.5 ps hold aim at the fast corner (worst -3.7 ps, ``cmap_ready``
into ``high_half_q``):

.. code-block:: text

   prior_data[15] -> u_prior.port_word_q[48]   slow max   slack  -2.7
     clock network delay 327.1 (input reference)   259.8 (capture)
   prior_data[15] -> u_prior.port_word_q[48]   fast min   slack  +5.8
     clock network delay 172.5 (input reference)   186.3 (capture)

The mean register's clock path runs through RVT clock gates and is 1.72
times longer at the slow corner than at the fast one, while a fed north
branch is 1.54 times longer, so a feed aimed at the mean at the fast corner
arrives 38 ps early at the slow one. The window between setup at the slow
corner and hold at the fast one is then a few picoseconds short on every
north input. Closing it needs a north branch whose cells match the mean's
share (or a shorter tree, which cuts the derated clock path), which was
not tried in this release.

.. image:: grade_133_v8.png
   :width: 600

Threshold voltage and the feeds' aim
------------------------------------

V8's feeds reached the mean at the fast corner, yet the north registers
were still 38 to 56 ps early at the slow one. The north inputs are timed
against one register near the mean (the reference pin of the constraints'
port budgets), and they pay the derates on the whole clock path of both,
about 10% of 310 ps at the slow corner, with no common path to credit.
The following runs cut that path and the flops' own times, and moved the
feeds' aim:

====  =============================================  =========  =========  =========
Run   Change from V8                                 Setup      Hold SS    Hold FF
====  =============================================  =========  =========  =========
V9    SLVT clock buffers                             -14.9      +13.7      +0.4
V10   feeds aimed 12 ps before the mean              -34.8      +6.3       -0.1
V11   SLVT tree, SLVT port registers, no feeds       +6.1       -7.6       -15.8
V12   SLVT tree, SLVT port registers, feeds within   -10.1      +18.3      -0.3
      30 um of their register
V13   V12, feeds aimed 8 ps after the mean           +7.0       -3.0       -13.8
V14   V12, feeds aimed 14 ps after the mean          +7.7       -3.5       -14.6
====  =============================================  =========  =========  =========

All at the ECO stage, in ps. The SLVT tree shortens the mean register's
clock path from about 315 ps to 275 ps at the slow corner, and the SLVT
scan flop's setup time at the slow corner is 13 to 16 ps against 30 to
35 ps in RVT. V9's feeds stood beside their registers up to 120 um from
their taps, whose long wires gave their inputs a slew of 97 ps; from V12 on
a feed's tap lies within 30 um. Aiming a feed earlier than the mean costs
about as much setup at the slow corner as the same hold padding would
(V10), while aiming it later gives setup that hold repair can then spend
(V13). In V13 the setup repair after the tree returned the prior port
registers to RVT, where their setup had room, and their hold could then not
be padded within the setup margin.

V15 repeats V13 on the RTL of 68fb9fb with the SLVT port registers kept
from repair until the ECO stage. Setup is met (+4.9 ps) and hold at the slow
corner too (+2.9 ps), and 52 ends miss hold at the fast corner (-9.8 ps),
all north inputs with 24 to 39 ps of setup left: the prior port register's
gate was fed 16.8 ps after the mean, and hold repair stopped at the setup
margin. A second hold repair with the margins that sign-off needs (3.1 ps of
hold, 1.5 ps of setup) added one buffer. A tree of LVT buffers on the same
netlist (V16) missed setup by 38.0 ps.

V17 aims the feeds by group (the prior port register's gate at the mean
or before it, the registers behind the ready logic 8 ps after it) and gives
the SRAM feeds BUFx16f with a reach of 160 um, since on V15's netlist the
SRAM clock of bank 0 in set B could not be brought ahead of its writers
from within 120 um. Setup is met (+0.9 ps) and 10 ends of the prior port
register miss hold at the fast corner (-6.6 ps) with 37 to 45 ps of setup
left. Hold repair could not pad them: it reported that it found no room in
the rows for more hold cells, since the port registers, the coarse-map
slots and their buffers fill the rows under the north pins. The timing
model of V17 missed the flat block by 3.4 ps on ``desc_valid``'s setup and
4.4 ps on ``cmap_ready``'s hold, where placement had drawn the input
buffers away from the pins.

V18 (4ab7988) keeps every input buffer at its pin with its port net, and
no longer holds the coarse-map slots at the pins:

=======  =========  =========  ===========  ===========
Stage    WNS (ps)   TNS (ps)   Hold SS      Hold FF
=======  =========  =========  ===========  ===========
place    -0.1       n/a        n/a          n/a
tree     -0.3       -0.5       n/a          n/a
route    +7.0       0.0        n/a          n/a
ECO      +6.0       0.0        +11.2        -2.9
=======  =========  =========  ===========  ===========

Every setup path meets, the worst a prior port register behind two hold
buffers. Hold misses at the fast corner on 4 ends of the prior port
register, by up to 2.9 ps, because the feed of its gate found no tap
within 30 um earlier than 5.4 ps after the mean. The clock network's worst
pin is 57.0 ps at the slow corner, and ``make check-clock-slew`` passes.
The timing model now agrees with the flat block within 3 ps on every port
but ``cmap_ready``, whose hold it reads 5.1 ps worse at the slow corner (a
safe error, but outside the 3 ps that the check allows). V4's layout, whose
coarse-map control took ``cmap_ready`` through the transfer term instead of
selecting last between candidates, agrees within 2.2 ps; V11's, with the
candidates and no feeds, misses by the same 5.1 ps, so the candidates are
the cause.

Six more runs tried the next steps and were not taken:

====  =============================================  =========  =========
Run   Change from V18                                Setup      Hold FF
====  =============================================  =========  =========
V19   one feed for each group of registers           -12.7      -5.5
V20   the gate's feed within 60 um, aimed 10 ps      -12.9      -2.6
      before the mean
V21   V20, candidates without keep                   -31.2      -18.4
V22   V20, coarse-map control through the transfer   -35.8      -0.2
      term, as in V4
V23   V18, coarse-map control through the transfer   -41.3      +0.7
      term
V25   V23, feeds within 60 um                        -15.0      -24.7
====  =============================================  =========  =========

V23 takes V22's coarse-map control into V18's flow: setup -41.3 ps, hold
+0.7 ps at the fast corner, with every feed 22 to 28 ps after the mean.
V25, run after S4 on 7b39ea3 with that control and a reach of 60 um, put
the feeds up to 57 ps after the mean (setup -15.0 ps, hold -24.7 ps at the
fast corner), while its timing model agreed with the flat block.
With a single feed for a group, or on the new netlists of V21 to V23, the
feeds found no taps near their aims and landed 19 to 28 ps after the mean
(V22's gate at 22 ps instead of 10 ps before it), which cost setup on the
north inputs and on the coarse-map select into ``cmap_data``, whose copies
also launch the output. V19's one clock for the coarse-map registers left
the timing model's miss at 5.0 ps, so the miss does not come from their
clocks being apart, while V22's timing model, with the transfer term,
agrees with the flat block within 3 ps on every port.

.. image:: grade_133_v18.png
   :width: 600

The picture is V18's routed layout.

Hold mends and sign-off
-----------------------

Run S3 signed off V18's layout from a clean checkout of 4ab7988
(``make signoff``). It agreed with the ECO stage on hold to within
0.1 ps:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.002894 ns (at least 0), prior_data[41] to
             u_prior.port_word_q[33]$_DFF_P_/D; 21 of 19395 endpoints miss, by 0.02052 ns in all
   PASS  goals        5 of 5 items passed
   ERROR faults       2 of 3 items passed
           error dropped_arc: the command fails without the fault: ... check-model
   FAIL  record       13 of 16 items passed
   figures: ... power_mw=116.66 period_ns=0.75 setup_slack_ns=0.005869 hold_slack_ns=-0.002894
   SIGNOFF FAIL dre (not signed off): 28 passed; failed: slack, faults, record

Every other check passed, among them ``equiv``, ``rtl``, ``mutants``,
``power`` (116.66 mW against the goal of 120), ``ir``, ``drc``, ``lvs`` and
``clocks``. The 21 ends had 21 to 28 ps of setup left, and hold repair had
found no room for a cell beside them. V24 (a45215e) gives each end that
both repairs leave under the floor, and whose setup slack is at least
18 ps, a BUFx2 SLVT at its input from ``insert_buffer``, which legalization
places: 29 ends, and the ECO stage ends at +1.4 ps of setup and +18.7 and
+1.8 ps of hold at the slow and fast corners. Run S2, the sign-off of V8's
layout, had failed ``rtl`` as well, because the east entries and the
coarse-map slots were unpacked arrays read with a variable index (68fb9fb).

Run S4 signed off V24's layout from a clean checkout of a45215e. The
layout was V24's byte for byte, and timing closes at 0.750 ns:

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS   0.00206 ns, prior_data[30] to u_prior.port_word_q[55]$_DFF_P_/D
           hold/func/SS    0.017364 ns, rst_n to u_reset.pin_q$_DFF_P_/D
           hold/func/FF    0.002016 ns, prior_data[58] to u_prior.port_word_q[46]$_DFF_P_/D
           output_setup/func/SS  0.042108 ns, u_cmap.select_q[2]$_DFF_P_/QN to cmap_data[35]
   PASS  frozen       4 of 4 items passed
   PASS  goals        5 of 5 items passed
   ERROR faults       2 of 3 items passed
           error dropped_arc: the command fails without the fault: ... check-model
   FAIL  record       13 of 16 items passed
   figures: ... cell_area_um2=7710.1 power_mw=116.66 period_ns=0.75 setup_slack_ns=0.00206 hold_slack_ns=0.002016
   SIGNOFF FAIL dre (not signed off): 29 passed; failed: faults, record

   FAIL hold off by -5.09 ps: cmap_ready
   check-model: failed, see build/dre/views

The first attempt at the faults ran out of disk space while copying the
project, and the check was run again on its own (``--only faults``) once
space was freed, with the same result as S3. Every other own check passed:
the final netlist is proved equal to the RTL (15 s), the chains shift, the
reset check passes from the four-state and three random starts, the
seed-store reuse bench catches both planted mistakes, SLVT is 25.3% of the
cells, utilization is 57.3%, every clock network pin is within 60 ps
(57.0 ps at the slow corner and 53.0 ps at the fast one, at bank 0 of set
B's gate), and the full frame takes 1,531,147 cycles. The power table
stopped once on the new ``hold_mend`` buffers, which it now counts with the
hold buffers (61377e0). The record fails because it holds release 2.3's
figures.

The 28 ends under the ECO stage's 7.5 ps aim at the fast corner are all
north inputs whose path is the input buffer alone: 27 bits of the prior
port register (2.0 to 7.5 ps) and ``rst_n`` into the reset pin register
(2.5 ps). Their setup at the slow corner is what limits the padding. The
hold buffers are 303: 138 on scan-in paths, 109 on ``prior_data``, 26 on
``scan_in``, 18 between registers, 10 on ``desc_data`` and one each on
``disp_ready`` and ``rst_n``.

The timing model on ``cmap_ready``
----------------------------------

We looked for the source of the model's 5.1 ps on S4's routed database,
writing the slow model again in sessions of its own with the hand-off
constraints and timing the flat block beside it. The error is a constant:
at every clock and input slew of the model's table (0, 20 and 40 ps on
``clk``, 0, 10 and 20 ps on ``cmap_ready``) the model's hold constraint is
5.09 to 5.11 ps above the flat block's, for rising and falling inputs
alike, while ``prior_valid`` and ``rst_n`` agree within 0.06 ps. Disabling
the last gate of every path from ``cmap_ready`` but the one to
``read_pointer_q`` left the
model at 208.89 ps at zero slews, where the flat path gives 203.80 ps
(262.66 ps of late clock and 6.66 ps of hold time, less 65.52 ps of data
path). So the model's figure matches no path of the block.

It follows the constraints instead. With ``scan_en`` left free, the model
reads 203.79 ps, and with the case analysis on the clock gates' test
enables alone it reads the same. Holding the flops' scan enables at 0
brings the 5.1 ps back, and a bisection over the 8,528 flops found one whose
scan enable does it alone: ``u_reset.rst_q[2]``, the coarse-map output's
reset register. It lies on no path from ``cmap_ready``, although it
launches into three of the same control registers. Holding those
registers' own scan enables at 1 changed nothing. The 5.1 ps is the
model writer's, not the block's.

The hand-off now writes the models with a false path from ``scan_en`` in
place of its case analysis (cd1c383). On S4's layout that model differs
from the earlier one only at ``cmap_ready`` (hold 5.11 ps at the slow
corner and 2.81 ps at the fast one, setup 0.19 and 0.15 ps), and every
other port's arcs stay within 0.01 ps. ``make check-model``, which still
times the flat block and the model under the functional constraints,
passes at both corners:

.. code-block:: text

   cmap_ready  input  7.64  0.00  7.56  -0.08   19.48  0.00  19.50  +0.02   (slow)
   cmap_ready  input 72.57  0.00 72.59  +0.02    9.94  0.00   9.87  -0.07   (fast)
   ports compared 754, untimed on both sides 8, 0 failed

Run R28 (Sign-off R28) then recorded the layout with these models.
The sign-off command failed only the two pending rows, under which nothing
failed any more, and every own check passed.

Leaving ``scan_en`` free without the false path gave the same agreement,
but added setup and hold arcs on ``scan_en`` to its 8,500 scan enables,
which no mode times (the functional constraints hold it at 0 and the shift
constraints at 1). The planted fault that drops the largest setup arc
would then have dropped that one, which the check can't see, so we kept
``scan_en`` without arcs as before.

Result
------

Timing closes at 0.750 ns, and with the timing model written as above the
layout of S4 signs off: run R28 records it with every check of the sign-off
command and every own check passing once the pending rows are gone. The
model's 5.1 ps on ``cmap_ready`` was first read as a property of the
coarse-map control's select-last candidates, since V4 and V22, whose
control takes ``cmap_ready`` through the transfer term, agreed within
2.2 ps, and V11, V18, V19 and V24 with the candidates missed by 5.0 to
5.1 ps with or without feeds. V23 and V25 tried that control in V18's flow
and lost setup (41 ps, then 15 ps with wider feed reach), because the feeds
found no taps near their aims on the new netlist. The probe above showed
that the block was not at fault, so the candidates stay.

Changes to the prior readiness and the warper (precomputed row tests, a
second copy of the gain, the recoding moved a stage earlier, 32 more flops)
brought their classes from -69.3 ps to -9.9 ps at placement in a trial of
their own, and a retiming of the window alignment, the comparators and the
subpixel fit, which took the set select and alignment into one stage and
gave the comparators two, brought theirs from -64.3 ps to +19.5 ps with 46
fewer flops. Neither was taken, because those classes met after repair in
V5 to V18 without them.
