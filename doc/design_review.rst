Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from a reading of both. Each
finding below has its failing case, the fix that the specification now
carries, and the test or run that covers it. Test names are the
testbench's runs (``+test=NAME``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Valid bits behind the data clock gates: a stage whose input is a
       bubble keeps its valid bit, so at the end of a frame the east port
       repeats the last beat for about 1,100 cycles, and reset cannot clear
       state behind a closed gate.
     - high
     - Only data registers are gated (input valid and not stalled). Valid
       bits and control state are clocked whenever the pipeline is not
       stalled or reset is asserted. The SRAM holding registers have their
       own enable.
     - exact beat counts in every run, ``frame192``, reset runs, the
       four-state reset check
   * - 2
     - 12-cycle latency fails on frames narrower than 128: at 64 pixels a
       beat taken into the input buffer waits for its base and leaves about
       17 cycles after arrival.
     - high
     - A beat is taken only when its band base is ready or will be by the
       time it issues, so ``desc_ready`` falls ahead of a known wait.
     - ``latency`` on 64x16 and 1920x16, goal latency_cycles at most 12
   * - 3
     - A reset of the engine alone in mid-traffic leaves both input streams
       out of step: a held descriptor beat is decoded as a header and the
       prior stream is offset by the words already taken.
     - medium
     - The header carries a fixed pattern and the coarse map's word 0 a
       start-of-map flag and tag. After a reset the engine drops beats and
       words until it sees them. The restart rule for the neighbours is in
       the interface document.
     - ``reset_restart``, ``reset_held``
   * - 4
     - The handshake outputs keep their pre-reset values in the first cycle
       of the registered reset, so a beat taken then is lost in a buffer
       that is cleared at the same edge.
     - medium
     - The handshake outputs are forced low and pushes blocked from the
       first cycle of the registered reset. The minimum reset is four
       edges.
     - ``reset_min`` (minimum length, random start, a transfer offered in
       every reset cycle and in the first cycle after)
   * - 5
     - A pass-0 seed used as the band base gives results past 12 bits
       (seed 250 scores up to d = 265).
     - medium
     - Every seed is an integer disparity s and b = clampb(s).
     - ``edges`` (seeds 0 and 250, prior entries near 255)
   * - 6
     - 1.6:1 at 56% needs 9,300 um2 of cells, 0.186 um2 a cell, more than
       a usual ASAP7 mix gives.
     - medium
     - BAND is set by the cell count only. The outline is fixed at RTL
       freeze from the measured area, at the core height that the prior
       band needs and the ratio that follows.
     - the trial synthesis and placement records in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 7
     - Rounding the signed step q toward zero rounds negative ties up:
       b + j* = 20 with costs 20, 5, 22 gives 320 where the requirement
       gives 319, and the next band can move with the median.
     - medium
     - The result, not the step, is rounded to nearest with ties down:
       q = ceil((16N - D) / (2D)).
     - the model's test of the worked example, ``edges`` with pattern 2
       (exact-half ties of both signs counted above zero)
   * - 8
     - After a reset between a header and its map's word 0, the waiting
       word 0 of the old map carries the flag and is taken for the next
       frame, so every later frame gets the map of the frame before.
     - high
     - Word 0 of a map carries an 8-bit tag. The header names its own
       map's tag and the prior's tag. An older map is dropped, and for a
       newer one the frame runs on the default seed while the map waits.
     - ``reset_held`` (reset after a header, before its map), ``edges``
       (older and newer maps)
   * - 9
     - The disparity output has no frame marker, so after an engine reset
       the post-filter splits every later frame at the wrong place.
     - high
     - Every frame starts on the east port with one beat whose bits 95:1
       are all ones, which no result can equal (bit 0 is the prior flag
       from release 1.2).
     - every run checks the frame-start beat, ``reset_restart`` and
       ``reset_held`` check it after the reset
   * - 10
     - A 32-bit header marker can be matched by descriptor data while the
       engine hunts after a reset, about once in 2,800 resets.
     - medium
     - All 267 unused header bits follow a fixed pattern that is matched
       in full, together with the size fields, on every header. A beat
       that fails is dropped and the search goes on.
     - ``edges`` (headers with one wrong pattern bit and with a bad size
       are dropped)

Review of the SRAM clock gates
------------------------------

