Helmond-DRE verification
========================

The engine is checked bit for bit against the reference model in
``model/``. The model reads a case (a list of frames), builds the same input
streams as the testbench, and writes the east and north output streams that
the engine must produce. The testbench in ``tb/`` builds the input streams
itself from the same case, drives them with the handshake pattern of its
run, and compares every output beat and word with the model's files. Both
sides build descriptors and prior maps with the generator below, so no
stream of descriptor data is stored.

Generator
---------

All arithmetic is on unsigned 32-bit words, modulo 2^32.

``hash32(x)``: ``x ^= x >> 16; x *= 0x7FEB352D; x ^= x >> 15;
x *= 0x846CA68B; x ^= x >> 16``.

``key(kind, L, y, n) = (kind << 24) | (L << 22) | (y << 11) | n``

``H(seed, kind, L, y, n) = hash32(hash32(key(kind, L, y, n)) ^ seed)``

A frame's case gives a 32-bit ``gen_seed``, a disparity ramp ``dbase``
(0 to 255), ``dx`` and ``dy`` (signed, in 1/16 of a disparity per level-2
pixel) and a 32-bit ``noise`` mask. For level L and pixel (x, y) of that
level, with ``X = x << (2 - L)`` and ``Y = y << (2 - L)``:

``d2 = min(max((16 dbase + dx X + dy Y) >> 4, 0), 255)`` (arithmetic shift)

``d = d2 >> (2 - L)``

``right(n) = H(gen_seed, 0, L, y, n)``

``left(x) = (x >= d ? right(x - d) : 0) XOR (H(gen_seed, 1, L, y, x) AND
H(gen_seed, 2, L, y, x) AND H(gen_seed, 3, L, y, x) AND noise)``

The descriptor beat for group g of a row carries left(8g+i) and
right(8g+i), i = 0 to 7, as the interface describes. Every pass of a row
sends the same beats.

A generated prior map (prior mode 1) for a map of ``prior_w/4 x prior_h/4``
entries uses the same ramp at level 0 and the case's ``prior_seed``:

``p(u, v) = min(16 d(0, u, v) + (H(prior_seed, 4, 0, v, u) AND 15), 4095)``

with word 0 carrying the flag and the tag of case word 21, as the
interface describes. The map's size is the header's prior_w and prior_h,
which must then be legal even where prior_en is 0.

Directed patterns
-----------------

A frame's pattern number replaces the descriptors above:

* Pattern 1: every left and right descriptor is zero, so every cost is zero
  and every argmin is a tie that goes to j = 0.
* Pattern 2: every left descriptor is zero, and right(n) has its
  ``c(n) = H(gen_seed, 5, L, y, n) mod 33`` low bits set (all 32 for
  c = 32). Each cost is then c at the scored position, from 0 to 32, so
  ties in the argmin and exact halves in the subpixel step, negative ones
  included, occur often. Positions left of the row start still read zero.

Case files
----------

``tests/cases/NAME.case`` is written by ``tests/cases/make_cases.py``
(reset_header and narrow_rate by ``tests/cases/make_port_cases.py``,
band_stage by ``tests/cases/make_band_case.py`` and the five loop cases by
``tests/cases/make_loop_cases.py``) and read by the testbench with
``$readmemh``. It holds 32-bit hex words, one a line (``//`` comments
allowed). Word 0 is the number of frames F, and each frame then takes 24
words:

======  =====================================================================
Word    Content
======  =====================================================================
0-15    the header beat's sixteen words, exactly as sent
16      gen_seed
17      dbase in bits 7:0, dx in bits 15:8 and dy in bits 23:16 (signed)
18      noise mask
19      prior mode: 0 none, 1 generated, 2 the coarse map of an earlier frame
20      prior_seed
21      prior tag written into word 0 of a generated map
22      directed pattern number (0 for the generator above)
23      prior distance and resets (below)
======  =====================================================================

Word 23 of case frame k holds these fields:

=====  ============  ===========================================================
Bits   Field         Meaning
=====  ============  ===========================================================
7:0    distance D    In prior mode 2 the map is the coarse map of case frame
                     k - D, which must be a valid frame. D = 0 reads as 1, the
                     frame before. D must be 0 in modes 0 and 1.
8      reset after   A reset of the engine falls after this frame's header is
                     taken and before the next header is taken.
9      map lost      A reset cuts this frame's coarse map short, so the fabric
                     never returns it.
10     search cut    The reset falls before this frame's search meets a
                     flagged word, so the search leaves the stream as it was.
                     Bits 8 and 9 must be set as well.
31:11  0
=====  ============  ===========================================================

Bits 8 to 10 describe the resets that the run makes, and the testbench
checks its resets against them. The reset at time zero, before any frame,
has no bit. Bit 9 can mark a frame other than the one with bit 8, for
example the frame before a header that was taken just before the reset. A
front end that restarts after a reset is written as the cut frame listed
again (a new case frame with the same header), and a front end that goes
on as the next frame after the cut one.

A frame whose header is illegal is sent as that header beat alone, save in
loop_dropped_header, which sends its 672 descriptor beats after it for the
engine to drop. It gives no output, takes prior mode 0, and no mode-2 frame
names it.

The cost limit travels in the header words like every other field. The
cases written before the field existed leave bits 31:24 of word 3 at the
pattern (0x3C), so they set no limit.

The prior stream of a run is the concatenation, in case-frame order, of the
maps of every frame whose prior mode is 1 or 2, whatever its prior_en. The
map of a mode-2 frame k is the engine's own coarse map of case frame k - D,
which the testbench captures and sends back, so it joins the stream only
after that frame has run. A mode-2 frame whose source has bit 9 set adds
nothing. A generated
map carries the tag of word 21, so a map that no frame names can be put in
the stream. The engine takes from the stream by the rule of the interface
and its list of due maps (Helmond-DRE interface, Coarse map and prior map).
Every reset empties the list and discards a flagged word that a search left
waiting, so that word is gone from the stream for every later search. A case
in which a search would wait for ever, with a map on the list and nothing
more in the stream, is refused by the model.

``NAME.disp`` lists the expected east beats of all frames in order (the
frame-start beat included), 24 hex digits a line. ``NAME.cmap`` lists the
expected coarse-map words, 16 hex digits a line. Each begins with a comment
line naming the generator. The testbench derives the beat and word counts
from the frame sizes. A frame that a reset cuts short is listed whole, and
the testbench checks what of it leaves before the reset.

Runs
----

The testbench has twenty runs. The sign-off command takes at most twelve
from ``design.json``, so the other eight (reset_header, narrow_rate,
band_stage and the five loop runs) stand in an extra bench of the same top
in the sign-off configuration. The command's bench check runs the twelve
only, and its coverage and mutant checks run all twenty. Every run checks every
east beat and coarse-map word bit for bit with exact counts, then waits 100
idle cycles and fails on any extra beat or word. It also checks that an
offered output stays unchanged until it is taken, that no result leaves
before its beat arrived, and that no handshake output is unknown after the
first reset. While the first seven rows of a prior map arrive, every run
holds ``prior_ready`` to the rule of the interface document (Helmond-DRE
interface, Coarse map and prior map) and prints how many cycles it checked.
A run whose prior source rests before row 7 fails if no transfer after a
rest was checked. A run ends with BENCH PASS only when it has checked at
least one beat on each output. In every frame whose limit is below 32 and
which is not cut short by a reset, the run counts the marked (0xFF1) and
the kept pixels that it checked, and fails unless it has seen both.

