Helmond-DRE interface
=====================

This is what the engine shows at its ports. Everything a testbench needs to
check the engine bit for bit is here. The engine has no software-visible
registers, so every setting arrives in the header beat of each frame.

``BAND`` is the number of disparities scored per pixel and pass. It is a
parameter of the RTL and of the model, fixed for a build at a value from 12
to 16. ``HALF`` is BAND/2 rounded down.

Ports
-----

================  ====  =====  ====  ==========================================
Port              Dir   Width  Edge  Function
================  ====  =====  ====  ==========================================
``clk``           in    1      N     core clock, rising edge
``rst_n``         in    1      N     synchronous reset, active low
``desc_valid``    in    1      W     descriptor beat offered
``desc_ready``    out   1      W     descriptor beat taken
``desc_data``     in    512    W     header or descriptor beat
``disp_valid``    out   1      E     disparity beat offered
``disp_ready``    in    1      E     disparity beat taken
``disp_data``     out   96     E     eight 8.4 results or marking codes, or
                                     the frame-start beat
``prior_valid``   in    1      N     prior word offered
``prior_ready``   out   1      N     prior word taken
``prior_data``    in    64     N     four prior map entries
``cmap_valid``    out   1      N     coarse-map word offered
``cmap_ready``    in    1      N     coarse-map word taken
``cmap_data``     out   64     N     four coarse-map entries
``scan_en``       in    1      N     scan shift enable, 0 in functional mode
``scan_in``       in    8      N     scan chain inputs
``scan_out``      out   8      N     scan chain outputs
================  ====  =====  ====  ==========================================

Every stream uses the usual valid/ready rule: a transfer happens at a rising
edge of ``clk`` at which valid and ready are both high. A source that raises
valid keeps it and its data until the transfer. The engine never makes valid
or ready depend combinationally on the other side's valid or ready.

Frames and levels
-----------------

A frame is W x H pixels at level 2. W is a multiple of 32 from 64 to 1920 and
H a multiple of 4 from 16 to 1200. Level 1 is W/2 x H/2 and level 0 is
W/4 x H/4. A row of level L holds ``G_L = W_L/8`` groups of eight pixels;
group g holds pixels 8g to 8g+7.

Every row is processed in four passes, and the front end sends the row once
per pass, as ``G_L`` beats in x order. For each level-0 row r the rows come in
this order:

=====  ===========  ============================================
Step   Level, row   Seeds for pass 0 come from
=====  ===========  ============================================
1      0, r         the warper (prior map or default seed)
2      1, 2r        level-0 row r, pass-3 medians
3      2, 4r        level-1 row 2r, pass-3 medians
4      2, 4r+1      level-1 row 2r, pass-3 medians
5      1, 2r+1      level-0 row r, pass-3 medians
6      2, 4r+2      level-1 row 2r+1, pass-3 medians
7      2, 4r+3      level-1 row 2r+1, pass-3 medians
=====  ===========  ============================================

The descriptor stream of a frame is one header beat and then
``4 x (G_0 x H/4 + G_1 x H/2 + G_2 x H)`` descriptor beats in this order, each
row's four passes back to back.

Header beat
-----------

The header is split into sixteen 32-bit words; word i is
``desc_data[32i+31:32i]``. Every bit that no field below uses must equal the
same bit of the header pattern P, whose word i is

``P[i] = (0x9E3779B9 * (i + 1) mod 2^32) XOR 0x44524548``

so word 0 is a full 32-bit marker (``0xDA653CF1``) and word 15 is
``0xA725DED8``.

=====  ========  ==========  ===========================================
Word   Bits      Field       Format
=====  ========  ==========  ===========================================
0      31:0      marker      must equal P[0]
1      10:0      width       W, unsigned
1      26:16     height      H, unsigned
2      10:0      prior_w     width of the frame that made the prior map
2      26:16     prior_h     height of that frame
2      31        prior_en    1: seeds come from the prior map
3      7:0       seed        default seed, integer disparity 0 to 255
3      15:8      map_tag     tag written into this frame's coarse map
3      23:16     prior_tag   tag expected on the prior map
3      31:24     cost_limit  0 to 32: the cost limit L of the frame;
                             0x3C: no limit (see Weak matches)
