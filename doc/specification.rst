Helmond-DRE specification
=========================

Helmond-DRE refines stereo disparity for the perception SoC. One engine is
shared frame by frame across ten 1920x1200 camera pairs at 60 frames per
second. For each frame it takes census descriptors from the pyramid front
end, scores a band of disparities around a seed for every pixel, and sends
the refined disparity map to the post-filter, while a coarse copy goes back
to the memory fabric to seed the same pair's next frame.

The block is one flat ASAP7 hard macro with ten SRAM macros, timed at the
slow corner (SS, 0.63 V, 100 C). Its constraints ask for 1.33 GHz
(0.750 ns), the speed grade of releases 2.4 to 2.6 for twelve camera pairs
(Speed grade). Release 2.6 recovers the prior loop after a reset or a
dropped header (Warper and prior band). Releases 2.0 to 2.3 run at 1.2 GHz
(0.833 ns) for ten pairs, and releases 1.0 to 1.2 ran the same function at
1.0 GHz for eight. What is seen at the ports is specified in the interface
document (Helmond-DRE interface), and the test data in Helmond-DRE
verification. This document covers the inside: the
pipeline, the memories, the stall, reset and clocking, and the floorplan.

Frame budget
------------

A frame is refined over three pyramid levels (level 2 is the full frame,
level 1 half size, level 0 quarter size). Every level runs four passes, and
one beat carries eight pixels, so a 1920x1200 frame needs

``4 x (1920 x 1200 + 960 x 600 + 480 x 300) / 8 = 1,512,000`` beats.

The engine takes one beat a cycle. The other cycles of a frame are:

======================================  ===========  =========================
Cause                                   Cycles       Reason
======================================  ===========  =========================
Coarse-map output                       18,300       two north words for each
                                                     level-0 pass-3 beat, one
                                                     word a cycle, and one
                                                     stall cycle a level-0 row
Prior fill at frame start               1,120        seven prior rows of 160
                                                     band writes
Frame-start beat, pipeline fill         about 20
Turnaround waits                        0            none at 1920 pixels
Total                                   1,531,440
======================================  ===========  =========================

The budget is 1.65 M cycles a frame, so the engine is 7% inside it. Ten
pairs at 60 frames per second take ``600 x 1.65 M = 990 M`` cycles a second
at the budget, and 1.2 GHz keeps a fifth in reserve (1.188 GHz is the
least clock that does).

The testbench's workload is one 1920x48 frame, 60,480 beats plus 720
coarse-map cycles and the 1,120-cycle prior fill, about 62,300 cycles
against a scaled budget of ``1.65 M x 48 / 1200 = 66,000``.

The band width BAND (disparities per pixel and pass) is the sizing
parameter. It moves the comparator count (8 x BAND) and the window width
(BAND + 7 descriptors) but not the cycle count. It is chosen from 12 to 16
by the cell count of the first synthesis, the value nearest 50,000 cells.

Processing order
----------------

The descriptor stream of a frame is one header beat and then the rows in
the engine's own order. For each level-0 row r: level-0 row r, level-1 row
2r, level-2 rows 4r and 4r+1, level-1 row 2r+1, level-2 rows 4r+2 and 4r+3.
Each row is sent four times, once per pass. This depth-first order keeps the
seeds of the next level to one row's worth, and it puts the level-2 rows on
the east port in raster order.

For example, a 64x16 frame has level-0 rows of 16 pixels (two groups),
level-1 rows of four groups and level-2 rows of eight. Level-0 row 0 is sent
as beats g0 g1 g0 g1 g0 g1 g0 g1 (passes 0 to 3), then level-1 row 0 as four
passes of four beats, and so on.

Pipeline
--------

A group is the eight pixels of one beat. Each pass gives the group a band
base b, and every pixel x is scored at d = b to b + BAND - 1 by the Hamming
distance between its left descriptor and the right descriptor at x - d. The
argmin, a parabolic subpixel step and a lower median follow. The arithmetic
is given exactly in the interface document (Results, Band bases).

=========  ================================================================
Stage      Work
=========  ================================================================
IN         two-entry input skid buffer; header detection and decode
S0         issue: band base, row-store read addresses, set-A write of the
           beat's right word
S1         row-store read, set select (per bank: set A, set B, the arriving
           word or zero), word order
S2         window alignment to BAND + 7 descriptors
S3         XOR and a carry-save count of each half, 8 x BAND comparators
S4         cost sums; argmin over each group of four band positions, decided
           from its six pair compares
S5         last two argmin levels, with the two neighbour costs
S6         subpixel operands N, D and 3D; weak-match marks
S7         first radix-4 digit of the division
S8         second digit, rounding, 8.4 result and marks to the output
           buffers
S9, S10    lower median (pair compares, then rank and pick), seed-store write
=========  ================================================================

The set select and the alignment take a stage each, because the SRAM's
clock-to-output (about 240 ps at the slow corner with the 10% derate of its
typical-only view), about 100 um of wire and the eight mux levels of the
alignment do not fit one cycle at the slow corner with margin.

The subpixel fit takes three stages. It divides 16 times the magnitude of N
by D in radix 4, and each digit compares four times the remainder with D,
2D and 3D at once. Synthesis builds these 9-bit compares as ripple adders
to save area, and a digit then arrives about 780 ps after the clock at the
slow corner, so each digit has a stage of its own and the operands (N, D
and 3D) the stage before. The two digits give the step to a sixteenth and
the half below it, so the rounding needs only that last bit and a flag for
an exact division.

A beat issued in cycle c has its results in the S8 register in cycle c + 9.
The east buffer takes them at the next edge, so a beat that arrives at the
west port at edge t leaves the east port at edge t + 11 at the earliest,
inside the 12-cycle limit.

Weak-match marks
----------------

A frame's header may set a cost limit L, and the east port then shows the
marking code 0xFF1 in place of each result whose best cost is above L
(interface document, Weak matches). The results themselves are not
changed. The median, the seed store and the coarse map take the 8.4
values as before, and only the east buffer substitutes the code as it
takes a beat, so the limit reaches no value that a later pass uses.

The header check takes cost_limit out of the pattern compare and accepts
0 to 32 or 0x3C, so a header with any other value is dropped by the same
registered check as a bad width. A taken header loads the field's bits
5:0 into ``limit_q``, as it loads the map tag. For no limit (0x3C) these
bits are 60, above every cost (at most 32), so no enable bit is needed.

``limit_q`` cannot serve the results directly. The next frame's header can
be taken three cycles after the last descriptor beat of a frame issues, six
cycles before that beat's results reach the east buffer and three edges
before its marks are set, so those results would be marked by the next
frame's limit. The subpixel stage therefore keeps a copy,
``frame_limit_q``, loaded when the frame's first issued beat (level-0 row
0, pass 0, group 0, which carries a first-beat bit in its pipeline tag)
moves from S5 into S6. Results ahead of that beat were marked with the old
copy, and every result behind it belongs to the new frame. The first beat
is a level-0 beat, and on the east port it only makes the buffer send the
frame-start beat, which is built without marks. ``limit_q`` still holds the
frame's limit when that beat reaches S5, because the frame after it cannot
send its header before all of this frame's beats (672 at the least, at
64x16) are taken.

At the S6 edge each pixel's mark is set when the best cost from S5 is
above the copy. The eight marks travel with the operands,
the first digit and the result through S6 to S8 in the gated data
registers, so they freeze with the stall as the results do, and the
latency is unchanged. The east buffer puts 0xFF1 into the field of each
marked pixel of a level-2 pass-3 beat as it takes it. The cost is 36
flops and about 80 gates.