The testbench also plays the fabric. It offers a generated map (prior mode
1) from the start and a returned coarse map (prior mode 2) once the last
word of that map has left the north port, so a map that a reset cut short
is never offered. It follows the prior stream that it sends with its own
list of due maps (Helmond-DRE interface, Coarse map and prior map), which
starts empty after every reset. Where the frame-start flag of the expected
stream disagrees with that walk, the run fails with a case error. A frame
whose search gives up in that walk must show at least 1,024 cycles in a
row with ``prior_ready`` high and no word offered between its header and
its first descriptor beat. At each reset the run notes the frame whose
header it took last and every frame whose coarse map it cut short, and it
fails with a case error unless word 23 of the case marks the same frames.
A frame marked with a cut search must also leave the prior stream where the
run goes on with it.

=====================  =======================================================
Run                    What it does
=====================  =======================================================
smoke                  one 64x16 frame, no prior, full rate
frame192               192x120 with a generated prior, a quarter of the input
                       beats withheld and a quarter of the output cycles
                       backpressured on both outputs, prior words gapped; the
                       prior source rests before the last word of prior row 6
                       until ``prior_ready`` is high with nothing offered
workload               one 1920x48 frame with the prior at full rate; prints
                       ``FIGURE frame_cycles``
latency                64x16 and 1920x16 at full rate; prints
                       ``FIGURE latency_cycles``, the largest count from a
                       level-2 pass-3 beat's arrival to its results'
                       departure, and fails above 12
reset_restart          reset in mid-frame with half of the prior map taken and
                       both output buffers full; both streams restart at a new
                       frame, offered in the first cycle after the reset; the
                       prior source rests before row 7 as in frame192
reset_held             resets in mid-traffic with the old streams held and
                       continuing, one of them after a header but before its
                       map's word 0 (the next frame then meets that map with
                       an empty list and leaves it waiting); the prior source
                       rests before row 7 as in frame192
reset_min              the minimum reset of four edges from a random start,
                       with a transfer offered on every port in each reset
                       cycle and the handshake outputs checked low in each; a
                       frame; a second minimum reset in mid-frame
b2b                    back-to-back frames of different sizes, each frame's
                       coarse map returned as the next one's prior
edges                  seeds 0 and 250, prior entries near 255 with gain and
                       offset, bases at 0 and 256 - BAND, patterns 1 and 2
                       (ties and exact halves of both signs), windows left of
                       the row start, warps outside the map and the row
                       window, prior disabled, a first search that gives up, a
                       map dropped while the map named is due, a map left
                       waiting, junk beats and headers with a bad field or
                       pattern bit
frame192_limit         the frame192 stimulus with a cost limit of 2, which
                       marks 32.1% of the pixels, and the handshakes of
                       frame192 under another seed
limits_b2b             seven frames at full rate with the limits none, 1,
                       none, 3, 32, 0 and none, and four illegal headers among
                       them: three with cost_limit 0x21, 0x3D and 0xFF, and
                       one with prior_en set and a prior size of 64x18; fails
                       unless every header crosses the port before the last
                       east beat of the valid frame before it, unless each
                       illegal header is illegal for its cost_limit alone or
                       its prior size alone, with both kinds dropped, and
                       unless the frame after each illegal header matches from
                       its frame-start beat on
reset_limit            a 64x64 frame with a limit of 1, reset (5 edges) with
                       both output buffers full once half of its east beats
                       have left; then a frame without a limit and one with a
                       limit of 2; fails unless marked pixels of the first
                       frame were checked before the reset
reset_header           nine minimum resets (4 edges), each between the
                       transfer of a header and the last east beat of the
                       frame before it, at the header's own edge, one edge
                       later and so on up to the edge that leaves one east
                       beat of that frame; every port is offered a transfer in
                       each reset cycle and in the first cycle after; fails
                       unless the reset at the header's edge drops 8 beats and
                       the last one drops 1
narrow_rate            64x16, 96x16 with its prior and 128x16 at full rate;
                       fails when a beat of pass 0 of level-2 rows 4r+1 and
                       4r+3 or level-1 row 2r+1 finds ``desc_ready`` low, and
                       prints how long every other pass waited
band_stage             one 64x16 frame with a generated prior and pattern 1,
                       at full rate as in b2b, whose seeds come from entries
                       that the band writer moves through its staging entry 1
                       (section Band-writer staging)
loop_one_pair          one camera pair, a four-edge reset at level-2 row 4 of
                       the second frame, both streams going on (section Prior
                       loop after a reset or a dropped header)
loop_one_pair_restart  as loop_one_pair, with the front end sending the second
                       frame again from its header after the reset
loop_dropped_header    one camera pair, no reset, the third header illegal for
                       its cost limit (40) and sent with its 672 descriptor
                       beats
loop_pairs             three camera pairs in turn, a four-edge reset in the
                       map load of pair B's third frame, which the front end
                       sends again while the fabric goes on
loop_pairs_held        as loop_pairs, with both streams going on
=====================  =======================================================

``tests/cases/make_port_cases.py`` has the model write the ``.disp`` and
``.cmap`` files of its two cases, and fails unless every frame with a prior
map takes it, so that each restart in reset_header shows the frame-start
flag set. The model's tests check that each generator writes its committed
case files byte for byte and that the model writes the committed ``.disp``
and ``.cmap`` files.

``tests/cases/make_loop_cases.py`` prints the prior outcome of every frame
of the five loop cases and fails unless each is the one that the interface's
rule gives. The header seed of every loop frame lies above the level-0
disparity of its scene, out of the search's reach, and the script also fails
unless every frame that takes a map differs in each result beat from the
same frame on its default seed. A frame that should take its map and does
not therefore shows in every result beat, not only in the flag. For BAND 16
the outcomes are:

=====================  =====================================================
Case                   Outcomes, frame by frame
=====================  =====================================================
loop_one_pair          disabled, taken (then the reset), given up, taken,
                       taken
loop_one_pair_restart  disabled, taken (then the reset), given up, taken,
                       taken, taken
loop_dropped_header    disabled, taken, dropped header, left waiting, taken
                       after drops, taken
loop_pairs             disabled in frames 0 to 2, taken in 3 to 7 (the reset
                       in 7), left waiting in 8, taken in 9 to 14
loop_pairs_held        disabled in frames 0 to 2, taken in 3 to 9 (the reset
                       in 7), left waiting in 10, taken in 11 to 13
=====================  =====================================================

``tests/cases/make_cases.py`` prints how many pixels of the edges case reach
each edge, and fails if any count is zero. For BAND 16 these are 78,409
argmin ties, 428 positive and 539 negative exact halves, 2,974 bases at 0 and
2,169 at 240, 70,880 windows reaching left of the row start, 4 warps outside
the map and 8 outside the row window, four maps taken, one map dropped while
the map named was due, one left waiting and one search given up. The script
also fails unless its cases show, between them, every prior outcome: taken,
taken after drops, left waiting, given up and disabled.

For every frame with a limit, ``make_cases.py`` prints the share of its
pixels that the model marks. It fails if a frame with a limit below 32 has
no marked or no kept pixel, and if the frame of frame192_limit is outside 10
to 50%. In limits_b2b the next header is taken while the last beats of a
frame are in flight, so for each pair of valid frames in a row the script
judges the last four result beats of the first frame by the second frame's
limit as well, and fails unless each of the four beats would then change.
A result marked by the wrong frame's limit therefore shows as a mismatch.
For BAND 16 the shares are:

==============  =====  ==========  =================
Case            Frame  Limit       Marked
==============  =====  ==========  =================
frame192_limit  0      2           7,395 of 23,040
limits_b2b      1      1           1,305 of 2,048
limits_b2b      4      3           541 of 1,536
limits_b2b      6      32          0 of 1,024
limits_b2b      8      0           902 of 1,024
reset_limit     0      1           2,564 of 4,096
reset_limit     2      2           688 of 2,048
==============  =====  ==========  =================