4      23:0      axx         signed, 12 fraction bits
5      23:0      axy         signed, 12 fraction bits
6      23:0      ax0         signed, 12 fraction bits
7      23:0      ayx         signed, 12 fraction bits
8      23:0      ayy         signed, 12 fraction bits
9      23:0      ay0         signed, 12 fraction bits
10     15:0      gain        signed, 12 fraction bits
10     31:16     offset      signed, 4 fraction bits (8.4 disparity)
=====  ========  ==========  ===========================================

A beat is a valid header when every pattern bit matches, W and H are legal
and cost_limit is 0 to 32 or 0x3C. When prior_en is 1, prior_w and prior_h
must be legal frame sizes too.
Any other beat that arrives while the engine looks for a header is taken and
dropped. The engine looks for a header after reset and after the last
descriptor beat of every frame, so a header with a bad field is never
decoded: it is dropped like data, and the engine keeps looking. The affine
terms, gain, offset and tags have no illegal values.

The value 0x3C of cost_limit is the pattern's own bits 31:24 of word 3, so a
header written before the field existed, with those bits left at the
pattern, is taken and sets no limit. Every other value from 33 to 255 makes
the header invalid. For example, a cost_limit of 0x21 (33) drops the header
as a width of 100 would.

Descriptor beats
----------------

Bits 255:0 hold the left descriptors of the eight pixels of the group (pixel
i of the group in bits 32i+31:32i), and bits 511:256 hold the right
descriptors of the same eight positions. Beat k of a row carries positions
8k to 8k+7.

Results
-------

For a group with band base b, pixel x is scored at d = b + j, j = 0 to
BAND-1, by

``C_j = popcount(left(x) XOR right(x - d))``

where right(n) is the right descriptor at position n of the same row and
pass, and right(n) = 0 for n < 0. The argmin j* is the j with the smallest
C_j, the smaller j on a tie. If 0 < j* < BAND-1, with

``N = C_{j*-1} - C_{j*+1}`` and ``D = C_{j*-1} + C_{j*+1} - 2 C_{j*}``

(D is at least 1 because of the tie rule), the step is

``q = ceil((16 N - D) / (2 D))``

and otherwise q = 0. The result is ``16 (b + j*) + q``, a 12-bit 8.4 value.
This is the exact value ``16 (b + j*) + 8N/D`` rounded to the nearest 1/16,
with a tie rounded down, which is toward zero because no result is negative.
For example b + j* = 20 with C = 20, 5, 22 gives N = -2, D = 32, an exact
value of 319.5 and a result of 319. The largest result is 4080 (0xFF0).

Band bases
----------

``clampb(t) = min(max(t - HALF, 0), 256 - BAND)``

* Pass 1 to 3: ``b = clampb(m >> 4)``, where m is the lower median (the
  fourth smallest of the eight results) of the same group in the pass
  before.
* Pass 0 at level 1 and 2: groups 2g and 2g+1 of rows 2r and 2r+1 take
  ``b = clampb(m >> 3)``, where m is the pass-3 median of group g of row r
  one level down.
* Pass 0 at level 0: ``b = clampb(s)`` with the warper's seed s.

Warper
------

For level-0 row y and group g the warper samples once, at level-0 pixel
(x, y) with x = 8g + 4:

``u = axx x + axy y + ax0`` and ``v = ayx x + ayy y + ay0``

computed exactly (in units of 2^-12), then rounded half up to integers
``U = floor(u / 4096 + 1/2)`` and ``V = floor(v / 4096 + 1/2)``.

The seed is taken from the prior map when the prior is in use for the frame
(see below), ``0 <= U < prior_w/4``, ``0 <= V < prior_h/4`` and
``y - 5 <= V <= y + 6``. With p the map's 12-bit entry at (U, V),

``s = min(max(floor((gain p + 4096 offset + 32768) / 65536), 0), 255)``

Otherwise s is the header's default seed.