Neither limit register is reset. Every frame's first beat loads
``frame_limit_q`` from its own header before any of its results is
marked, and a reset drops every beat in flight, so no result leaves the
engine between a reset and the next frame's first beat. A reset therefore
leaves no limit in force without clearing the registers, and a reset flop
there could change no output.

Band-base source
----------------

Pass bases come from the seed store. A pass writes the median of each group
into words 0 to 59, and the next pass of the same row reads it back. A
level-0 row's pass-3 medians go into words 64 to 78 for the two level-1 rows
above it, and a level-1 row's pass-3 medians into words 80 to 109 for its
two level-2 rows. Level-0 pass-0 seeds come from the warper through the seed
queue.

The source reads a lane only after it has been written in an earlier cycle,
and never from a word that is written in the same cycle, because the
seed-store model makes such a read unknown. On a 1920-pixel frame the median
of a group is written long before the next pass reaches the group. On short
rows the source waits. For example at 64 pixels a level-2 row has eight
groups, the median of group 0 is written about 12 cycles after its issue,
and the next pass's group 0 would otherwise issue 8 cycles after it. This
wait is the turnaround between a pass and the one before it, or between a
row and the row it upsamples.

The engine takes a descriptor beat only when the band base for it is ready,
or will be by the time it issues. ``desc_ready`` therefore falls ahead of a
known wait, no accepted beat waits in the input buffer, and the latency
limit holds at every legal width.

The bases wait for their beats in a queue of three entries. The source
takes a request while the queue and its read stage (R1) hold at most three
bases between them. With that request in R1 they can hold four, but the
queue alone does not go past three. For the queue to reach four, it would
hold three bases with a fourth in R1 and see no pop, so the cycle before
must have taken a request with two or three bases queued and popped none. A
request is taken only in a cycle without the stall, and in such a cycle a
base is popped whenever the input buffer holds a beat. The input buffer
would therefore have to be empty in an unstalled cycle with at least two
bases queued, which its request rule excludes:

* The buffer asks for a beat whenever it is not full and the queue holds
  more bases than the buffer holds beats. If it asked in the cycle before
  and no beat came, the input ran dry with bases waiting, and the stall is
  raised in this cycle.
* If it did not ask, the queue held no more bases than the buffer held
  beats. The buffer is empty now, so it held at most one beat, which left
  with one of those bases. With the one base that R1 can add, the queue
  holds at most one.

The RTL asserts, from the first reset on, that no base is pushed onto a
full queue.

Release 2.4's queue had a fourth entry that no input could load. Its removal
frees 32 flip-flops and a clock gate, 9.6 um2 of the queue's cells.
Synthesis maps the rest of the same RTL a little differently, so the
synthesized netlist of release 2.5 has 214 cells fewer than release 2.4's
(42,298 against 42,512) but 63 um2 more cell area (6,389.8 against
6,326.7 um2; runs R29 and R28). Every port shows the same values in the
same cycles in all twelve runs of the testbench, and the full frame still
takes 1,531,147 cycles.

Warper and prior band
---------------------

The warper gives one seed for each level-0 group, sampling the previous
frame's level-0 map (the prior) at the warped position of the group's pixel
8g + 4. The prior map arrives on the north port in raster order, four
entries a word. The band writer repacks it into the prior band, a ring of
twelve rows of three entries a word, and a row is written only into a slot
whose old row no window still to be sampled can reach. The warper for
level-0 row y may sample rows y - 5 to y + 6, so row y starts once row
min(y + 6, last row) is in the band, and a frame starts after the first
seven rows are in. With the prior disabled, or a search that ended without
the map, every seed is the default.

The prior port is registered on both sides, so that its timing does not
depend on where the prior control is placed, which can be some 120 um west
of the prior pins. Whenever ``ready_q`` is high the port register takes
``prior_data`` and ``prior_valid`` (masked only by the registered reset),
with no other logic in front of it. ``prior_ready`` is ``ready_out_q``, a
copy of ``ready_q`` that drives nothing else. The search, the map position
and the admission of prior rows work from registers behind the port, one
cycle later.

====================  =====  ===============================================
Register              Bits   Content
====================  =====  ===============================================
``port_word_q``       58     the word offered at the last edge with
                             ``ready_q`` high: valid bit, tag, flag and the
                             low 12 bits of the four entries
``ready_q``           1      ready in this cycle, for the port register's
                             clock gate and the transfer
``ready_out_q``       1      the same, for ``prior_ready`` alone
``ready_last_q``      1      ``ready_q`` of the cycle before
``ready_kept_q``      2      candidates for ``ready_q`` if no word is taken
                             in the cycle they are used, one for each case
                             of the edge that starts it
``ready_pushed_q``    2      the same if a word is taken in that cycle
``held_q``            1      the port register keeps a word from an earlier
                             edge
``entry_q``           3x49   input buffer, a ring of three words with their
                             row-end mark
``count_q``           2      words in the input buffer
``take_col_q``,       7, 9   map position of the next word to move into the
``take_row_q``               input buffer
``due_tag_q``,        12x9   list of due maps: tags and their valid bits,
``due_valid_q``              newest first
``framed_q``          1      a header was taken since the reset, so
                             ``map_tag_q`` holds a tag for the list
``named_due_q``,      2      prior_tag is on the list, and the list holds
``any_due_q``                a map, both fixed at the header
``waited_q``          10     cycles of the search without a word, with
                             nothing due
====================  =====  ===============================================

A word taken at edge E is in the port register in the cycle after E, which
the control sees from ``ready_last_q`` and the register's valid bit. While
the search runs, the word is examined there. A word without the flag is
dropped, the frame's word 0 stays and starts the map, and another map's
word 0 is dropped or stays for the next frame's search by the list of due
maps below. Once the map is in
use, each word moves into the input buffer at the first edge with a free
entry and takes its row-end mark from the map position on the way. The band
writer takes words from the head of the buffer.

Readiness is decided two cycles ahead, from registers. In every cycle the
control works out ``ready_q`` for the cycle after next, for the four cases of
a transfer or none at each of the next two edges, and registers the four
candidates. In the next cycle, whether a word entered the port register at
its starting edge and whether a word is taken in it (``prior_valid`` and
``ready_q``) select one of them, and ``ready_q`` takes it at the edge that
ends the cycle. A candidate is high while using the map only if the
word it would admit is in the map, its row is admitted, and the buffer and
the port register would hold at most three words with the transfers it
assumes. The band writer's takes in the two cycles are not counted, so a
word taken on a high ``ready_q`` always finds the port register free by the
next edge. Counting them would need the stall and the warper's band reads
two cycles early, so the buffer has a third entry instead, and it then
keeps the rate of the two-entry buffer that it replaces. While the search
runs, a candidate is high only when no word is held and none is assumed, so
the engine holds at most one word of a stream whose map it has not found,
and the search looks at one word in three cycles (one in two before).

The list of due maps carries the rule of the interface document (Coarse
map and prior map) for a stream whose loop a reset or a dropped header has
broken. When a header is taken, the tag of the frame before it (kept in
``map_tag_q`` with the other frame settings) shifts in at the head of a
twelve-entry list and the oldest entry falls out, so the list never holds
the searching frame's own map, which cannot arrive before the frame has
run. In the same cycle the header's prior_tag is compared with the eleven
entries that stay and with the tag that joins, and the result is kept in
``named_due_q`` for the whole search, with ``any_due_q`` for whether any
entry is valid. A flagged word that is taken or dropped clears every entry
with its tag. That cannot change either bit during the search: a word with
the named tag ends it, and when the tag is not on the list no flagged word
is dropped. The decisions on a flagged word in the port register are then:

================================  ==========================================
Word                              Outcome
================================  ==========================================
tag = prior_tag                   found: the map is used
other tag, ``named_due_q`` set    dropped, the search goes on
other tag, ``named_due_q`` clear  passed: the search ends, the word stays
                                  in the port register for the next search
================================  ==========================================

With nothing due, a search with no word in the port register counts cycles
in ``waited_q`` and ends in the 1,024th, since only the first frame after a
reset has an empty list and no map may ever come for it. With any entry
valid the search waits for as long as it takes, because every listed map
comes back from the fabric once its frame has sent it. Twelve entries
serve twelve camera pairs in turn, the most that the speed grade allows.
With more pairs the named map drops off the list, and a frame still takes
it when it comes first, but it could no longer drop a word that stands
before it. The list costs 96 tag registers behind a clock gate of their
own, 8 for the frame's own tag, two for the decisions and 23 that reset
clears (the valid bits, ``framed_q`` and the count).

The transfer selects the candidate at the register's input because the
interface document lets ``prior_ready`` fall during the first seven prior
rows only in a cycle that starts with a transfer (Coarse map and prior map).
A ready register whose input does not see that transfer cannot know whether
the fabric used the cycle, so it could never lower ``prior_ready`` in those
rows. The band writer takes only three words in four cycles, and a full-rate
stream would overfill any buffer in the first seven rows of a 1920-wide map
(840 words). The AND that forms the transfer and the select are the only
logic between ``prior_valid`` and a register, apart from the reset mask.

On the RTL the port stage costs about three cycles at a frame start: the
1920x48 workload takes 62,347 cycles (62,344 with the two-entry buffer at
the pins) and the latency run gives 11 cycles, both from the testbench's
runs. The full 1920x1200 frame takes 1,531,147 cycles (1,531,144 before). At
placement at 0.833 ns (slow corner, ideal clocks, estimated wires) the port
paths have the following slack in three placements of different netlists,
with the map position and the ready candidates at x = 55 to 65 um in all
three:

==================================================  ===========
Path                                                Slack
==================================================  ===========
``prior_valid`` to ``ready_q`` and ``ready_out_q``  17 to 84 ps
``prior_data`` to ``port_word_q``                   42 to 89 ps
``ready_out_q`` to ``prior_ready``                  50 to 94 ps
==================================================  ===========

The prior path keeps whether the frame took its map in ``using_q``, which is
set when word 0 with the expected tag is found and cleared by the next
header and by reset. The east output builds the frame-start beat when the
frame's first result leaves the pipeline, with all bits set but bit 0, which
it takes from ``using_q`` (the prior flag of the interface document,
Disparity output). The search has ended by then, because the first level-0
group cannot issue without its seed, and the next header comes only after
the frame's last descriptor beat, so the flag is settled for the whole
frame.

Memories
--------

==========  ==================  =====  =====================================
Memory      Macro               Count  Contents
==========  ==================  =====  =====================================
Row store   fakeram7_64x256     8      the right row of the current pass,
                                       held twice (set A and set B, four
                                       banks each); word w in bank w mod 4
                                       at address w/4; eight descriptors a
                                       word
Prior band  fakeram7_2048x39    1      twelve rows of the prior map; row v
                                       in slot v mod 12, entry u in word
                                       160 x slot + u/3, lane u mod 3
Seed store  fakeregfile_128x64  1      pass medians (words 0-59), level-0
                                       pass-3 medians (64-78), level-1
                                       pass-3 medians (80-109); four 16-bit
                                       lanes, written a lane at a time
==========  ==================  =====  =====================================

The row store is rewritten in every pass, because every pass resends the
row. The read window of beat k covers at most four consecutive words up to
and including word k, one in each bank. A single-port bank cannot be read
and written in one cycle, so set A takes word k in the cycle of beat k and
set B takes it in the next cycle. A window word in bank k mod 4 is then read
from set B, every other word from set A, and word k itself comes from the
input register. The row needs 240 of the 256 words of a set at 1920 pixels.

Each macro clock pin has a clock gate of its own in the SRAM wrapper, enabled
with the macro (each seed-store port apart), because the SRAM views charge
their clock-pin energy at every edge, enabled or not (section Power). A macro
then sees an edge only in a cycle with an access, and between accesses it
keeps its last read data on its outputs. The macro models make read data
unknown only after an edge without a read, which the gates never pass in the
functional mode.

In the stall's cycle no macro is enabled, so no macro clock runs, and a read
issued in the cycle before a stall keeps its data on the macro's outputs
until the stage after it moves again. Release 2.0 parked such data in
holding registers (832 bits behind the row store, 12 behind the warper's
band read). With the gates those registers never held anything that the
outputs did not, and they are gone.

The row store also reads no word that a bank still holds. In a smooth
disparity field, beat k + 1's window starts one word after beat k's, so two
of its three set-A words are the ones beat k read, and those banks have not
been clocked since. Each set-A bank has a tracking register with the address
whose data its outputs hold, valid after a read and cleared by a write to
the bank and by the reset. A bank whose tracked address is the one a beat
needs is not enabled, and the next stage takes its outputs as if it had been
read. Set B is written between any two reads of one bank, so it keeps
nothing. The seed store does the same for its read port, because four
groups share a word, and a write to the tracked word clears the entry.

Stall and clock gating
----------------------

One registered stall, ``stall_q``, is set when the sequencer needs a
descriptor beat and the input buffer will be empty, or when the east or
north output buffer may have no room. While it is high every pipeline
stage, every SRAM enable, the warper and the sequencer hold. It is not
raised at the end of a frame or during a turnaround wait, so the pipeline
drains.

An output buffer counts as full for the stall when its beats and this
cycle's push would fill it, whether or not its port sends a word in the
cycle. The flag thus comes from registers and the push alone. The ready
ports arrive late (``cmap_ready`` leaves 283 ps of the cycle and
``disp_ready`` 433 ps), while the stall flops are placed for their loads
across the die, 85 to 145 um from the north pin in the placements at
0.833 ns. Each ready port therefore reaches only the registers of its own
buffer at the die edge. Because the flag ignores the word that may leave,
each buffer has room for the beat in flight while the stall acts, and both
output ports keep the usual valid/ready rule.

=========  =======  =======================  ==================================
Buffer     Beats    Full for the stall       Cost of ignoring the transfer
=========  =======  =======================  ==================================
East       3        beats plus push reach 3  none at full rate, since with
                                             ``disp_ready`` high the buffer
                                             holds one beat
North      2        beats plus push reach 2  about one stall cycle for each
                                             level-0 row
=========  =======  =======================  ==================================

The east port can take a beat every cycle, so a two-beat buffer with this
flag would stall every other beat, and the third entry removes that. The
north port needs two cycles a beat, so its buffer is full through level-0
pass 3 in any case and two beats suffice. The head of the east buffer still
drives ``disp_data``, so the latency stays at 11 cycles. The extra stall
cycle for each level-0 row adds 300 cycles to a 1920x1200 frame in the
full-frame simulation and 12 to the testbench's 1920x48 workload, against a
flag that counted the transfer.