Prior loop after a reset or a dropped header
--------------------------------------------

The five loop runs close the fabric's loop around the engine (Helmond-DRE
interface, Coarse map and prior map). Every frame is 64x16, every port runs
at full rate, and each frame after the first of its camera pair names the
coarse map of the pair's frame before, which the testbench offers as soon
as the last word of that map has left the north port. A reset or a dropped
header then breaks the loop, and each run shows how the engine finds its
way back. Frames are numbered from 0 as in the case files.

=====================  =====================================================
Run                    Break and recovery
=====================  =====================================================
loop_one_pair          A four-edge reset falls in pass 1 of level-2 row 4 of
                       frame 1 (map tag 0x41), when 33 of its 129 east beats
                       and 8 of its 16 coarse-map words have left. The front
                       end goes on with the rest of frame 1, which the engine
                       drops, and map 0x41 never comes. Frame 2 gives up its
                       search, and frames 3 and 4 take their maps.
loop_one_pair_restart  The same reset, after which the front end sends frame
                       1 again from its header (frame 2). Frame 2 gives up,
                       and frames 3 to 5 take their maps.
loop_dropped_header    Frame 2 has a cost limit of 40 and is dropped with its
                       672 descriptor beats. Frame 3 names map 0x42, which is
                       never made, meets map 0x41 and leaves it waiting.
                       Frame 4 drops map 0x41 and takes map 0x43, and frame 5
                       takes its map.
loop_pairs             Pairs A, B and C take turns. A four-edge reset falls
                       once frame 7 (pair B, prior tag 195) has taken 7 of
                       the 16 words of map 195 and frame 6 has sent its last
                       results. The front end sends frame 7 again (frame 8),
                       and the fabric goes on. Frame 8 drops the rest of map
                       195 and leaves pair C's map 108 waiting. Frames 9 to
                       14 take their maps.
loop_pairs_held        The same reset with both streams going on. Frames 8
                       and 9 take their maps. Frame 10 (pair B) names map
                       196, which the reset cut short, and leaves map 109
                       waiting. Frames 11 to 13 take their maps.
=====================  =====================================================

On top of the checks of every run, a loop run fails when a frame takes no
descriptor beat within 2,048 cycles of its header, which is how a search
that waits for a map that never comes shows at the ports. At the reset it
checks the counts of east beats and coarse-map words, or of map words,
given above. From the first frame after the reset on (from the first frame
in loop_dropped_header), exactly one frame with the prior enabled must miss
its map, by giving up in the two one-pair runs with a reset and by leaving
a word waiting in the other three, and at least two later frames must take
theirs. The run prints the outcome of each of these searches. In
loop_one_pair and loop_one_pair_restart, frame 2 waits 1,024 cycles in a row
with ``prior_ready`` high and nothing offered, and takes its first
descriptor beat 1,035 cycles after its header. The runs take 10,652 to
26,429 cycles.

On release 2.5's RTL (commit 9c3c212), with the same testbench and case
files, every loop run fails. In the first three the first search after the
break waits for good with ``prior_ready`` high and nothing offered. By
release 2.5's older and newer rule, frame 8 of loop_pairs drops map 108 and
leaves map 243 waiting, so frame 9 runs on its default seed, and frame 10
of loop_pairs_held drops map 109, so frame 11 runs on its default seed. In
the last two, the coarse map and the east beats of that frame then differ
as well, until the run stops after 20 errors. The first error of each run
and its last line are:

.. code-block:: text

   loop_one_pair
   ERROR cycle 5976: frame 2 (map tag 42, prior tag 41) took no descriptor beat in 2048 cycles after its header: desc_ready 0, prior_ready 1, prior_valid 0, prior at 16 of 16 offered
   BENCH FAIL: test loop_one_pair, 1 errors
   loop_one_pair_restart
   ERROR cycle 4560: frame 2 (map tag 41, prior tag 40) took no descriptor beat in 2048 cycles after its header: desc_ready 0, prior_ready 1, prior_valid 0, prior at 16 of 16 offered
   BENCH FAIL: test loop_one_pair_restart, 1 errors
   loop_dropped_header
   ERROR cycle 7799: frame 3 (map tag 43, prior tag 42) took no descriptor beat in 2048 cycles after its header: desc_ready 0, prior_ready 1, prior_valid 0, prior at 32 of 32 offered
   BENCH FAIL: test loop_dropped_header, 1 errors
   loop_pairs
   ERROR cycle 15055: frame-start flag of frame 9: expected 1, seen 0
   BENCH FAIL: test loop_pairs, stopped after 20 errors
   loop_pairs_held
   ERROR cycle 20819: frame-start flag of frame 11: expected 1, seen 0
   BENCH FAIL: test loop_pairs_held, stopped after 20 errors

The same testbench also fails edges and reset_held on release 2.5's RTL,
whose case files now follow the list of due maps, and passes its other
thirteen runs there. All twenty runs pass on the RTL of commit ad393f1, in
the simulator and in Verilator, each run alone.

The new checks were each seen to fail once. A copy of the current RTL that
gives up after 1,023 cycles fails loop_one_pair and loop_one_pair_restart
with ``frame 2 gave up its prior search after 1023 cycles in a row with
prior_ready high and no word offered, at least 1024 expected``. With the
case files as they were before word 23 carried reset marks, the five reset
runs fail with a case error such as ``frame 0 is marked reset after 0, map
lost 0 and search cut 0, but the run's resets give reset after 1 and map
lost 1``, and reset_held also with ``after reset 3 the prior stream goes on
at word 160, but with search cut 0 in frame 2 the case has it go on at word
176``. A copy of the testbench that resets loop_one_pair at level-2 row 5
fails on the counts (41 east beats where 33 are expected), and one that
expects a give-up in loop_pairs fails its recovery check.

No run resets the engine while a word waits in the prior input buffer, so
the discard of a waiting word by a reset is not seen at the ports. No run
decodes more than twelve frames between two resets, so the list of due maps
never fills its twelve entries. A search gives up only where the stream has
nothing more for it, never with a map that comes after 1,024 cycles, and
the loop runs use 64x16 frames, full rate and four-edge resets only.

Weak-match marks
----------------

The marks reach the ports only through the east results, so the three runs
with limits are the whole check of the path from the header to the east
buffer. The frame after the one with L = 0 in limits_b2b sets no limit, and
its frame-start beat follows a frame whose first beat carries marks, so a
mark on that beat would show. On release 2.3's RTL each next header crosses
the port 9 cycles before the last east beat of the frame before it, and 6
cycles before it where an illegal header came between.

Each of these mistakes, planted in a copy of release 2.3's RTL, fails the
runs named (simulator, each run alone):

==========================================  ================================
Mistake                                     Runs that fail
==========================================  ================================
marks judged by ``limit_q`` itself, not by  limits_b2b, reset_limit
the frame's copy
the copy loaded by every beat               limits_b2b, reset_limit
the copy not loaded for a frame without a   limits_b2b, reset_limit
limit
a mark where the cost equals the limit      all three
limit_q takes five bits of the field        limits_b2b (the frame with
                                            L = 32)
the limit check missing, or 33 accepted     limits_b2b
the frame-start beat pushed as a result     all three
beat when its marks are set
==========================================  ================================

Band-writer staging
-------------------

The band writer repacks each prior row from four entries a word into band
words of three, through six staging entries. A write sends entries 0 to 2
and moves entries 3 to 5 down, and a taken map word fills the entries after
those still held. Within every twelve entries of a row, entries 7 and 10
reach the band through staging entry 1 after a move from entry 4. In most
cases a wrong band entry changes only the pass-0 seed of a level-0 group,
and the later passes recentre the band on the descriptors' own disparity,
so the results are the same. band_stage is built so that the seed shows.