Disparity output
----------------

Each frame starts on the east port with one frame-start beat, which follows
the previous frame's last beat. Then come the level-2 pass-3 results in
raster order, ``G_2 x H`` beats; pixel i of the group is in
``disp_data[12i+11:12i]``. In a frame with a cost limit, a pixel whose
best match is weak carries the marking code instead (see Weak matches).

Bits 95:1 of the frame-start beat are all ones. Bit 0, the lowest bit of
pixel 0's field, is the prior flag. It tells the post-filter whether the
frame's level-0 seeds came from the prior map:

=====  =====================================================================
Bit 0  The frame
=====  =====================================================================
1      took its prior map: prior_en was 1, and the search found the map
       whose word 0 carries the header's prior_tag
0      ran on the default seed: prior_en was 0, or the search ended
       without the map (see Coarse map and prior map)
=====  =====================================================================

Every 12-bit field of the beat is therefore 0xFFE or 0xFFF. A post-filter
recognises the beat by bits 95:1 all ones and must not look at bit 0 for
that. No result beat can match the rule, because every field of a result
beat is a result of at most 0xFF0 (see Results) or the marking code 0xFF1
(see Weak matches), while bits 95:1 all ones need 0xFFF in pixels 1 to 7
and at least 0xFFE in pixel 0. A post-filter restarts its frame count at
every frame-start beat, so an engine reset in mid-frame costs it only the
rest of that frame.

The flag says that the map was taken, not that each group was seeded from
it. A group whose sample falls outside the map or the row window still takes
the default seed (see Warper), and the flag is 1 even when every group does.

Weak matches
------------

The post-filter fills a pixel whose best match is weak from its neighbours
rather than take it as measured, which is what a texture-poor or occluded
area gives. A frame whose header sets a cost limit L (cost_limit 0 to 32)
has every result on the east port whose best cost ``C_{j*}`` (see Results)
is above L replaced by the marking code ``0xFF1``. A result whose best cost
is L or less leaves as its 8.4 value. With L = 0 only perfect matches pass,
and L = 32 marks nothing, because a cost is at most 32. A frame without a
limit (cost_limit 0x3C) sends every result as its value.

Only the east port's result beats are marked. The pass medians, the seeds
of the next pass and level, the coarse map and the frame-start beat are the
same as those of the frame without a limit, so a limit changes no value that
the engine computes, only what the east port shows.

The code ``0xFF1`` is above every result (at most 0xFF0), so a 12-bit field
of a result beat above 0xFF0 is a marked pixel, and any other field is a
result. The post-filter must not read a marked pixel's bits as a disparity.
A result beat whose eight pixels are all marked has bits 3:1 of each field
at 0, so it is never taken for a frame-start beat (bits 95:1 all ones).

For example, a group with b + j* = 20 and C = 20, 5, 22 (the example of
Results) gives 319 in a frame with L = 5 and more, and 0xFF1 in a frame
with L = 0 to 4.

The limit belongs to its frame. The next frame's header may be taken while
the last results of a frame are still inside the engine, and those results
are still judged against their own frame's limit when they leave. A reset leaves no limit in
force. A reset in mid-frame abandons the frame with its limit, its
remaining results are never sent (see Reset), and each frame after the
reset is marked by its own header's limit or not at all.

Coarse map and prior map
------------------------

The coarse map is the level-0 pass-3 results of the frame in raster order,
four 16-bit entries a word, ``W/16`` words a row and ``H/4`` rows. Entry i of
a word is ``data[16i+15:16i]``, its 8.4 value in the low 12 bits. A level-0
group gives two words: pixels 0 to 3 in the first and 4 to 7 in the second. The upper four bits of each
entry are zero, except in word 0 of a map:

======  ================
Bits    Word 0 of a map
======  ================
15      start-of-map flag, 1
31:28   tag bits 7:4
47:44   tag bits 3:0
======  ================

The tag is the header's map_tag. A prior map has the same format. It is the
coarse map of the earlier frame of the same camera pair, as returned by the
fabric, ``prior_w/16`` words a row and ``prior_h/4`` rows.