Release 2.1 gates each SRAM clock and reads no word that a stopped macro
still holds, which changes the plan's rule that the design never uses read
data past the cycle after the read. A reader with no part in the change
worked the stall, pass and frame boundaries, reset, scan and the random
start states through the RTL, planted 17 mistakes in copies of it and ran
the testbench on each. No functional fault was found. The findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - The stall holding registers (832 bits behind the row store, 12
       behind the warper) hold nothing: no macro clock runs in a stall, so
       the outputs keep the data. With them bypassed every run passes,
       where release 2.0's RTL fails five.
     - low
     - Both are removed (specification, Memories).
     - every run, with stalls in ``frame192``, ``b2b`` and ``workload``
   * - 12
     - Set B is written between any two reads of one bank, so its read
       tracking never hits (0 of 58,495 set-B reads on the workload) and
       a mistake in it cannot be seen.
     - low
     - The set-B tracking is removed.
     - none needed
   * - 13
     - With the gate moved beside its SRAM pin, the specification's claim
       that the SRAMs are clocked ahead of the registers that write them
       did not hold: SRAM pins came 37 ps before to 77 ps after the mean
       register arrival, and hold buffers into SRAM pins doubled.
     - low
     - The gate now stands at the tap net with a BUFx24 behind it
       (specification, Clock tree). In R24 the SRAM pins come 65 ps
       before to 34 ps after the mean register arrival, and the integration
       notes give each pin's arrival.
     - ``check-clock-slew``, ``report-hold`` in ``make signoff``
   * - 14
     - The testbench sees some mistakes in the seed-store reuse thinly: an
       invalidation that compares the write's word with the requested word,
       or acts only on lane 0, passes every run. Only 26 invalidations in
       all runs change the value that a reuse takes.
     - medium
     - None in the RTL, which keeps the plain rule (any write to the kept
       word clears it). A bench of the band-base source alone writes to the
       kept word in each lane and to the words beside it, asks for the kept
       word in the next cycle and the one after, with a stall between and a
       reset in the middle, and checks every base against a reference of the
       seed store (verification plan, Seed-store reuse). It fails on both
       mistakes, which the nine runs still pass.
     - the bench ``dre_seed_reuse_tb`` (seeds 1 and 2, counted by the
       coverage and mutant checks), and ``check-seed-reuse`` in ``make ci``
       and ``make signoff``, which plants both mistakes

Review of the SRAM clock feed
-----------------------------

Release 2.2 feeds each SRAM clock gate from the register tree by a buffer of
its own at a tap chosen by arrival, walks the scan chains from later to
earlier clock leaves, and repairs hold once, in the ECO stage, only at ends
that miss the margin. A reader with no part in the change worked the
corners, both modes, the gates' enables, the seed store's two clocks, the
tap choice and the ECO stage through trial A12's layout, with timing
sessions one corner at a time and both together, and reran A12's ECO stage
on copies of its routed database. The sign-off command was not run on A12.
No check failed on A12. The findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - The ECO stage's hold repair kept no setup margin: its buffers took
       the worst setup slack at the slow corner from 15.3 to 8.2 ps, past
       the 5 ps that the specification allowed, on ``cmap_ready`` into a
       coarse-map word register.
     - medium
     - The hold repair keeps the ECO stage's 10 ps setup margin. A13 ends
       at +12.9 ps (specification, Clock tree).
     - the ECO stage's ``changes.rpt``, sign-off timing (R25)
   * - 16
     - The specification said that every step of a chain between clock
       leaves goes to an earlier clock. Leaves within 5 ps are walked by
       distance, so 203 of A12's 410 steps went to a later clock, 6 of
       them by more than 5 ps (36 in R24), the worst by 9.1 ps.
     - low
     - The text is corrected. The order removes the large steps only.
     - hold timing of the scan inputs in every sign-off run
   * - 17
     - The tap choice could count the feed's own tap as a move, never
       lowered a net's count when a feed left it, ran every pass when
       nothing moved, put the best feeds back without measuring them, and
       took the clock port's own net as a tap. Four SRAMs stayed 15 to
       26.5 ps after their aims.
     - low
     - The present tap is skipped, counts follow the moves, the passes stop
       when no feed moves, the port's net is left out, and the stage fails
       if an SRAM clock ends after the mean arrival at its writers. The
       misses remain where no earlier tap lies within reach.
     - ``FLW-0062`` and ``FLW-0068`` in the tree stage's log, and
       ``make report-sram-clocks``
   * - 18
     - The specification gave a 60 ps slew target where the tree is built
       to 50 ps, and said the aim is met within 30 ps, which holds only on
       the tree stage's estimated wires.
     - low
     - The text is corrected.
     - none needed

Checked and found sound: the feeds hang on a chain of single buffers at the
top of the tree, so their load delays every register alike (spread of flop
arrivals 14.1 ps at the fast corner against 18.4 ps in R24); hold into the
SRAM inputs is at least 7.7 ps at the fast corner and setup at least
79.7 ps at the slow corner, the same in the shift mode; the SRAM gates'
enables keep at least 35.6 ps of setup; the seed store's two clocks arrive
within 0.1 ps of each other and the register file has no check between
them; the chains are 3.4% longer than in R24 and cross the die no more
often; the eleven feed nets carry 103 fF, under 0.1 mW by hand estimate.


Review of the weak-match marking
--------------------------------