It is one 64x16 frame with a generated 64x16 prior whose ramp rises one
disparity per entry (dbase 200, dx 16, no noise), so every entry gives
another seed. The warp has an x offset of 3.0, so level-0 group 0 samples
entry 7 of its prior row and group 1 samples entry 15. The descriptors follow
pattern 1, in which every cost is zero. Every argmin is then j = 0, each pass
lowers the base by BAND/2, and the seed's offset reaches the coarse map and,
through the upsampled medians, the east beats.

``tests/cases/make_band_case.py`` writes the case and has the model write
its ``.disp`` and ``.cmap`` files. It then runs the frame on the band that a
writer leaves whose staging entry 1 never moves on a write, with entries
12k+7 and 12k+10 of every row holding entry 12k+4. It fails unless that
band changes warper seeds, coarse-map words and east beats, and for BAND 16
it prints:

.. code-block:: text

   band_stage: what a band with entries 12k+7 and 12k+10 of entry 12k+4 would change
     band entries      8 of 64
     warper seeds      4 of 8
     coarse-map words  8 of 16
     east beats        64 of 129
     first coarse-map word 0: 01901190e1908190, would be 01701170e1708170

With an x offset of 0.0 the warper samples only entries 4 and 12, and the
script fails with ``the staging fault changes no warper seeds, coarse-map
words, east beats``.

The run takes 1,995 cycles. It passes on the RTL in the simulator and in
the sign-off simulator, the latter both alone and in the command's coverage
check with the run as an extra bench. In a copy of the RTL outside the
repository we held ``write_go`` at 0 in the multiplexer of staging entry 1
only, which is the mutant that the command draws with ``--seed 7``. The run
then fails in both simulators at the first coarse-map word, with the value
that the script gives, and on the east beats after it:

.. code-block:: text

   ERROR cycle 113: coarse-map word 0 of frame 0 (line 0): expected 01901190e1908190, got 01701170e1708170
   ERROR cycle 114: coarse-map word 1 of frame 0 (line 1): expected 0190019001900190, got 0170017001700170
   ERROR cycle 256: east beat 1 of frame 0 (line 1): expected 040040040040040040040040, got 000000000000000000000000

The run stops after 20 errors. The coarse-map words that it compared before
then (0, 1, 4 and 5) are those that the script predicts. These runs were
made on commit 9f10a44 with the testbench's test list extended by
band_stage. On commit 5902358, where band_stage stands in the extra bench,
it passes again in both simulators with the same 1,995 cycles, and the
sign-off command's draw with ``--seed 7`` catches the staging mutant with it
(section Mutants).

Reset after the next header
---------------------------

A reset that falls after the next header has crossed the port, but before the
last east beat of the frame before it has left, drops the rest of that frame
(Helmond-DRE interface, Reset). At full rate the first beat of a 64x16
frame's last row leaves two edges after the next header is taken, so a reset
whose E_a is the header's edge or the edge after it drops all 8 beats of that
row, and each later edge drops one beat less.

The reset_header run walks through that window. Its case has nine pairs of
64x16 frames and a last frame. Each even frame carries its own generated
prior map and runs whole, and reset i falls i - 1 edges after the header of
the odd frame after it is taken, up to the edge that leaves a single east
beat of the even frame. Every reset is a minimum one of four edges, every
port is offered a transfer in each reset cycle and in the first cycle after
it, and the streams restart at the next even frame, whose header is taken
at E_b + 3. The bench knows which beats and words have left at E_a and
expects none of the rest. It fails unless the reset at the header's own edge
drops 8 beats, the second falls one edge later and the last drops 1. The
run prints one line a reset:

.. code-block:: text

   reset 2 at E_a = header of frame 1 + 0 edges: frame 0 sent 121 of 129 east beats, the last 8 dropped; frame 1 sent 0 of 16 coarse-map words, the rest dropped
   reset 3 at E_a = header of frame 3 + 1 edges: frame 2 sent 121 of 129 east beats, the last 8 dropped; frame 3 sent 0 of 16 coarse-map words, the rest dropped
   reset 4 at E_a = header of frame 5 + 2 edges: frame 4 sent 122 of 129 east beats, the last 7 dropped; frame 5 sent 0 of 16 coarse-map words, the rest dropped
   ...
   reset 10 at E_a = header of frame 17 + 8 edges: frame 16 sent 128 of 129 east beats, the last 1 dropped; frame 17 sent 0 of 16 coarse-map words, the rest dropped
   9 resets between a header and the last east beat of the frame before, 54 reset cycles with every port offered a transfer
   checked 1246 east beats, 160 coarse-map words; 160 prior words taken; 10 resets; 18960 cycles

On commit 5902358 the run passes in the simulator and in the sign-off
simulator (0.17 s). It fails on copies of the RTL in which the east valid
bit, the east buffer's count and pointers or the pipeline's valid bits are
not reset. On the first two the first failing lines are (sign-off simulator):

.. code-block:: text

   ERROR cycle 1891: reset 2, edge E_a+5: desc_ready 0 prior_ready 0 disp_valid 1 cmap_valid 0, all must be low
   ERROR cycle 1893: east beat 0 of frame 2 (line 258): expected ffffffffffffffffffffffff, got 088078068058048038028018

These copies show that the run checks the ports in its resets, not that it
finds a fault which the twelve runs miss. Both also fail reset_restart,
reset_held and reset_min in the sign-off simulator, and in the simulator,
which starts every register unknown, every run fails on the first at the
first reset with ``disp_valid`` unknown. The copy with the pipeline's valid
bits was not run against the twelve runs.

Descriptor rate at full rate
----------------------------

At full rate every beat of pass 0 of level-2 rows 4r+1 and 4r+3 and of
level-1 row 2r+1 (steps 4, 5 and 7 of the processing order) must find
``desc_ready`` high, at every width (Helmond-DRE interface, Descriptor
rate). Any other beat may wait. The narrow_rate run offers a beat in every
cycle with both outputs ready, on 64x16, 96x16 with its prior and 128x16,
where the passes wait longest for each other. It fails at the first beat of
those passes that finds ``desc_ready`` low, and prints the cycles that every
other pass waited, split into its first and its later beats. On commit
5902358 it judges 360 beats and passes in 5,945 cycles in both simulators.
Every wait falls at the first beat of a pass:

.. code-block:: text

   desc_ready low at full rate, step 1 (level 0) pass 0: 70 cycles at the first beat, 0 at later beats
   desc_ready low at full rate, step 3 (level 2) pass 1: 72 cycles at the first beat, 0 at later beats
   desc_ready low at full rate, step 4 (level 2) pass 1: 72 cycles at the first beat, 0 at later beats
   desc_ready judged high at 360 beats of pass 0 of steps 4, 5 and 7; low in 2794 cycles with a beat offered

The run is the only one that fails on the sequencer mutant of the
``--seed 7`` draw, ``step_q == 3'd1`` stuck at 1, which applies the median
interlock to those passes as well (section Mutants):

.. code-block:: text

   ERROR cycle 224: desc_ready low as beat 0 of pass 0 of level-2 row 1 of frame 0 is offered at full rate, where no wait is allowed

Extra runs on the netlists
--------------------------

The sign-off command runs the twelve runs of ``design.json`` on the netlists
but not those of the extra bench. ``make bench-netlist-extra``, which
``make signoff`` runs, takes every run of the extra bench (eight from
release 2.6) on the synthesized and the final netlist, each from three
random starts and from a start with every register at one, and fails
unless every run ends with BENCH PASS. The three runs of release 2.5
passed on the synthesized and final netlists of release 2.4 (four-entry
queue), 24 runs in 48 minutes, and failed on a synthesized copy of that RTL
with the sequencer mutant above, at the same line in narrow_rate.
reset_header and band_stage passed on that copy, in 20,360 and 2,135
cycles instead of 18,960 and 1,995, because neither judges the cycles that
a beat waits. The runs of release 2.6 on its netlists are given in the run
record of its sign-off.