The fabric closes a loop. It returns every coarse map that the engine has
sent in full, in the order sent, each as the prior of the same camera
pair's next frame, and the pairs take their turns in a fixed order. The
next complete map in the stream is then the one that the next frame names,
unless a reset or a dropped header has broken the loop. A map that the
engine never sent in full (its frame was abandoned by a reset) never
arrives, and a map whose next frame was dropped arrives although no frame
asks for it.

The engine therefore keeps a list of the maps that are due. It holds the
map_tag of each of the last twelve frames whose header was taken since the
reset, not counting the frame now searching, until a flagged word with that
tag is taken or dropped. Each map on the list comes back, because its frame
was not abandoned. A reset empties the list.

When prior_en is 1, the engine looks for the map's word 0 after taking the
header. It takes and drops every prior word without the flag. On a flagged
word it compares the word's tag T with prior_tag:

* T = prior_tag: the word is word 0 of the prior map. The engine takes all
  ``prior_w/16 x prior_h/4`` words of the map and uses it for the frame.
* T differs and prior_tag is on the list: the map named is still to come,
  so the word belongs to a map that no frame will ask for. It is dropped
  and the search goes on.
* T differs and prior_tag is not on the list: the map named was lost or
  never made, or it was sent before the last reset and did not come first.
  The word is not used, and the frame runs as if prior_en were 0. The word
  has crossed the port into the engine's prior input buffer, where it waits
  as the first word that the next frame's search looks at, because a later
  frame may name it. A reset discards it.

While the search has no word to look at, it waits as long as the list
holds a map, since that map will come. With the list empty, which happens
only in the first frame after a reset, it waits at most 1,024 cycles in a
row without a word. The frame then runs as if prior_en were 0.

When prior_en is 0 the engine takes no prior word for the frame. Only the
flag and, in a flagged word, the tag are read of the upper bits; every other
upper bit is ignored.

The outcome of the search is what the prior flag of the frame-start beat
shows (see Disparity output). For example, a frame with prior_tag 0x21,
whose list holds 0x1F and 0x21, meets maps tagged 0x1F and then 0x21. It
drops the first, takes the second and starts with a beat of all ones. With
0x21 not on the list, it would leave the map 0x1F waiting, run on the
default seed and start with 0xFFE in pixel 0.

Three pairs in turn show how the loop recovers. Pair B's frame with
prior_tag 0x42 is reset while it takes map 0x42, and the front end sends
the frame again. The search after the reset drops the rest of map 0x42,
meets pair C's map 0x17, which pair C's next frame names, leaves it
waiting and runs on the default seed. Pair C's frame then takes map 0x17,
pair A's frame the map after it, and pair B's next frame the map that pair
B's repeated frame sent. With one pair and no map in the stream at all, as
after a reset that abandoned the frame whose map the next frame names, the
first frame after the reset runs on the default seed after 1,024 cycles,
and the frame after it takes that frame's map.

The search looks at one word every three cycles and holds while the engine
is stalled. ``prior_ready`` comes from
a register, and ``prior_valid`` and ``prior_data`` go straight into a port
register, so a word offered in a stalled cycle is still taken. The engine's
prior input buffer holds four words, the port register and three entries
behind it. The band writer empties the buffer a word at a time as it writes
the band, and its writes wait while the engine is stalled and while the
warper reads the band. The engine takes the map at its own pace. Before
level-0 row y starts, rows 0 to min(y + 6, prior_h/4 - 1) must have arrived,
and prior row v is taken only when the warper no longer needs row v - 12, so
rows 0 to 11 never wait for the warper. The next frame's header can cross
the port before the whole map is taken. It then waits in the input buffer,
and the frame's first descriptor beat is taken only after the last word of
the map. At a full-rate prior stream with nothing else waiting, the engine
takes about three words in every four cycles, and a frame start costs
about 160 cycles a prior row for the first seven rows.