Every stage's data registers are behind a clock gate (``dre_clock_gate``
around the kit's ICG cell), enabled when the stage's input is valid and the
pipeline is not stalled. Valid bits and other control state are clocked
whenever the pipeline is not stalled or reset is asserted, never through the
data gates, so bubbles move and reset always acts. The stall thus drives the
gate enables, the SRAM enables and the sequencer rather than every flop, and
it is duplicated for each region of the floorplan.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the north edge
and distributed through one more register stage. Reset clears control state
only, the prior flag ``using_q`` included, and a frame in progress is
abandoned. Every result still inside the engine is dropped with it,
including the last results of the frame before when the next header has
already been taken, so the post-filter then sees that frame short. The
cost-limit registers are not reset, for the reason given under Weak-match
marks. From the first cycle of the
registered reset the four handshake outputs are forced low and no buffer
takes a push. The minimum length is the pin register, the distribution stage
and two cycles for the cleared state to reach the handshake outputs, four
edges in all. The interface document gives the exact cycles and the frame
markers that recover the streams after a reset of the engine alone.

Clocks and modes
----------------

There is one clock, ``clk``, entering at the north edge, and no
asynchronous clock.

======  ===========  ==========  ===========================================
Mode    ``scan_en``  Period      Use
======  ===========  ==========  ===========================================
func    0            0.750 ns    refinement
shift   1            10.0 ns     scan shift
======  ===========  ==========  ===========================================

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. Timing is
signed off at the slow corner (SS, 0.63 V, 100 C) for setup and hold and at
the fast corner for hold, with 5% on-chip variation on cells and nets and
10% on the SRAM macros, whose views are typical only.

Every flop is a scan flop, in eight chains of about equal length, stitched
by placement, walked again by clock leaf once the tree is built, and
ending at the north edge. The kit's scan flop has only an
inverted output, so each chain inverts at every stage. No flop has an
asynchronous reset. No multicycle or false path is used inside ``clk``.

Clock tree
----------

``clk`` enters on the north edge between the row store and the prior band,
where rows reach the edge, and a BUFx16f right under the pin drives the
tree's root. The register tree is built with a 30 ps skew target and a
50 ps slew target. The clock-path slew must stay within the kit's 60 ps at
every pin of the tree, at the slow and the fast corner, because the SRAM
clock-to-output delays rest on typical-only views.

The SRAMs are kept off the register tree while it is built and get their
clock afterwards. Each of the eleven SRAM clock pins (the seed store has two)
is driven by its own clock gate, sized to an ICGx3, whose clock input is
taken off ``clk`` for the tree. Once the tree stands, each gate and a BUFx24
behind it are placed at the nearest place to the SRAM pin that takes cells.
A row-store clock pin lies at the far end of its bank channel, which has no
rows, so its gate stands at the channel's mouth and the BUFx24 drives the
47 um into the channel. Every gate is fed from the register tree by a
BUFx8 of its own that stands at the tap, so that neither the gate's clock
pin nor the feed wire loads the tap net, and a BUFx16f repeater stands
halfway between the feed and the gate and drives the rest of the wire. The
BUFx8 puts about a third of a BUFx16f's input load on the tap net (0.85
against 2.34 fF at the slow corner). In release 2.1 the gates hung on tap
nets that the tree builder had sized for its own loads, and the worst clock
pin of the block (58.3 ps at the slow corner, run R24) was a gate's clock
input on a net that carried five of them. In release 2.4 the worst was bank
0 set B's gate at the end of a 125 um feed without a repeater (57.0 ps,
run R28). With the present feeds the worst pin is bank 0 set A's clock pin,
at 47.0 ps at the slow corner and 42.3 ps at the fast one (run N38). On
release 2.4's netlist the worst are the prior port register's gate at the
slow corner (49.1 ps) and bank 0 set A's clock pin at the fast one
(41.9 ps, run N37).

The tap is chosen by arrival. An SRAM input has 50 ps of hold, so the SRAM
clock should come well before the registers that write the SRAM, and we aim
it 30 ps before their mean arrival at the fast corner, where hold binds. Any
pin of the ungated tree within 160 um of the gate can be the tap. The choice
estimates the SRAM's arrival as the tap's arrival plus a fixed delay through
feed, repeater, gate and buffer (75 ps at first) and 0.25 ps per um of feed
wire. Each of seven later passes measures the arrival that each feed gives,
takes that SRAM's own fixed delay from it, and moves the feed where a better
tap is estimated. The passes end when no feed moves, and each feed then
goes back to the tap that came nearest its aim. A tap net takes at most
four feeds, in the passes and in that last step, because every feed loads
its tap net. Six BUFx16f feeds on one net took its slew to 73 ps at the slow
corner (run N32), and three still took it to 54.2 ps (run N36). With two or
three feeds a net the free taps were too few, and a row-store bank found no
tap early enough (runs N34 and N35). The stage fails if an SRAM clock still
comes after the mean arrival at its writers. The upper nets of the tree are
few, so on the stage's estimated wires the aim is met only within about
30 ps, and on the routed wires of run N38 the SRAM clocks come 16 to 63 ps
before the mean register arrival at the fast corner. Setup into the SRAMs
(50 ps of setup) keeps at least 48.7 ps at the slow corner in run N38. A
gate's enable is timed against the gate's own clock edge, which comes before
the SRAM pin's.

The register tree is built to 50 ps of slew, 10 ps under the limit, because
setup repair later upsizes flops on the leaves. Built to 60 ps, a leaf of
the window registers reached 55.1 ps once its flops had been upsized (run
A11).

A scan input is driven straight from the previous flop's output, so every
step of a chain from one clock leaf to a later one needs the skew between
them as hold padding. Once the tree stands, each chain keeps its flops and
its first flop, and visits them leaf net by leaf net, from the latest clock
to the earliest. Leaves within 5 ps of each other are visited by distance,
so a step among them may still go to a clock a few ps later. Across the
eight chains the steps between leaves fall from about 3,300 to about 410.
In run A12, 6 of them went to a clock more than 5 ps later (36 in R24), the
worst by 9.1 ps, and the scan-in hold buffers fell from 294 to 21.

Hold is repaired once, after routing on extracted wires, in the ECO stage,
and only at ends that miss its margin. We aim for 7.5 ps at sign-off. The
stage's timer reads hold at the fast corner better than sign-off does: by
1.9 ps on the worst path of run R25, and by up to 3.1 ps (0.5 ps on
average) over the 1,297 ends that sign-off put below 20 ps in run L1
(``make report-hold-ends``). The stage therefore repairs to 10.6 ps, the
aim plus the largest difference. Release 2.1 also
repaired it after the tree on estimated wires, to 10 ps, and both repairs
padded ends that met the margin narrowly as well. Run R24 got 1,111 hold
buffers at the tree stage and 729 at the ECO stage, where only 4 ends missed
the margin (1,851 in its final netlist). The ECO stage repairs setup to
10 ps, and its hold repair keeps those 10 ps. Without that the hold buffers
on ``cmap_ready``'s paths took the worst setup slack from 15.3 to 8.2 ps
(run A12).

For the 0.750 ns grade the tree is built of SLVT buffers, which shortens the
mean register's clock path at the slow corner from about 315 ps to 275 ps.
The north inputs are timed against one register near the mean arrival and
pay the 5% derates on the whole clock path of both, with no common path to
credit, so the derates take about 10% of the insertion delay from their
window at each corner (about 26 ps at the slow corner and 18 ps at the fast
one in run N38). A tree 10 ps shorter would give the window about 1 ps.
The tree is not made shorter, because the clock enters at x = 212 um on the
north edge, with the pins frozen, and the farthest registers are some
380 um away. The tree needs about nine stages, the clock gates included, to
reach them within its slew target.

