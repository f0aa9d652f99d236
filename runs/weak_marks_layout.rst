Weak-match marking: placement and the ECO hold margin
======================================================

Release 2.3 adds the cost limit and the weak-match marks (Helmond-DRE
specification, Weak-match marks), and reads the prior input buffer through
a select that is defined at every index. We judged the change at placement
(M1), then built the whole layout twice, with the ECO stage's hold margin
at 9.4 ps (L1) and at 10.6 ps (L2), and timed each with the sign-off
command's timing group alone. All runs are of the RTL of commit 3525176 at
four threads. R26 (``signoff_r26.rst``) rebuilt L2 from a clean checkout,
with the same synthesized netlist and ECO stage byte for byte.

Placement (M1)
--------------

Synthesis gives 42,621 cells and 6,310.0 um2 against release 2.2's 41,630
and 6,218.8 um2. Most of that is not the marking. The same synthesis of
release 2.2's RTL with only the new prior-buffer read gives 42,597 cells
and 6,300.1 um2, so the marking itself adds 24 cells and 10 um2 to that
netlist, with its 36 flops and one clock gate. Any change of the RTL moves
this synthesis by about a thousand cells, mostly inverters, and its share
of threshold voltages with it (RVT 65.6%, LVT 28.8%, SLVT 5.5% here; 75.8,
15.9 and 8.2% with the read alone).

The placement report (``make place``, ideal clocks, estimated wires) reads
23,585 um2 at 56% utilization, and the bank channels carry 4 to 18% of
their vertical tracks. The new paths have room to spare at 0.833 ns:

===========================================  ========
Path                                         Slack
===========================================  ========
``limit_q`` to ``frame_limit_q``             +645.2 ps
best cost and limit to the S6 marks          +296.6 ps
S8 marks to the east buffer                  +182.8 ps
===========================================  ========

The limit registers stand at x = 172 to 175 um, y = 66 to 71 um, beside
the subpixel fitter, and the marks at x = 177 to 199 um, y = 76 to 125 um,
among the fitter's registers, between the comparators and the east strip.
The worst path of the placement is elsewhere: -52.5 ps from
``u_row_store.right_q[124]`` to ``u_row_store.span_data[636]``, a
row-store select reached through a chain of four repair buffers, where
release 2.2's placement had -7.4 ps in the subpixel fitter. The tree stage's
repair removes it: L1's ECO stage starts from +21.2 ps.

ECO hold margin
---------------

Release 2.2 repaired hold to 7.5 ps in the ECO stage and ended at +5.7 ps
at sign-off, because on its worst path the stage read 1.9 ps more than
the sign-off command. L1 raised the stage's margin by that difference:

::

    ECO on build/dre/route/dre.odb, 41 s
    setup margin 10 ps, hold margin 9.4 ps
    cells added 287, resized 2, removed 0, moved by the repair 0, moved in legalization 0
      func   fast   after      113.7        0.0      9.5        0.0

The sign-off command read +7.27 ps at the fast corner, on
``u_input.tail_q[221]`` into the scan input of ``u_input.head_q[217]``, so
the difference was 2.2 ps there and the aim was missed by 0.2 ps. One path
is not enough to set the margin by. ``make report-hold-ends`` times every
end that sign-off put below 20 ps as the ECO stage times it and compares:

::

    hold at the fast corner, 1297 ends: the stage reads at most 3.08 ps better than sign-off,
      0.47 ps on average, 2.34 ps at the 99th percentile
      difference  sign-off     stage  end
            3.08     18.74     21.82  u_input.tail_q[395]$_DFF_P_/D
            2.91     19.66     22.57  u_input.head_q[269]$_DFF_P_/D
            2.84      9.56     12.40  u_input.head_q[284]$_DFF_P_/SI

L2 takes the margin as the 7.5 ps aim plus the largest difference,
10.6 ps. The same comparison on L2 gives at most 3.09 ps over 1,216 ends,
so the margin holds for the layout that it made.