Seed-store reuse
----------------

The band-base source takes a seed-store word that its read port still holds
instead of reading it again, and a write to that word drops it (Helmond-DRE
interface, Memory clocks). The testbench's runs see this only thinly. The
interlock lets a pass read a word only once the medians it needs are
written, and the medians of one word are written in consecutive cycles.
Counted in a copy of the RTL over the nine runs of that time in the
simulator, the writes that hit the kept word (431 of them) therefore all
fall on lane 0, and in all but one the request in the write's cycle is for
the kept word itself. An invalidation that compares the write's word with
the requested word, or acts on lane 0 only, then never takes a stale word,
and every run passes with either mistake.

We cover the reuse with a bench of the band-base source alone
(``tests/dre_seed_reuse_tb.sv``), with its seed store and clock gates,
because at the ports the order of reads and writes cannot be chosen. It
drives the source cycle by cycle and checks every base that leaves the
queue, with its group, tag and last flag, against a reference of the seed
store written from the specification. Each lane holds the last median
written to it, and the base is clamp(s - BAND/2, 0, 256 - BAND) with s the
warper seed, m >> 3 in pass 0 of levels 1 and 2, or m >> 4 in the other
passes. The bench also checks that each request is taken in the first cycle
that allows it, which is not in a stall, not without a warper seed and not
with a write to the same word. With three bases queued or in the read stage,
a four-entry queue takes a request and a three-entry queue may refuse it, so
the first such request sets the rule for the rest of the run, and the bench
prints which rule it saw. The three-entry queue of the RTL keeps the
source's admission limit of four counted bases, so it takes them. Each
median differs in its integer part from the hundred written before it, so a
stale base differs from the right one.

The bench pops and stalls the source as the engine does. The sequencer pops
the queue in every cycle without a stall in which the input buffer holds a
beat, and the input buffer asks for a beat (``desc_ready``) only while the
queue, as ``count_next`` gives it, will hold more bases than the buffer
holds beats. The stall is a register. It rises after a cycle in which the
buffer was empty, asked for a beat and got none while bases were queued, or
after a cycle with an output buffer full. The bench keeps the buffer's beat
count, its ready register and the stall register by these rules, and picks
only which beats are offered and when an output buffer is full. The reset
pin register masks ``desc_ready`` from a cycle before the distributed reset,
and after a reset the sequencer asks for nothing for four cycles, while the
input buffer takes and checks a header. By the reasoning in the
specification (Helmond-DRE specification, Band-base source) the queue then
never holds a fourth base. The source's count is two bits wide and cannot
show one, so the bench counts the queue itself. After every edge from the
first reset on, the queue holds each base accepted before that cycle and not
popped, and the bench asserts that these are at most three and that
``count_next`` gives the same number. It fails if the queue never held three
bases, if no withheld beat stalled the source, or if a beat waits in the
buffer without a base at the queue head.

After every lane of every word has been written once, the directed part
takes the kept words 0, 37, 59, 64, 109 and 127 in turn. For each kept
word K and each lane L it runs these cases:

====================  ======================================================
Case                  Cycles
====================  ======================================================
next cycle            K is read and then taken from the port; lane L of K is
                      written while the request port is idle on K + 1; lane
                      L of K is asked for in the next cycle
cycle after next      K is read, lane L of K is written, an idle cycle
                      follows, and lane L of K is asked for
stall between         lane L of K is written with an output buffer full, the
                      stall in the next cycle holds a request for K and a
                      median for K + 1, and the request is taken in the
                      cycle after the stall
warper seed           a warper seed is taken in the write's cycle, with the
                      word field on K + 1, then lane L of K is asked for
same word             a request for K in the write's cycle waits a cycle
words beside          K - 1 and K + 1 are written while K is kept, K is
                      taken from the port, then K + 1 and K - 1 are read
====================  ======================================================

Each case begins with a cycle without a request, so that no request of the
directed part meets three bases in flight, and every request of the
directed part must be taken in its cycle, but for those held by the stall or
by the write to their word. Each kept word is then left for every word one
address bit away and asked for again. After word 59 the reset comes in the
middle of the run, once for each lane. K is kept, lane L is written in the
first of three reset cycles, which also drop a queued base and one in the
read stage, and lane L of K is asked for in the first cycle in which the
sequencer can ask again, the fifth after the reset. A random part of 4,000
cycles follows, around a few words and their neighbours, with full output
buffers, a quarter of the beats withheld, warper seeds, medians without a
store and resets. The bench has two runs, seeds 1 and 2, of 5,614 cycles
each.

The bench counts every read after a write to the kept word where the kept
data would have given another base, and fails if the directed part leaves a
lane without one in the next cycle, in the cycle after, with a stall between
and with another word asked for in the write's cycle, or the reset without
one. Seed 1 prints:

.. code-block:: text

   directed part: reads again after a write to the kept word that a reuse would have got wrong, by lane
     in the next cycle                18  18  18  18
     in the cycle after               12  12  12  12
     with a stall between              6   6   6   6
     another word asked in the write  24  24  24  24
     after a reset                     4
     reuses after a write beside it   72

and at its end, on the three-entry queue of the RTL:

.. code-block:: text

   queue at three bases in 460 cycles, 1329 stalls (558 for beats withheld with bases waiting), 630 beats withheld
   requests with three bases queued or in the read stage: 547, each taken

Seed 2 gives 444 cycles at three bases and 573 requests with three in
flight. Seeds 1 and 2 take 2,487 and 2,509 requests in 5,614 cycles each.
The depth assertion was seen to fail on release 2.4's four-entry RTL with a
scratch copy of the bench that holds a quarter of the pops after cycle
3000 (``ERROR cycle 3258: 4 bases in the queue after this edge``). On the
three-entry RTL such a copy would push a base onto a full queue, which the
RTL's own assertion (``queue_overflow``) reports from the first reset on.
That copy was not run on the three-entry RTL.

The bench is an extra bench of the sign-off configuration, so the coverage
and mutant checks run it outside a release. ``make check-seed-reuse``, part
of ``make ci``, runs it in the simulator on the RTL and then on a copy of the
RTL for each mistake in ``tests/faults``: the invalidation compares the
write's word with the requested word, or acts on lane 0 only. Each copy must
fail with a wrong base at the queue head, and does:

.. code-block:: text

   check-seed-reuse: seed_reuse_requested_word caught: ERROR cycle 529: queue head, word 0 lane 0, read again in the cycle after a write to this lane of the kept word: expected base 69 group 2 tag 29dd last 0, got base 12 group 2 tag 29dd last 0
   check-seed-reuse: seed_reuse_lane0 caught: ERROR cycle 560: queue head, word 0 lane 1, read again in the cycle after a write to this lane of the kept word: expected base 62 group 19 tag 01ec last 0, got base 49 group 19 tag 01ec last 0

These lines and the figures above are from ``make check-seed-reuse`` on
commit 5902358.

The nine runs pass on both copies (sign-off command, bench check only). The
bench holds the interlock open (``request_check`` low), because its medians
are not tied to its requests, and never raises ``scan_en``; the nine runs
cover both. Only the pops, the stall and the beat requests follow the
engine. The request port still idles in the middle of a run, the words
asked for do not follow the processing order, and medians come without
beats, because the mistakes above show only in orders of reads and writes
that the engine does not make.

Mutants
-------