The registers that take a north input through a buffer and a gate at most,
and the clock gate of the prior port register, take their clock from a
branch of the clock entry instead of the register tree. The branch is a
chain of BUFx16f, the tree's root buffer, driven from the clock port buffer
and placed in a zigzag 3.24 um south of the lowest of those registers and
centred on them. Each step of the zigzag is the mean net half perimeter of
a stage of the register clock paths (58.4 um over 9.06 stages in run N2),
so that a branch stage has about the wire and the buffer of a tree stage,
and its delay follows the tree's mean at both corners. Each register, and the gate,
has a feed buffer of its own beside it on the stage net that brings it
nearest its aims. The taps within 30 um that release 2.4 used could meet an
aim only as the tree happened to be drawn: in run R28 the ready and
coarse-map registers came 9 ps before the mean at the fast corner against
an aim of 8 ps after it.

Each group is aimed at an offset from the mean register arrival at each
corner, in ps (``PORT_CLOCK_AIMS``):

=======================================================  ====  ====
Registers                                                Fast  Slow
=======================================================  ====  ====
``u_prior.u_port_gate.u_icg`` (prior port register)      -12   -2
``u_reset.pin_q``                                        -8    -6
``u_prior.ready_q``, ``u_prior.ready_out_q``             -5    -3
``u_cmap`` port registers (``count_q``,                  -8    -6
``read_pointer_q``, ``high_half_q``, ``word_valid_q``,
``select_q``)
=======================================================  ====  ====

These are in general the positions at which release 2.4 signed off. The gate
is 3.5 ps earlier at the fast corner, where its hold is short, and the
ready registers 3 ps later, since the setup from ``prior_valid`` into them
has the least room. The branch keeps a register's offset about the same at
both corners, so the two aims of a group must lie close: aims of -9 and
+1 ps for the ready registers were met at neither corner (run N30).

The clock tree stage chooses each feed's stage at the fast corner only, in
up to three passes, from the stage's output arrival and the measured delay
from there through the feed. It cannot judge the slow corner on estimated
wires, where it read the mean register arrival at 318.0 ps against 278.1 ps
extracted (run N2). At the fast corner the branch reads 10 ps later against
the mean on estimated wires than on extracted ones (runs N3 and N4), and the
choice is corrected by as much. The stages after the last one in use go,
save one. The ECO stage, before its repairs so that they see the final
clocks, gives each feed the master among BUFx2 to BUFx5 in SLVT, LVT and
RVT, and the stage among its own and the two next to it, that brings its
register nearest its aims at the worse corner on extracted wires. Another
stage is judged by the difference of the two stages' output arrivals and
taken only when it comes 3 ps nearer, because that reading missed by up to
11 ps (runs N24 and N28). The hand-off's insertion report gives each
register's nominal arrival against its aims and fails where one misses by
more than 12 ps, about two thirds of the 18 ps between stages at the fast
corner. Release 2.4's netlist meets every aim within 7.6 ps (run N37) and
this release's within 7.4 ps (run N38). These registers are SLVT scan
flops, whose setup time at the slow corner is 13 to 16 ps against 30 to
35 ps in RVT, and they are kept from repair from the tree until the ECO
stage's hold repair, because setup repair otherwise returns them to RVT
where their setup has room.

Where the ECO stage's hold margin does not fit within its setup margin, as
on the north inputs, hold is repaired a second time, to 3.1 ps (the stage's lead
over sign-off at the fast corner) with 1.5 ps of setup kept. Under the
north pins the rows are full, and hold repair can find no room beside the
registers, so each end still under the hold margin whose setup slack is
at least 18 ps then gets a BUFx2 SLVT at its input, which legalization
places. Output ports get none, because the buffer would drive the port's
load (40 ps on ``cmap_data[27]`` in run N25). Last, the buffers between a
port and its register on every path still under the hold margin or the
1.5 ps setup floor are tuned. Each takes the master among BUFx2 to BUFx5 in
SLVT, LVT and RVT that keeps setup at 1.5 ps and hold at 3.1 ps at every
end that it reaches and leaves the larger shortfall smallest (hold against
the margin, setup against the floor). A port's own buffer keeps its width, so
that it keeps its place. The repair's whole buffers do not fit these
windows, since their delay at the slow corner is half as much again as at
the fast one. The ends that stay under the aim are all at north ports. In
run N38, 57 of the 70 ends fed from ``prior_*``, ``cmap_ready`` and
``rst_n`` stay under it at sign-off, from 0.94 to 7.47 ps. After its port
tuning the stage had read each of them at 4.2 ps or more, so on these ends
its lead over
sign-off reaches 5.8 ps (``u_prior.ready_q``), more than the 3.1 ps that the
floor allows for.

Port timing
-----------

Port budgets count from the mean clock arrival at the registers. Every port
is driven by BUFx2_ASAP7_75t_R and loaded with 10 fF, and the minimum delay
is zero in both modes.

===================  =====  ==============================  ==============
Interface            Edge   Ports                           Budget (func)
===================  =====  ==============================  ==============
Descriptor input     West   ``desc_*``                      350 ps
Disparity output     East   ``disp_*``                      400 ps
Prior input          North  ``prior_*``                     550 ps
Coarse-map output    North  ``cmap_*``                      550 ps
Clock and reset      North  ``clk``, ``rst_n``              550 ps
Scan                 North  ``scan_*``                      350 ps
===================  =====  ==============================  ==============

In shift mode every port has 2.5 ns. Every port that switches in function
goes straight to or from a register near its pin. A register that takes an
input is clocked near the mean arrival from which the minimum delay of 0
counts, and the 5% derates on some 200 ps of clock path on either side, the
8 ps of uncertainty and the flop's hold time ask for about 35 to 40 ps of
data delay at the fast corner. On the west edge the descriptor registers sit
at the pins, and each ``desc_data`` input is buffered by an HB4xp67 delay cell
that gives that delay (55 to 64 ps at the fast corner); with plain buffers
there, hold repair put 500 buffers behind ``desc_data`` (run Y1). ``desc_valid`` and the north and east inputs
have a plain BUFx2, because they reach their registers through logic that
the delay cell's 100 ps would not fit beside (the north budget leaves
200 ps of the 0.750 ns cycle), and their hold misses are padded by hold
repair. The registers that take the north and east inputs or drive the
north outputs are held at their pins through global placement (the list is
``PORT_REGISTERS`` in the layout settings), and those at the north pins
take their clock from a branch of the clock entry, each through a buffer of
its own aimed at an offset from the mean arrival at each corner (Clock
tree).

The delay cell is on the platform's list of cells not to use, which bars
every cell of fractional drive (``*xp*`` and ``*x1p*``). The list keeps weak
cells off nets that placement and repair could stretch: the Liberty of
HB4xp67 allows 23.04 fF on its output, against 92.16 fF for a BUFx2. Here
each one stands at its pin and, for 472 of the 513 west inputs, drives a
single register input of under 1 fF beside it, which lies in the first
columns of its tables (0.36 to 1.44 fF). Placement keeps the cell and its
port net out of every repair's buffering and sizing, so that the port drives
the cell alone. In run R26 the placer drew 40 cells east with their
registers and rebuffered their port nets, and the block's timing model,
which sees only a pin capacitance, then missed flat timing by up to 4.7 ps
there. In release 2.3 the input buffer entries of header words 3 and 10 (and
one bit of word 1) still stand east, by the registers that they load, and
their cells drive repaired nets toward them within the cell's limits, which
the sign-off command's slew and capacitance checks confirm. There it takes
35 to 42 ps at the fast corner and 69 to 85 ps at the slow one, for input
slews of 10 to 20 ps, with an output transition of at most 50 ps at the slow
corner. In release 2.4 (run R28) 14 such entries stand east of x = 60 um.
There 70 of the 512 delay cells also stood 10 to 32.6 um from their pins
(``desc_data[374]`` the farthest), although placement had left every one
within 4.0 um. The setup repair after the clock tree moves cells, dont_touch
ones too, and it took them over to the registers and muxes that they feed,
on paths with 47 ps of slack or more. The ports then drove the long wires
(up to 6.98 fF at a pin), and the timing model followed them within 1.24 ps.
Placement therefore fixes every delay cell beside its pin after
legalization. In a trial on R28's placement no cell then stood beyond 4.0 um
and the model agreed within 0.10 ps, and in runs N37 and N38 every cell
stands within 3.4 um of its pin. The cell is freed only while the input
ports are buffered, so placement and repair never choose it. The only other
cells from the list in the layout are the fillers FILLERxp5, which hold no
transistor and fill gaps of half a site.