=====================================  ===========  ===========  ===========
Figure                                 R25 (2.2)    L1           L2
=====================================  ===========  ===========  ===========
ECO hold margin                        7.5 ps       9.4 ps       10.6 ps
ECO stage, hold at FF after repair     +7.6 ps      +9.5 ps      +10.6 ps
Sign-off, hold at FF                   +5.7 ps      +7.27 ps     +8.85 ps
Sign-off, hold at SS                   +19.6 ps     +18.9 ps     +18.6 ps
Sign-off, setup at SS                  +17.6 ps     +13.6 ps     +13.75 ps
Cells added by the ECO stage           197          287          374
Hold buffers in the final netlist      211          295          382
=====================================  ===========  ===========  ===========

The margin costs 87 buffers over L1 and 171 over release 2.2. The scan-in
paths take most of them (22 in release 2.2, 78 in L1, 158 in L2). The
chains are stitched anew on each placement, and we have not traced why
more of their steps need padding in this one. The buffers' power is in
R26's record. Setup at SS stays above 13 ps, on ``prior_valid`` into
``u_prior.ready_q`` in both runs, because the hold repair keeps the ECO
stage's 10 ps setup margin.

Not run on L1 and L2: every sign-off group but timing. R26 ran them all.

Port nets and the timing model (F1 to F6)
-----------------------------------------

R26 (``signoff_r26.rst``) failed the model check: on three ``desc_data``
ports the block's timing model read hold up to 4.7 ps better than flat
timing, against the 3 ps allowed. In L2, as in R26, the placer had drawn
40 entries of the input buffer east, to the registers of header words 3
and 10, which stood beside the subpixel fitter, and the timing-driven
repair of global placement had rebuffered 36 of those port nets. Each port
then drove a long net (15 fF at the pin against 1.3 fF), while the model
sees a lumped pin capacitance. The trials, all of the RTL of 3525176 with
the hold margin of 10.6 ps:

=====  ===============================================  ==========================================
Trial  Change to placement                              Result
=====  ===============================================  ==========================================
F1     a region keeps the input buffer's 1,024          the tree stage stops (``FLW-0063``): the
       registers within 60 um of the west core edge     channel mouth of bank 0, set A, is full,
                                                        and its SRAM clock gate lands 63.9 um from
                                                        the pin, after the writers' mean arrival
F2     the same within 45 um, clear of that mouth       the same stop, the gate 49.6 um away
F3     input port buffers moved to their pins after     model check fails at 5 ports (4.93 ps):
       global placement                                 the port nets were already rebuffered
F4     F3, and the buffers and port nets kept from      model check fails at 4 ports (3.96 ps),
       repair after global placement                    for the same reason
F5     every input's buffer and port net kept from      the ECO stage leaves hold at +5.1 ps on
       repair before global placement, then moved       ``cmap_ready``, whose hold repair needs
       to the pin                                       its port net; model check not run
F6     the same for the west inputs' delay cells        model check passes (2.31 ps at most);
       only                                             sign-off timing: setup +23.4 ps, hold
                                                        +2.73 ps at FF, +16.1 ps at SS
=====  ===============================================  ==========================================

F6 is the flow of R27. Its hold at the fast corner is below the 7.5 ps aim
on ``cmap_ready`` into the coarse-map word registers (``u_cmap.word_q[0]``
at +2.73 ps; the ECO stage read +4.1 ps and reported that it could not
repair every end to its margin). These registers are clocked 33 ps after
the mean arrival at the fast corner, and ``cmap_ready``'s 550 ps budget
leaves them little setup room. A BUFx2 at ``u_cmap.word_q[0]/D``, tried
in a scratch session, took the stage's hold there from +4.1 to +9.8 ps
but its setup at the slow corner to +4.6 ps on estimated wires, under the
10 ps setup margin. The hold repair with a setup margin of 5 ps instead
inserted the same 309 buffers and left the same end. At that end the
setup margin and the hold aim cannot both be kept, and the flow keeps the
setup margin. Hold there is met, below the aim.