On commit d9fba3a, with the list of due maps and the twenty runs, ``signoff
run signoff/dre.toml --only lock,design,bench,coverage,mutants`` passes
every check it was given: lock, design, bench (its 15 items, the twelve
runs and three checks of the bench as a whole), coverage and mutants.
Coverage is 100% of lines and branches, by the design's own bench alone as
well. The mutant check passes with the command's default draw, and
``signoff run signoff/dre.toml --only mutants --seed 7`` passes with a
second one:

==========  ===========================  ===========================  ==================================
Draw        All logic                    Control logic                Survivors
==========  ===========================  ===========================  ==================================
default     29 of 30 (96.7%), one more   18 of 20 (90%), one more     ``dre.sv`` line 304,
            proved equivalent            set aside by the command's   ``dre_sequencer.sv`` line 90,
                                         rule and redrawn             ``dre_row_store.sv`` line 164
seed 7      29 of 30 (96.7%), one more   20 of 20 (100%), one more    ``dre_sram_seed.sv`` line 32
            proved equivalent            set aside and redrawn
==========  ===========================  ===========================  ==================================

A release is judged by the design's own bench alone, which gives the same
figures in both draws. The mutants that the command proved equivalent are a
bit of the set-B read's OR in ``dre_row_store`` (line 213, default draw)
and a bit of a constant in the band writer's staging index (line 110, seed
7). The one set aside in the seed-7 draw is bit 8 of the band writer's
``address_q`` reset value (line 60), argued below as a survivor of the
draw on commit 5902358. Three mutants of the draw fall in the list of due
maps and its count, and edges catches all three: ``given_up`` stuck at 0,
``!named_due_q`` stuck at 1 in ``passed``, and a bit of ``waited_q``'s
increment stuck at 0.

The three survivors of the default draw are among the four of release 2.5,
whose fourth, in ``dre_cmap_output``, this draw does not take, and the
survivor in ``dre_sram_seed`` is the one of release 2.3's seed-7 draw at
line 34. Each is argued below. On commit 5902358, with the fifteen runs,
the seed-7 draw left one more control mutant, which changes no output:

* ``dre_band_writer`` (line 60), bit 8 of ``address_q``'s reset value
  inverted, so that a reset leaves the band's write address at 256 instead
  of 0. The address is loaded with 0 at every frame start (a header's load
  without a stall), and the band is not written between a reset and that
  start. The writer takes a prior word only while the prior path uses a map
  (``using_q``), which is set only once the search that a frame start begins
  has found word 0. Until then the writer holds no entries and no row end,
  so it asks for no write, and ``address_q`` keeps its reset value without
  reaching the band. The band's address takes the write address only in a
  cycle without a warper read, and in such a cycle without a write the band
  is disabled and its clock is gated. From the first frame start after a
  reset the mutant and the RTL hold the same state. Only a scan unload after
  a reset, before any header, would show the bit.

We planted this mutant in a copy of the RTL outside the repository
(``11'd0`` becomes ``11'd256`` in the reset branch). The twelve runs pass on
it (sign-off command, bench check only), and so do reset_header, narrow_rate
and band_stage in both simulators, in 18,960, 5,945 and 1,995 cycles as on
the RTL. A k-induction proof (SymbiYosys, z3) of the prior path with its band
writer, in which the warper, the band and the clock gates are replaced by
outputs free in every cycle, shows that from the first reset on, and until
the next frame start, there is no band write, no word taken, no search and
no map in use, and the writer holds nothing. It passes on the RTL and on the
copy, and fails at step 1 when the writer's word valid is tied to the
``prior_valid`` pin. The proof's files are not kept in the repository.

Earlier draws
~~~~~~~~~~~~~

The sign-off mutant check caught 28 of 30 drawn mutants and 19 of 20 in
control logic on the frozen RTL at run S2. With the testbench of commit
d4085ad it catches 29 of 30 and 19 of 20, and coverage stays at 99.7% of
lines and 100% of branches (sign-off command with bench, coverage and
mutants only), and the release run of 1.0 gives the same figures. The
mutant caught since is in ``dre_prior``: bit 6 of the
row number stuck at 1 in the test for the first twelve prior rows, where
the engine works out ``prior_ready`` after a transfer. Row 7 is then
admitted only once the warper has finished level-0 row 0, so
``prior_ready`` falls after the last word of row 6 even when that word
followed a cycle with ``prior_ready`` high and no transfer. The
``prior_ready`` rule fails on this in frame192, reset_restart and
reset_held, in both simulators. No data output changes.

The survivors, as read from the RTL:

* ``dre``, the reset pin's mask on ``prior_valid`` into the prior path
  stuck open. A word counted in the first reset cycle is cleared by the
  distributed reset one edge later, so no output changes.
* ``dre_sequencer``, the reset of the frame walker's step register. The
  register is loaded at every header, and nothing reads it before, so no
  output changes.

On release 2.1's RTL (run R24) the check catches 29 of 30 and 18 of 20,
with 99.7% of lines and 100% of branches covered. The control draw left a
third survivor:

* ``dre_row_store``, the reset condition of the set-A read tracking
  (``a_kept_valid``) stuck at 1. The tracking then never holds an entry, so
  every window word is read from its bank again, as in release 2.0. The
  outputs are the same and only the power rises, which no run of the
  testbench measures.

The review of the SRAM clock gates (Helmond-DRE design review, finding 14)
planted mistakes in the seed-store reuse that the testbench does not see: an
invalidation that compares the write's word with the requested word instead
of the kept one, or that acts on lane 0 only. In all nine runs only 26
invalidations change the data that a reuse takes. The RTL keeps the plain
rule, and the seed-store reuse bench (section Seed-store reuse) fails on
both mistakes. With that bench added to release 2.1's RTL, the check
(coverage and mutants only) still catches 29 of 30 and 18 of 20 with the
same survivors, since none of the drawn mutants lies in the reuse, and
covers all 742 lines, the fourth queue entry's load included.

On release 2.3's RTL, with the twelve runs, the check catches 29 of 30
and 18 of 20 with the same three survivors, and covers 99.7% of lines and
100% of branches (sign-off command with lock, design, bench, coverage and
mutants, commit bcc1d7c). Its draw holds one mutant of the new logic, a
bit of the constant 0x3C in the limit check, which the smoke run catches.
A second draw with ``--seed 7`` caught 28 of 30 and 17 of 20. Its
survivors lie in logic that release 2.2 already had. One of them, in
``dre_input_buffer``, now has a test (below). With that test the same draw
catches 29 of 30 and 17 of 20 (sign-off command, mutants only, ``--seed 7``,
commit 94b270a), and the command reports the other four with their lines. We
traced each of them in the RTL, planted it in a copy of the RTL and ran the
twelve runs in the simulator, each run alone. All twelve pass on each copy, as
on the RTL, and two of the four can change what the ports show:

* ``dre_sram_seed`` (line 34), the read enable stuck at 1 where it reaches the
  seed store's ``ren_in`` pin. The read clock gate keeps its own enable. The
  macro looks at ``ren_in`` only at a rising edge of its read clock, and the
  gate passes an edge only in a cycle in which the source issues a read, so
  ``ren_in`` is 1 at every edge that the macro sees, with or without the
  mutant. Only scan shift, where the gate passes every edge, tells the two
  apart, and the seed store's data reach no output there. No output and no
  register changes. In the twelve runs every read clock edge after the first
  reset had ``ren_in`` high.
* ``dre_band_writer`` (line 104), the shift select ``write_go`` stuck at 0 in
  the multiplexer of staging entry 1. A write then leaves entry 1 in place
  instead of moving entry 4 down, and entries 12k+7 and 12k+10 of every prior
  row go into the band with the value of entry 12k+4. The twelve runs miss
  it. About half of their band writes change, and so do some warper seeds
  (50 of 180 in frame192, 90 of 720 in the workload), but every pass
  recentres the band on the descriptors' own disparity, so the pass-3 results
  are the same. The run band_stage now catches it (section Band-writer
  staging). The RTL passes, and the copy fails at the first coarse-map word
  and on the east beats after it.