No port may reach a clock gate's enable through logic. A gate is clocked
ahead of the registers it feeds (175 ps against a mean of 331 ps in run
B1), while the budgets count from the mean, so such a path loses some
160 ps of its budget.

Speed grade
-----------

Release 2.6 keeps release 2.5's grade, die and pins and its layout flow
unchanged. Its RTL adds the list of due maps to the prior path (Warper and
prior band), and its shift mode times ``scan_en``. Run R30 signed it off
with +3.46 ps of setup at the slow corner, +0.40 ps of hold at the fast
corner, +5.72 ns of setup in the shift mode and 114.07 mW, and the frozen
check found release 2.5's ports, pins, pin order and outline unchanged.

Release 2.5 keeps release 2.4's grade of 0.750 ns at the slow corner in
release 2.4's die and pins, which are release 2.3's. Its RTL cuts the
band-base queue to three entries (Band-base source). Its layout gives the
north port registers their clock from a branch of the clock entry, feeds
each SRAM clock gate through a BUFx8 at the tap and a BUFx16f repeater
halfway, and lets the ECO stage tune the north feeds and the port paths
(Clock tree). Placement fixes the west delay cells beside their pins. Run
R29 signed it off with +1.57 ps of setup at the slow corner, +0.94 ps of
hold at the fast corner and 114.26 mW, and the frozen check found release
2.4's ports, pins, pin order and outline unchanged.

Release 2.4 is to run release 2.3's function at 0.750 ns in release 2.3's
die and pins, so that twelve camera pairs at 60 frames a second (1,188 M
cycles a second at the 1.65 M budget) keep 11% of the clock in reserve.
Placed at the new clock with release 2.3's flow, release 2.3's RTL failed
390 endpoints, worst -158.0 ps (run V1). The runs of the grade are recorded
in the layout runs under Speed grade trials at 0.750 ns. Each class was
traced to its cause:

===================================  ==========================  =====================================
Class (worst, run)                   Cause                       Fix
===================================  ==========================  =====================================
``desc_valid`` into the input        the 103 ps delay cell, and  RTL: entry gates open on
buffer's gates, counts and ready,    the transfer formed the     ``desc_ready``, counts and ready take
and ``stall_q`` (-158.0 ps, V1)      gate enables and counts     ``desc_valid`` last; flow: a plain
                                                                 buffer on ``desc_valid``
``cmap_ready`` and ``disp_ready``    each ready selected every   RTL: the coarse-map word in two
into their buffers (-26.9 ps V1,     data register of its        slots behind a select, the east
-111 ps by synthesis)                buffer                      entries read through a pointer
North inputs into their registers    registers drawn inward,     flow: the registers of the north and
(-69.4 ps, V2)                       through 20 fF of port wire  east ports held at their pins
Datapath classes: window alignment   first sizes; placement      flow: setup repair at placement;
to correlator, argmin to subpixel,   repaired only slew and      none in the RTL (-7.2 ps placed, V4)
prior readiness, warper (-28 to      load
-64 ps, V1)
Every functional path after the      repair stopped on           constraints: ``scan_en``'s setup
tree (-69.8 ps, V4)                  ``scan_en`` into the gates  paths out of the layout file
                                     test enables, timed at
                                     750 ps
``prior_valid``, ``cmap_ready``      four gates from the pin,    RTL: both outcomes from registers,
into their control, the select into  and a 64-way select         the pin selects last; four select
``cmap_data`` (-17.4 ps, V5)                                     copies
North inputs, hold at the fast       the tree reaches the        flow: a feed buffer for each north
corner (-17.3 ps, V6)                registers beside the clock  register, aimed by group (V8, V17)
                                     pin over long wires, late
                                     at the fast corner
North inputs, setup and hold         the derates on the whole    flow: SLVT tree, SLVT port
together (-17.3 ps setup with        clock path of the           registers kept from repair, feeds
-2.3 ps hold, V8)                    reference register and      within 30 um, input buffers at
                                     the capturing one, and      their pins, a second hold repair
                                     the flop's setup time       (V18: +6.0 ps setup, -2.9 ps hold)
Prior port register, hold at the     hold repair found no room   flow: a buffer at the input of
fast corner (-2.9 ps, S3)            beside the registers        each end left under the floor
                                                                 (S4: +2.0 ps)
Timing model on ``cmap_ready``'s     the model writer, with      hand-off: the models written with a
hold (5.1 ps off the flat block,     ``scan_en`` held at 0       false path from ``scan_en`` in place
S4)                                                              of its case analysis (R28: 0.1 ps)
===================================  ==========================  =====================================

Timing closes at 0.750 ns. In run S4 the sign-off command passes slack at
every corner in both modes (setup +2.06 ps at the slow corner, hold
+2.02 ps at the fast one), both goals (116.66 mW) and the frozen pins and
outline of release 2.3. The margin is thin where the window is narrow: a
register at a north pin must take its input within 200 ps of the cycle at
the slow corner and hold it at the fast one, after 30 ps of setup and 8 ps
of hold uncertainty, the 5% derates on the whole clock path of the
reference register and of the capturing one (about 275 ps at the slow
corner on the SLVT tree) and the flop's own times, with no common clock
path to credit. The 28 ends under the ECO stage's 7.5 ps hold aim are all
such registers (27 bits of the prior port register, 2.0 to 7.5 ps, and the
reset pin register, 2.5 ps).

The Liberty model of S4 read ``cmap_ready``'s hold 5.1 ps worse than the
flat block at the slow corner, beyond the 3 ps that the model check
allows. The error followed no path of the block but the case analysis on
``scan_en``: it came and went with the case value on the scan enable of the
coarse-map reset register, which is on no path from ``cmap_ready``
(layout runs, Speed grade trials at 0.750 ns). The models are now written
with a false path from ``scan_en`` instead, which changes no other port's
arcs by more than 0.01 ps, and run R28 recorded the layout of S4 with every
check passing. Release 2.4 is that layout, and its release run gave SIGNOFF
PASS under the release bars from a clean checkout of b3f2bef.

Latency stays at 11 of 12 cycles and the full frame at 1,531,147 of the
1.65 M cycles, since no stage was added. The share of SLVT cells in V18's
final netlist is 25.2% (8.2% after synthesis, 10.3% in V8 with an LVT
tree), against the limit of 35%. The SLVT tree, the port registers and
repair on the datapath classes above spend it.

Release 2.0 runs release 1.2's function at 0.833 ns in release 1.2's die,
pins and floorplan. Placed at the new clock, release 1.2's RTL failed 26
endpoints, worst -51.3 ps (run T1), and taken through the clock tree and
routing it failed 8 (run B1). Each class was traced to its cause and fixed
where the cause lies:

===================================  ==========================  =====================================
Class (worst, run)                   Cause                       Fix
===================================  ==========================  =====================================
``prior_valid`` into ``u_prior``'s   the transfer fed the take   RTL: a port register, the search and
take counters and ready (-51.3 ps,   counters and the buffer's   map position one cycle behind it, a
T1), and into its buffer's clock     gate enables, 120 um from   third buffer entry, and ready chosen
gate enables (-53.4 ps, B1)          the pins, and a gate is     from registered candidates (Warper
                                     clocked 160 ps early        and prior band)