While the first seven rows arrive, only the input buffer can hold
``prior_ready`` low. The warper reads nothing until row 6 is in, and the
frame can raise no stall before it has a seed, once the frames before have
sent their results. This gives a rule that the ports show. It covers every
cycle that starts at an edge from the transfer of word 1 of the map to the
transfer of the last word of row min(6, prior_h/4 - 1), the last of these
only if that word is not the map's last, and that starts at edge T + 4 or
later, where T is the edge at which the last east beat or coarse-map word
of the frames before was taken:

* ``prior_ready`` is low in a cycle only if a word was taken at the edge
  that starts the cycle, so it is never low in two cycles in a row.
* If a word is taken at edge E, and none at edge E - 1 although
  ``prior_ready`` was high there, ``prior_ready`` stays high in the cycle
  that starts at E.

For example, with a word offered in every cycle, ``prior_ready`` is low in
about one cycle of four, each time right after a transfer. A fabric that
leaves one cycle without a word finds ``prior_ready`` high after its next
word as well. The same holds for rows 7 to 11, except around the stall and
the warper's band reads, which the ports do not show.

Reset
-----

``rst_n`` is sampled at every rising edge. Let E_a be the first edge at which
it is sampled low and E_b the first edge after that at which it is sampled
high. A reset must be at least four edges long (E_b >= E_a + 4).

* In every cycle that starts at an edge from E_a to E_b + 1, ``desc_ready``,
  ``prior_ready``, ``disp_valid`` and ``cmap_valid`` are low, so no transfer
  happens at the edges E_a + 1 to E_b + 2.
* By E_b + 2 every valid bit, counter, buffer pointer, the frame state, the
  prior flag and the stall are cleared. A frame in progress is abandoned, and
  its remaining results are never sent. This holds for every result inside
  the engine, so when the next header has been taken at E_a or before, the
  last results of the frame before it are lost as well. For example, at full
  rate the first beat of a 64x16 frame's last row leaves two edges after the
  next header crosses the port. A reset whose E_a is the header's edge or the
  edge after it loses all 8 beats of that row, and one whose E_a is two edges
  later loses 7. A transfer at edge E_a still counts and was taken or sent by
  the engine before the reset.
* No cost limit is in force after a reset. The next frame takes its limit,
  or none, from its own header (see Weak matches).
* After reset the engine looks for a header, as after a frame. It looks for
  a flagged prior word when the next header asks for the prior. The prior
  flag of each frame after the reset follows from that frame's own search,
  by the same rule as for any other frame.

The scan chains and ``scan_en`` play no part in reset. The data registers
are not reset, and no output depends on their content until a valid bit
marks it.

A reset of the engine alone leaves its neighbours in mid-stream. The front
end and the fabric should restart their streams at a frame boundary with the
engine's reset. When they do not, the header pattern and the prior map's
flag and tag recover the framing: the rest of an abandoned frame's beats is
dropped until the next valid header, and the rest of an abandoned prior map
is dropped until the next flagged word. The list of due maps then decides
each search (see Coarse map and prior map). A frame whose map was lost or
never made runs on its default seed and sends its own coarse map, and every
later frame takes its map once the loop has brought it, with one pair or
several, after a reset at any point and after a dropped header.

Memory clocks
-------------

Each macro's clock pin has a clock gate of its own, which passes the clock
only in a cycle in which the macro is enabled (each port of the seed store
apart). While its clock is stopped, a macro keeps the read data of its last
access on its outputs, since they change only at a clock edge. The row store
and the seed store use this. A bank whose outputs hold the window word that
a beat needs is not read again, nor is the seed-store word that the last
read left on the read port. The row store tracks, for each set-A bank, the
address of the data on its outputs, and the seed store the word on its read port. A
write to that bank or word, and the reset, clear the entry. Every other use
of read data is in the cycle after the read, as before.

In the stall's cycle no macro is enabled, so no macro clock runs. The data of
a read issued in the cycle before the stall stay on the macro's outputs until
the next stage takes them after the stall, and kept data stay there too.
None of this is seen at the ports. In scan shift (``scan_en`` high) the gates
pass the clock, and the tracked entries are meaningless until the next reset.

Collisions
----------