* ``dre_base_source`` (line 230), ``head_valid`` stuck at 1. Only the issue
  condition reads the queue's valid bit, together with the input buffer's head
  valid bit. In a frame the buffer asks for a beat only when the queue holds
  more bases than the buffer holds beats, and each issue takes one of each, so
  a buffered beat always has a base beside it. Between frames the buffer
  offers the sequencer no beat, and one reset stage clears both. The mutant
  therefore issues nothing that the RTL does not, and no output changes. In
  the twelve runs no cycle after the first reset had a beat without a base.
* ``dre_sequencer`` (line 148), ``step_q == 3'd1`` stuck at 1, which holds
  ``request_check`` high. The interlock then also applies to pass 0 of level-2
  rows 4r+1 and 4r+3 and of level-1 row 2r+1 (steps 4, 5 and 7 of the
  processing order), and to the warper seed requests, which do not look at it.
  Those rows read medians written a whole row earlier, so every base and
  result stays the same, but on short rows a request now waits until fewer
  medians are outstanding than its lag, and ``desc_ready`` falls where the
  specification has no wait (Helmond-DRE specification, Band-base source).
  This is a change in timing only. In the smoke run, which offers a beat in
  every cycle, the first beat of pass 0 of those rows waits 11, 13 and 11
  cycles in each level-0 row, and the run takes 2,106 cycles instead of
  1,966. Every run but the workload takes longer (b2b 18,179 cycles instead
  of 17,419). None of the twelve runs judges these cycles, and narrow_rate
  now catches it (section Descriptor rate at full rate).

The copies follow the command's report, and the band writer's copy changes
only the multiplexer of entry 1, which is the one that the command mutates. We ran no proof of our own for the first and third mutants,
and the gate-level netlists were not run with any of them.

The fifth survivor is in ``dre_input_buffer``, the height's multiple-of-four
test stuck at 1 in the check of the prior map's size. The interface drops a
header with prior_en set and an illegal prior size like data (Helmond-DRE
interface, Header beat), but no case sent one whose prior height was in
range and not a multiple of 4. limits_b2b now sends one as frame 7, a copy
of frame 8's header with prior_en set and a prior size of 64x18, and fails
unless it is dropped and frame 8 matches from its frame-start beat on. We planted the
mutant in a copy of the RTL, in the prior-size check only, since the frame
size check shares the function. The engine then takes the header and waits
for a prior map that never comes, so limits_b2b stops on its watchdog:

.. code-block:: text

   fail run/test=limits_b2b: BENCH FAIL: test limits_b2b, 1 errors, after: ERROR cycle 16421: watchdog: no transfer for 5000 cycles; descriptor frame 8 phase 1 row 15 pass 0 group 0, east 965 of 1223, north 120 of 152, prior at 56 of 56

The other eleven runs pass on that copy, and all twelve pass on the RTL
(sign-off command, bench check only).