Release 2.3 adds a cost limit to the header and marks weak matches on the
east port. A reader with no part in the change read the requirements and
the changed specification and interface document (commit 695cabd), before
the change's RTL stood, and worked the limit's path from the header to the
east buffer, frame changes with results in flight, resets, the stall and
the code against the frame-start rule, checking claims about the existing
design in the RTL. Nothing was simulated. The findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The model rejected a header with cost_limit 5 (word 3 = 0x058FA3AC)
       as a pattern miss, the bench's header check kept the old word-3
       field mask, and all 31 frames of the nine cases carry no limit, so
       a fault in the compare, the copy's load or the substitution would go
       unseen.
     - medium
     - The model and the bench take the field and its rule, and three runs
       set limits: a 192x120 frame with a limit, back-to-back frames whose
       limits differ with an illegal header among them, and a reset with a
       limit in force.
     - the model's own tests, ``frame192_limit``, ``limits_b2b``,
       ``reset_limit``, and the mutant check
   * - 20
     - The specification said that a frame's first beat never reaches the
       east port. It makes the east buffer send the frame-start beat, and
       its marks come from the frame before. Were the code put into every
       push, a frame with no limit after one with L = 0 could start with
       0xFF1 in a field, and the post-filter would miss its start.
     - low
     - The text says that the frame-start beat is built without marks, as
       the east buffer does.
     - ``limits_b2b``, whose frame-start beats after a limited frame are
       checked bit for bit
   * - 21
     - The specification named the first beat only by "tag bit 0", which it
       never defines.
     - low
     - The beat is named (level-0 row 0, pass 0, group 0).
     - none needed
   * - 22
     - The next header can be taken three cycles after a frame's last beat
       issues, six cycles before that beat reaches the east buffer, not
       about ten.
     - low
     - The figure is corrected. The conclusion, that ``limit_q`` cannot
       serve the results directly, stands.
     - ``limits_b2b``, which fails unless each next header crosses the
       port before the last east beat of the frame before it
   * - 23
     - A reset just after the next header is taken drops the last results
       of the frame before, and the documents read as if those results still
       leave. At full rate a reset whose first edge is the header's transfer
       edge or the edge after it drops all 8 beats of a 64x16 frame's last
       row, and one two edges later drops 7.
     - low
     - The interface document's Reset and the specification's Reset say
       that every result inside the engine is dropped. The behaviour is
       release 2.2's.
     - ``reset_header``, a minimum reset at each edge from the header's
       transfer until one east beat of the frame before is left to leave
   * - 24
     - The integration notes told the front end nothing of cost_limit and
       the post-filter nothing of 0xFF1, so a post-filter built to release
       2.2's notes would read the code as disparity 255.0625.
     - low
     - The notes give both.
     - none needed

Checked and found sound: every release 2.2 header (all 31 case frames)
is still taken and sets 60, which no cost exceeds; every value from 33 to
255 but 0x3C is illegal, including 0x40 to 0x60 and 0x7C, whose low six
bits alone would pass; with frames of 64x16 back to back and limits 0 then
32, the last beat of the first frame is marked at the end of c + 6 and the
second frame's copy loads at c + 11 at the earliest; a stall while the
first beat stands in S5 delays the copy's load and the S6 edge alike; no
result leaves between a reset and the copy's load by the next frame; the
code never meets a result (at most 0xFF0) or the frame-start rule; the
medians, seeds and coarse map take the unmarked results; the latency stays
at 11 cycles and the flop count at 36.

Faults found after release 2.5
------------------------------

Two faults were found in release 2.5 by working concrete streams through
the documents and the RTL: the prior search could stop the engine for good,
and the switching of ``scan_en`` was timed in neither sign-off mode.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The search ended only on the named map or on one whose tag read
       newer, and dropped every map whose tag read older. One pair, a reset
       in a frame that has taken its map, neither stream restarted: the next
       frame names the abandoned frame's map, which never comes, and the
       engine takes nothing on any port again. The same happens after a
       dropped header, whose frame's map the next frame names. With three
       pairs the tags of different pairs compare at random, so after a
       reset the search drops the map that the next pair needs, and no
       frame takes its map again.
     - high
     - A list of the maps due from the loop, the tags of the last twelve
       frames since the reset, decides each flagged word: dropped when the
       named map is still due, otherwise left for a later frame, and the
       frame runs on its default seed. With nothing due, the first search
       after a reset gives up after 1,024 cycles without a word. The
       interface document (Coarse map and prior map, Reset), the
       integration notes (Neighbours), the model and the specification
       (Warper and prior band) carry the rule.
     - the model's own tests, ``loop_one_pair``,
       ``loop_one_pair_restart``, ``loop_dropped_header``, ``loop_pairs``,
       ``loop_pairs_held``, ``edges``, ``reset_held``
   * - 26
     - Shift mode held ``scan_en`` at 1 and the functional mode at 0, and
       the layout dropped its setup paths, so no sign-off mode timed a path
       from ``scan_en`` to a scan enable or a clock gate's test enable. A
       netlist change that slowed its tree, or broke its hold at the turn
       from shift to capture, passed every check.
     - medium
     - Shift mode times ``scan_en`` as a port, with its 2.5 ns budget, at
       both corners. The constraints README says so.
     - sign-off timing of the shift mode