``cmap_ready`` into ``stall_q``      the ready port was part of  RTL: full flags from registers and
(-16.4 ps, T2) and into the          the stall's cone and of a   the push alone, a third east entry,
coarse-map word gate (-8.8 ps, B1)   gate enable                 the word gate opened by a waiting beat
                                                                 (Stall and clock gating)
North inputs behind delay cells      hold padding on ports that  flow: a plain buffer on the north and
                                     have 283 ps                 east inputs (Port timing)
Window alignment to correlator,      fanout of each window       none needed: repair after the tree
argmin to subpixel, sequencer,       descriptor into the full    sizes and swaps threshold voltage, and
base queue to row store (-24.4 ps    adders of the counts, and   each met in B2 and D1
in B1, -23.8, -18.4, -18.0 in T1)    placement, which moved
                                     them by tens of ps between
                                     netlists
SRAM clock pins (57.5 ps of 60,      the repeater landed beside  flow: the repeater aimed at the pin
B1)                                  the first buffer            (Clock tree)
===================================  ==========================  =====================================

The floorplan, the macros, the power grid and the pins are release 1.2's.
The paths that failed were port paths whose budget the clock gates' early
clock or the distance to the control used up, and moving macros or rows
does not shorten either; every path between registers met after repair.
With the changes, the block placed at -19.3 ps (run D1, within 5% of the
period) and met after routing (+20.6 ps in D1).

Latency stays at 11 of 12 cycles, since no stage was added on the
descriptor path, so one cycle remains for a later stage. The full frame
takes 1,531,147 cycles of the 1.65 M budget, 7% inside it; the port
changes cost about 300 cycles a frame. The threshold voltages come from
repair: the share of SLVT cells went from 6.4% of the routed netlist in
release 1.2 to 8.5% in the sign-off run R21 (12.0% in D1, whose placement
differed), against the limit of 35%. Of R21's 4,453 SLVT cells, 53% are
synthesized logic, 42% buffers and gates that repair added or rebuilt, and
4% flops and clock gates; the clock tree, the hold buffers and the spare
cells have almost none.

Power
-----

The workload's power is judged at the typical corner on the final netlist
with extracted parasitics, with the activity of the testbench's workload
(one 1920x48 frame) simulated on that netlist at the signed-off clock, plus
the fixed allowances of 4 mW for each row-store bank, 3 mW for the prior
band and 2 mW for the seed store (37 mW). The goal is at most 120 mW for
the 0.750 ns grade (releases 2.4 to 2.6). Releases 2.1 to 2.3 had 110 mW
at 0.833 ns. The SRAM views are typical only, so every figure here is an
estimate. ``make power-table`` gives the power by class, unit and
threshold voltage and the access rates of a sign-off run, and ``make
signoff`` runs it. Grouped, release 2.6 (run R30) and release 2.5 (run
R29) compare as follows:

=====================  ========  =====  ========  =====
Group                  R30 (mW)  Share  R29 (mW)  Share
=====================  ========  =====  ========  =====
SRAMs, by their views  22.96     20.1%  23.05     20.2%
SRAM allowances        37.00     32.4%  37.00     32.4%
Clock tree             7.01      6.1%   7.23      6.3%
Registers              19.05     16.7%  18.75     16.4%
Logic                  16.97     14.9%  16.03     14.0%
Repair and ports       9.68      8.5%   10.83     9.5%
Other                  0.03      0.0%   0.03      0.0%
Leakage                1.38      1.2%   1.39      1.2%
Total                  114.07           114.26
=====================  ========  =====  ========  =====