On the RTL of the 0.750 ns grade (the port changes of the input buffer, the
coarse-map and east buffers and the prior readiness, with the buffers'
entries and slots as packed vectors), the check catches 29 of 30 and 17 of
20 and passes, with 99.7% of lines and 100% of branches (sign-off command
with lock, design, bench, coverage and mutants). The RTL's text changed, so
the draw changed with it. Two drawn mutants, in the band-base queue's load
test and the band writer's staging, were set aside by the command's own rule
and redrawn. Beside the three survivors above (the reset pin's mask on
``prior_valid``, the step register's reset and the set-A read tracking),
one survives, which we read in the RTL but did not plant:

* ``dre_cmap_output``, the term ``word_valid_q && reset_pin`` stuck at 0 in
  the coarse-map valid's candidate for a transfer. It only matters while the
  reset pin register is set, when ``cmap_valid`` is masked, and a reset lasts
  at least four edges, so the distributed reset clears the flag before the
  mask lifts. No output changes.

An earlier run of the check on the same function, with the east entries and
the coarse-map slots as unpacked arrays, read them as a memory that the
command's prover cannot model; that run caught 28 of 30 and 15 of 20, and
its survivors are not listed here because the RTL no longer has that form.

An earlier draw, on the RTL before the subpixel fit took its third stage,
also left this one:

* ``dre_base_source``, the top bit of the index in
  ``read_data[{r1_lane_q, 4'h3} +: 9]`` inverted. The index is read as a
  signed 7-bit value whose top bit is a constant 0, so the mutant moves the
  field 64 bits down and wholly out of the word. In four-state simulation
  every seed-store base is then unknown, and the smoke run fails at its
  first coarse-map word. The sign-off simulator, however, keeps only the six
  index bits that a 64-bit word needs and drops the top bit when it
  compiles the design. The mutant then computes exactly what the original
  does, so no run can catch it there.

Own checks
----------

The sign-off command does not trace scan chains, judge unknown values, run a
full frame, run an extra bench on the netlists, judge clock slew away from
the typical corner or compare the hand-off views with the block, and its
proof of the netlist against the RTL falls back on random cycles for some
registers, so checks of our own cover them. Each was seen to fail on a bad
input.

=========================  ====================================================  ================================
Target                     What it checks                                        Failed once on
=========================  ====================================================  ================================
``check-scan``             traces the eight chains of the placed (or final)      a chain cut at flop 500, and a
                           netlist, then shifts a pattern through all of them    chain one flop short
                           from an unknown start; each must give the pattern
                           after exactly its traced length, inverted as its
                           flop and inverter count says
``check-reset``            four-state RTL simulation from all unknown: two       an output buffer whose valid bit
                           minimum resets, idle and in traffic; the handshake    is not reset
                           outputs must be low in every reset cycle and no
                           control output may be unknown once reset has acted
``frame-full``             one 1920x1200 frame with the prior at full rate and   one east data bit flipped
                           the outputs always ready, every beat against the
                           model; fails past 1.65 M cycles
``check-seed-reuse``       the seed-store reuse bench on the RTL, seeds 1 and    the RTL with the lane-0 mistake
                           2, then on a copy of the RTL for each planted         planted, and a planted patch
                           mistake, which must fail with a wrong base at the     that changes a comment only
                           queue head
``bench-netlist-extra``    reset_header, narrow_rate and band_stage on the       a synthesized netlist with the
                           synthesized and the final netlist, from three random  sequencer's ``step_q == 3'd1``
                           starts and from all ones; each must end with BENCH    stuck at 1 (narrow_rate)
                           PASS
``check-slvt``             SLVT share of the netlist's cells at most 35%         a netlist with 36.4% SLVT
``check-floorplan-final``  outline, utilization, macros, keep-outs, pin sides    ``desc_valid`` moved from the
                           and layers, and the chains of the final DEF, as       west edge to the east edge
                           ``check-floorplan`` holds the placed one in CI
``check-clock-slew``       slew at every pin of the final layout's clock         the S2 layout at the slow
                           network (the clock port, tree buffers, clock gates,   corner in both modes, seven
                           register and SRAM clock pins) with extracted wires,   pins over, worst 75.9 ps at
                           at the slow and fast corners in both modes. It fails  ``sram_clock_buffer_76759/A``
                           on any pin over 60 ps or without a slew.
``scan-chains``            writes the hand-off chain file from the final         a netlist with one scan input
                           netlist, then loads and unloads every flop twelve     cut, and a chain file with two
                           times by that file in a gate-level simulation         flops swapped
``check-chains``           loads and unloads every flop twelve times by a given  the hand-off chain file with the
                           chain file (the hand-off one unless ``CHAINS_FILE``   first two flops of chain 0
                           names another) in a gate-level simulation of the      swapped
                           final netlist; ``scan-chains`` runs it on the file
                           it has just written
``check-model``            each Liberty view in a wrapper against the flat       a view with one setup arc
                           routed block, port by port, at both corners, within   removed, and one with a
                           3 ps                                                  clock-to-output delay scaled
                                                                                 by 1.02
``report-insertion``       earliest and latest clock arrival at the registers    a view with its latest clock
                           and SRAM clock pins against the Liberty views'        tree path raised by 2 ps
                           clock tree path, within 1 ps
``eq-place``               the equivalence checker's proof that the placed       a placed netlist with a fill
                           netlist equals the RTL, with ``scan_en`` at 0 and     cell written inside a comment
                           the scan outputs left out; only a proof passes. It
                           also fails on a missing input, on an unknown in the
                           RTL other than the prior buffer's read past its end,
                           and where the proof leaves out any instance but
                           taps, fill and decaps
``eq-final``               the same proof for the final netlist                  one AND2 gate made an OR2 (no
                                                                                 proof within the budget), and
                                                                                 the synthesis stages missing
=========================  ====================================================  ================================

Release 1.2 also had a mask report, ``report-masks``, that listed the
layers on which its GDS differed from release 1.1's and failed where M8 or
M9 differed; it was seen to fail on the base GDS with one M9 box added and
on a missing GDS. Until the commits after release 1.2 it exited 0 when it
could not read a GDS: under the layout viewer's interpreter, a message
handed to the exit call ends the script with status 0. The release runs
read both files and printed every layer, so their results stand. It left
main with the fold of release 1.2 into ``rtl/`` and stands at bedb006's
successors up to that fold (``runs/release_1_2.rst``). ``report-views``
compares the hand-off views with release 2.0's, as ``make release-2.0``
rebuilds them, and has no bar; it fails only where a view is missing or
cannot be read, which it was seen to do on a truncated Liberty file.

On the S2 layout the clock slew check reads at the slow corner, the same in
both modes:

.. code-block:: text

   clock slew slow/func: 9898 pins (9044 register and SRAM clock pins), worst 75.9 ps at sram_clock_buffer_76759/A (BUFx16f_ASAP7_75t_L), 7 over 60 ps
     over   75.9 ps  sram_clock_buffer_76759/A (BUFx16f_ASAP7_75t_L)
     over   74.6 ps  sram_clock_buffer_86760/A (BUFx16f_ASAP7_75t_L)
     over   74.6 ps  clkbuf_0_clk/A (BUFx16f_ASAP7_75t_L)
     over   73.8 ps  clk (port)
     over   65.5 ps  sram_clock_buffer_56757/A (BUFx16f_ASAP7_75t_L)
     over   61.7 ps  clkbuf_leaf_16_clk/A (BUFx8_ASAP7_75t_L)
     over   60.3 ps  u_input.u_tail_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_SL)
   [ERROR FLW-0126] 7 clock network pins over 60 ps at slow/func

At the fast corner the same layout fails too, with two SRAM clock buffer
inputs over the limit (62.4 ps at ``sram_clock_buffer_76759/A``).

On the RTL at commit b39b0c0 the full frame takes 1,531,147 cycles from the
header's transfer to the last disparity beat's, 7.2% inside the budget
(1,530,844 on release 1.2's RTL).

Five of these checks are also planted as faults in the sign-off
configuration, so that every release run of the sign-off command sees each of
them fail. The command copies the project and its build and runs the check
twice, on a clean copy, where it must pass, and on a copy with one built file
damaged, where it must fail and print the message that the entry gives. The
damage is written over the built file itself, because both runs name the same
path, and that file is given to make with ``-o`` (or the target has no
prerequisite), so that no stage of the layout is rebuilt in the copy. The
scripts that damage the files are in ``tests/faults``.

=======================  =========================  =============================================
Fault                    Check                      Damage
=======================  =========================  =============================================
``raised_clock_slew``    ``check-clock-slew``       the buffer that drives the SRAM clock pin
                                                    with the largest slew at the slow corner
                                                    swapped for the smallest buffer of its
                                                    library, and its two nets routed again
``dropped_arc``          ``check-model``            every setup arc of the input with the largest
                                                    setup constraint removed from the slow
                                                    Liberty view
``swapped_chain_flops``  ``check-chains``           the first two flops of the first chain with
                                                    two flops swapped in the hand-off chain file
``moved_pin``            ``check-floorplan-final``  the west-most signal pin moved to the east
                                                    edge of the final DEF
``changed_gate``         ``eq-final``               the first AND2 gate of the final netlist
                                                    outside the spare cells made an OR2
=======================  =========================  =============================================

Each script finds its target by query on the layout at hand and exits 1
where it finds none, so the faults follow a rebuilt layout. The clock slew
fault is kept to release runs, because its check takes about 40 s on each
copy, and so is the changed gate. The equivalence checker does not find
the difference that a changed gate makes. It ends such a netlist undecided
once its budget is spent (755 s of a 900 s budget), which fails the check,
so that fault runs with a budget of 120 s. The faults check took 174 s for
it. The other three run whenever the faults check runs. On the
S6 build, with the scripts of that time, which named their targets, the
faults check alone caught all four in 106 s, with the clock slew
fault let into a run without ``--release`` (the command takes no ``--only``
together with ``--release``). The prior band SRAM's clock pin read 132.6 ps
at the slow corner, the model check printed ``FAIL setup timed on one side
only: cmap_ready``, the load by the chain file gave 20 errors at positions 1
and 2 of chain 0, and the floorplan check printed ``desc_valid (east, want
west)``. On release 1.2's layout the scripts that query picked the clock pin
of row-store bank 1, set A (58.4 ps, which the cut buffer raised to
197.9 ps), ``desc_data[109]`` (a setup constraint of 214.6 ps), the first
two flops of chain 0 and ``desc_data[0]``, and each check failed with its
message and passed on the clean copy.

Not checked
-----------

The runs do not check the scan chains (a script of its own does), whether a
valid or ready output depends combinationally on the other side, the
throughput other than in the workload and in narrow_rate, reset lengths
other than 4, 5, 6 and 8 edges, or any BAND other than 16. Limits other than
0 to 3 and 32, and illegal limits other than 0x21, 0x3D, 0xFF and 0xBC (a
junk beat of the edges run), are not sent. ``prior_ready`` is held to its
rule only in the first seven rows of a map, because the stall and the
warper's band reads, which the ports do not show, can hold it low in rows 7
to 11.

Known weaknesses
----------------

reset_header places its resets only at full rate and only on 64x16 frames.
In each of them no coarse-map word of the abandoned frame had left and the
north buffer was empty, so no run resets the engine after the next header
while a coarse map is partly sent. The two copies of the RTL that it fails
on and that were also run against the twelve runs fail older reset runs
too, so it has not yet been seen to find a fault that the twelve runs miss.

The rule that pass 0 of level-2 rows 4r+1 and 4r+3 and of level-1 row 2r+1
never waits at full rate rests on a reading of the RTL and on a sweep of
widths from 64 to 1920 that is not kept. narrow_rate holds it at three
widths only.

band_stage samples entry 7 of each prior row, not entry 10, although both
reach the band through staging entry 1.

The extra runs at gate level start from random values in the simulator's
two-state mode and from all ones, not from unknown values. The only final
netlist that they ran on is release 2.4's, with the four-entry queue.

Six mutants survive the two draws and are argued from the RTL rather than
caught. The set-A read tracking stuck at 1 in ``dre_row_store`` raises only
the power, which no run measures, and the band writer's address reset shows
only in a scan unload after a reset, which no run makes.