========================================  ==========================================
Where requests meet                       Outcome
========================================  ==========================================
Row-store bank, read and write            never in one bank of one set in one cycle:
                                          set A takes the arriving word, set B the
                                          one before it, and reads use the other set
Seed store, read and write of one word    never in one cycle; the band-base source
                                          waits a cycle (no effect at the ports)
Seed store, write to the word whose read  the kept data are dropped, and the next
data the read port keeps                  request for that word reads it again
Row-store set-A bank, write to a bank     the kept data are dropped, and the next
whose read data are kept                  window word from that bank is read again
Prior band, prior write and warper read   the warper's read goes first and the write
                                          waits; the warper never reads a slot that a
                                          write may change, so the order is free
East or north output full                 the stall holds every stage; no result
                                          is dropped or repeated
A transfer at E_a (last edge before the   taken or sent normally, then abandoned
registered reset)                         with the frame
A beat offered in the cycle after E_b     not taken (``desc_ready`` is low); it is
                                          taken later as usual
========================================  ==========================================

Timing at the ports
-------------------

=======================  ===========================================
Figure                   Value
=======================  ===========================================
Latency                  a beat's results leave within 12 cycles of
                         its arrival when nothing stalls (level-2
                         pass-3 beats; arrival and departure edges)
Throughput               one descriptor beat a cycle, except at the
                         waits under Descriptor rate
Stall                    the engine stops taking and sending one
                         cycle after the input runs dry or an output
                         backs up. An output counts as backed up
                         when its buffer (three beats east, two
                         north) would be full if no word left it in
                         that cycle. While stalled, no beat enters an output
                         buffer, and the output buffers still send
                         what they hold. The input buffer can still
                         take beats until it holds two, and between
                         frames it goes on dropping beats that are
                         not a valid header
Scan                     8 chains, ``scan_in[i]`` to ``scan_out[i]``;
                         the chains invert (see the specification)
=======================  ===========================================

For the 0.750 ns grade the logic behind ``desc_valid``, ``cmap_ready``,
``prior_valid`` and ``disp_ready`` was rebuilt so that each input reaches a
few registers beside its pin (Helmond-DRE specification, Speed grade). The
buffers keep their depths and their full flags, and every port shows the
same values in the same cycles as in release 2.3: the handshakes, the stall
and the latency are unchanged, and a neighbour sees no difference.

Descriptor rate
---------------

The engine takes a descriptor beat only when the band base for it is ready,
or will be by the time the beat issues (Helmond-DRE specification, Band-base
source). ``desc_ready`` therefore falls before a beat whose base must wait.

At full rate, with a beat offered in every cycle and ``disp_ready`` and
``cmap_ready`` high in every cycle, every beat of pass 0 of level-2 rows
4r+1 and 4r+3 and of level-1 row 2r+1 finds ``desc_ready`` high, at every
width. These rows read pass-3 medians of a row finished a whole row
earlier, and no output backs up while they are sent, so they never wait.
Any other beat can find ``desc_ready`` low at full rate. The waits come
from these causes:

==========================================  ==========================================
Beats                                       What they wait for
==========================================  ==========================================
the first beat of pass 1, 2 or 3 of a row   the medians of the pass before (short rows)
the first beat of pass 0 of level-1 row 2r  the pass-3 medians of the row that it
and of level-2 rows 4r and 4r+2             upsamples, which was sent just before it
                                            (short rows)
level-0 pass 0                              the warper's seeds, at the frame's start
                                            and while prior rows arrive
level-0 pass 3 and level-1 row 2r           the stall of the coarse-map output, which
                                            sends two words a beat, and the medians
                                            that the stall delays (wide rows)
==========================================  ==========================================

Between frames the next header can find ``desc_ready`` low until the last
beat of the frame has issued.

For example, at 64x16 the first beat of passes 1 to 3 of each level-2 row
finds ``desc_ready`` low for 10 cycles, and the first beat of pass 0 of
level-2 row 4r+1 finds it high. Applying the median interlock to that beat
as well would hold it for 11 cycles, with the same results.