Release 2.6 draws 0.19 mW less than release 2.5. Its list of due maps is
clocked only at a header and draws nothing that the table shows (the prior
port and band's registers draw 0.23 mW), and the new layout moves about
1 mW from repair to logic. The clock tree is 498 SLVT buffers (6.76 mW)
and 64 clock gates (0.25 mW) in release 2.6, 492 buffers (6.97 mW) and 63
gates (0.26 mW) in release 2.5, and 463 buffers (6.70 mW) and 64 gates
(0.24 mW) in release 2.4. The 29 more buffers are the nine stages of the north branch,
the eleven SRAM feed repeaters and nine of the register tree (Clock tree).
Release 2.5 draws 2.40 mW less than release 2.4. Its window alignment flops
are no longer upsized by setup repair, which takes 1.17 mW from the
registers, and its correlator logic draws 1.06 mW less. Its queue of three
entries saves no power that the table shows, because the base source's
registers draw 0.24 mW with either queue.

Release 2.0 ran every SRAM on the free clock and drew 124.0 mW (run R21),
35.5 mW of it at the SRAM clock pins, each of which a view charges
1.345 pJ at every edge, enabled or not. Release 2.1 took three fixes where
that power arose (run records, power trials), and drew 105.0 mW (run R24):

=================================  ===========  ================================
Fix                                Saving       Cost
=================================  ===========  ================================
A clock gate for each SRAM clock   8.5 mW       11 gates and 11 buffers, and the
pin, enabled with the macro        (P1e)        gate's delay in the SRAM clock
                                                path
Set-A read reuse: no read of a     5.7 mW       four 7-bit tracking registers
word still on a bank's outputs     (P1b)        and comparators on the bank
                                                enables; no cycle
Seed-store read reuse              4.8 mW       one 8-bit tracking register;
                                   (P1c)        no cycle
=================================  ===========  ================================

With the gates in, the stall holding registers (844 bits) held nothing and
were removed (Memories). Releases 2.2 and 2.3 drew 104.27 and 105.67 mW at
0.833 ns, and release 2.4 116.66 mW at 0.750 ns, where everything but the
allowances and leakage rises with the clock. The access rates of R29 are
those of R24. On the workload a set-A bank reads in 34 to 35%
of cycles, a set-B bank in 23.4%, and every bank writes in 24.2%. The prior
band reads in 1.1% and writes in 3.1%, and the seed store reads in 21.0%
and writes in 78.4%.

Other usual fixes would not repay their cost. The pipeline's clock gates
are open in 96.8% of cycles, because the pipeline takes a beat in nearly
every cycle of the workload, so gating the registers further or holding
idle comparators still would save at most about 3% of the 34.8 mW of
registers and logic in run R29. Hold buffers draw 0.04 mW, and leakage
outside the macros is 0.10 mW at the typical corner, so neither threshold
voltage nor hold repair repays a change at this corner.

Floorplan
---------

The outline is a rectangle with its long side east-west, at 56% utilization
(cells and macros over the core). The prior band macro is 166.6 um tall and
cannot be turned, so it sets the least core height, about 168 um. The
macros take 16,117 um2 by their LEFs (eight row-store banks of
33.25 x 46.8 um, the prior band of 20.33 x 166.6 um and the seed store of
8.36 x 33.6 um). With a cell area A_cell the core width is

``width = (A_cell + 16,117) / (0.56 x 168)``

At the planned 1.6:1 the core would be about 270 x 168 um, which needs
9,300 um2 of cells. The block has fewer: BAND is 16, the largest value, and
synthesis gives 44,221 cells. The outline was fixed at RTL freeze (commit
b543309 for the RTL) from the area measured in that pass:

===========================================  ===============
Item                                         Area or size
===========================================  ===============
Macros, by their LEFs                        16,116.7 um2
Standard cells after synthesis               6,495.9 um2
Growth from the swap to scan flops           658.6 um2
Tap cells (estimate)                         126.8 um2
Core at 56%                                  41,785.0 um2
Least core height (prior band and halo)      167.60 um
Least core width (one row of macro columns)  244.69 um
Core                                         249.21 x 167.67 um
Die (2.16 um margin)                         253.53 x 171.99 um
===========================================  ===============

The core is 621 rows of 4,615 sites, a ratio of 1.49:1. This is the nearest
to 1.6:1 that 56% allows, because a wider core at the least height would
fall under 56% and a lower one cannot hold the prior band. The clock tree
and hold repair add about 2 points, so the routed block is at 58.1% (run
S3).

Data flows from west to east. The descriptor buffer lies along the west
edge. Set A of the row store stands along the north edge and set B along the
south edge, west of the centre, bank m of set A above bank m of set B. Each
bank is mirrored so that its pins face east into a channel of about 12 um,
where the set select of the bank pair sits. The window alignment runs along
the centre band, and the comparators and argmin fill it in eight pixel
columns. The subpixel fitter, median, sequencer, band-base source and seed
store lie east of the banks. The prior band stands near the east edge with
its pins facing west, and the warper and band writer at its north-west
corner under the prior and coarse-map pins. A strip between it and the east
edge holds the disparity output buffer at the east pins.

The bank channels are the tightest routing, so the write bus reaches the
banks over them on M6 and M7 and leaves the channels to the read data.

The 0.750 ns grade moved no macro, row, strap or pin. What failed there were
the north inputs, whose 200 ps lie between the pin and a register beside
it, and a datapath class that repair closed in place, so the data flow gave
no reason to move a macro. The registers of the north and east ports are now
held at their pins through global placement, and the gates between them
follow.

Signals route on M1 to M7. Static IR drop must stay within 2% on each rail,
with 4 mW for each 64x256 bank, 3 mW for the prior band and 2 mW for the
seed store. The block is fed over its M9 straps.

=======  ===========================  ==========================================
Layer    Shape                        Purpose
=======  ===========================  ==========================================
M1, M2   rails, 18 nm                 cell supply, one via to M5 per strap
M5       0.216 um, each net every     reaches every rail within 2.7 um, and runs
         5.4 um                       on over the banks and the prior band to
                                      their M4 supply pins
M5       0.312 um every 2.16 um       the seed store, which draws about 10 mA
                                      from 8.4 um of width
M8       1.6 um, each net every       joins the M5 straps through via stacks of
         10.8 um                      six rows of cuts, so that the M6 pads stay
                                      under M6's 0.64 um width limit
M9       1.6 um, each net every       the block's supply pins
         21.6 um
=======  ===========================  ==========================================

The workload draws about 110 mW at the typical corner, 71 mW of it in the
SRAMs by their views and the specification's allowances. With this grid the
drop is 0.88% on VDD and 0.90% on VSS (grid run G1). The first grid, with
0.12 um M5 straps every 10.8 um that stopped short of the macros, dropped
9.0% on VDD, because one rail beside the south banks got no via across the
centre band. SLVT cells may be at most 35% of all cells.

Spare cells
-----------

The block carries a small set of spare gates and flops, so that a late
logic fix can be made in metal alone, with the base layers unchanged. The
spares are added after global placement and the scan stitching, in 18
groups spread over the regions of the floorplan. Each group is laid in one
row at its anchor, and legalization leaves every cell within 5 um of it.
Every spare is named ``spare_<group>_<cell>`` (``spare_centre_2_nand2_0``,
for example), so an ECO's sign-off configuration can name the whole set as
``spare_*``.

==============  ======  ====================================================
Region          Groups  Anchors
==============  ======  ====================================================
West strip      2       a third and two thirds up the centre band, beside
                        the descriptor buffer
Bank channels   8       the north and south mouths of the four channels,
                        by the set selects
Centre band     4       the middle of the band under each bank column,
                        among the alignment, comparators and argmin
East column     3       under the north pins (warper, band writer), at mid
                        height (subpixel fitter, median, sequencer) and
                        above the seed store (band-base source)
East strip      1       level with the disparity pins, by the output buffer
==============  ======  ====================================================

Every group holds the same RVT cells:

====================  =========  =====  ==========
Cell                  Per group  Total  Area (um2)
====================  =========  =====  ==========
NAND2x1_ASAP7_75t_R   2          36     3.15
NOR2x1_ASAP7_75t_R    2          36     3.15
INVx1_ASAP7_75t_R     2          36     1.57
BUFx2_ASAP7_75t_R     1          18     1.31
AOI21x1_ASAP7_75t_R   1          18     2.10
OAI21x1_ASAP7_75t_R   1          18     2.10
AO22x1_ASAP7_75t_R    1          18     2.36
DFFHQNx1_ASAP7_75t_R  1          18     5.25
TIELOx1_ASAP7_75t_R   1          18     0.79
Total                 12         216    21.78
====================  =========  =====  ==========

The kit has no two-input mux, so an AO22 with one of the group's inverters
on the select serves as one. The set takes 21.78 um2, or 0.05% of the
41,785 um2 core. Placed on the floorplan of run F2, the block is at 57.01%
with the set and 56.96% without it. After routing both are at 58.4%, since
the hold repair moves the area by more than the set does.

One TIELOx1 in each group drives all 22 data inputs of the group over a few
microns of wire, so no gate input floats and every output rests at a known
value. To use a spare, the fix cuts its inputs from the tie net and joins
them to the new nets in metal. A spare inverter left on the tie net also
gives a constant one. The gates, the tie cells and their nets are marked
dont_touch, so that no repair resizes, buffers or removes them, and a fix
clears the mark on what it uses. The flops are not marked, because the
clock tree builder cannot connect the clock pin of a dont_touch flop.

The clock pin of each spare flop is on ``clk``, ungated, and the tree
reaches it like any other register. We chose this over a tied clock for
three reasons. A flop taken into use must be clocked like its neighbours,
and joining it to a leaf of a finished tree would load that leaf and move
its skew by an amount the tree was never balanced for. A flop with a tied
clock is a register without a clock, which the timing checks report as
untimed, so the placement's constraint check and the sign-off's check for
unconstrained paths would both have to accept it. The cost is small: 18
more sinks in a tree of over 9,000, and about 17 uW at the slow corner for
18 clock pins switching at 1 GHz (0.93 uW each, an estimate with the
placement's wires), against about 78 mW for the whole block at that corner
with the timer's default activity. The data input stays on the tie net, so
the flop holds a zero in both modes.

The spare flops are plain DFFHQNx1 cells without a scan input, and they are
the only flops in the block that are not scan flops. They are created after
the stitching, so the chains keep exactly the 9,034 flops of the netlist. A
flop that a fix takes into use is therefore not reached by scan, and the fix
must be covered by a functional test.

The sign-off configuration needs no entry for the spares. Their outputs
drive nothing, which the structure check does not count as a constant
output or an undriven net, and the equivalence check leaves out registers
that drive nothing (run S3). The tree reaches the spare flops last, so in S3
they set the latest clock arrival, 0.1 ps (slow corner) and 0.8 ps (fast
corner) after the latest working register.

Sign-off
--------

The block has one level, ``dre``, so its sign-off timing is the flat
timing. The ``signoff`` command checks it with the limits of the
specification in ``signoff/dre.limits.toml``. What the command does not
measure (the scan shift, the four-state reset check, the SLVT share,
utilization and outline, pin sides and the full-frame cycle count) is
checked by the project's own scripts. The equivalence checker proves the
placed netlist equal to the RTL in the landing checks, and the final
netlist at sign-off, where the command's own comparison rests some
registers on random cycles.
