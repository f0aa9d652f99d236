# Helmond-DRE

Helmond-DRE is the temporal stereo depth refinement engine of the perception
SoC. One engine serves ten 1920x1200 camera pairs at 60 frames per second.
It scores a band of 16 disparities around a seed for every pixel over three
pyramid levels and four passes, fits each minimum to 1/16 of a pixel, and
seeds the next frame from a coarse map of this one. A frame's header may set
a cost limit, and each result whose best match is weaker is then sent as a
marking code for the post-filter to fill. The block is a flat ASAP7 hard
macro with about 43,100 cells and ten SRAM macros. Release 2.6, the last
signed off, runs at 1.33 GHz (0.750 ns at SS, 0.63 V, 100 C), enough for
twelve camera pairs, and draws about 114 mW on its workload. It is release
2.5's grade, die and pins with two faults mended: the prior loop now
recovers by itself after a reset or a dropped header, and the shift mode
times the switching of `scan_en`.

![Routed layout](runs/route_r30.png)

The picture is the routed layout of run R30, release 2.6's layout (north
up; row-store banks along the north and south edges, prior band at the east
edge, comparators in the centre band).

Releases:

| Release | Commit | Tag | Grade | What it is | Record |
|---|---|---|---|---|---|
| 2.6 | f553deb | `v2.6` | 1.33 GHz | release 2.5's grade, die and pins with the prior loop's recovery after a reset or a dropped header, and `scan_en` timed in shift mode | `runs/release_2_6.rst` |
| 2.5 | 9c3c212 | `v2.5` | 1.33 GHz | release 2.4's function, grade, die and pins with its open items closed: a three-entry band-base queue, the north registers on a branch of the clock entry, three more bench runs | `runs/release_2_5.rst` |
| 2.4 | b3f2bef | `v2.4` | 1.33 GHz | release 2.3's function, die and pins at 0.750 ns: registers at the north pins with clock feeds of their own, an SLVT clock tree | `runs/release_2_4.rst` |
| 2.3 | 637a865 | `v2.3` | 1.2 GHz | release 2.2's die and pins with the weak-match marking: a cost limit in the header, the code 0xFF1 on the east port | `runs/release_2_3.rst` |
| 2.2 | 599c915 | `v2.2` | 1.2 GHz | release 2.1's function, die and pins in a new layout: SRAM clocks fed ahead of their writers, 211 hold buffers, the final netlist proved equal to the RTL | `runs/release_2_2.rst` |
| 2.1 | 40c2aa1 | `v2.1` | 1.2 GHz | release 2.0's function, die and pins at 105 mW: a clock gate on each SRAM clock pin, no re-read of a word that a stopped macro still holds | `runs/release_2_1.rst` |
| 2.0 | 36eb30b | `v2.0` | 1.2 GHz | release 1.2's function at 0.833 ns in release 1.2's die and pins: a registered prior port, ready ports off the stall, a new layout | `runs/release_2_0.rst` |
| 1.2 | bedb006 | `v1.2` | 1.0 GHz | release 1.1 with bit 0 of the frame-start beat as the prior flag, a metal-only ECO | `runs/release_1_2.rst` |
| 1.1 | 31f4a8a | `v1.1` | 1.0 GHz | layout of run S6 (delay cells on the input ports, BUFx24 at the SRAM clock pins, spare cells) | `runs/release_1_1.rst` |
| 1.0 | 9bebad3 | `v1.0` | 1.0 GHz | first sign-off, layout of run S3 | `runs/release_1_0.rst` |

Release 2.6 mends two faults of release 2.5. Its prior search could stop
the engine for good: after a reset of the engine alone, with neither stream
restarted, or after a dropped header, the next frame named a map that the
fabric could never send, and with several camera pairs the search dropped
maps that other pairs needed. The engine now keeps a list of the maps due
from the fabric's loop, the tags of the last twelve frames since the reset,
and judges every map that it meets by it: a map is dropped only while the
one named is still due, otherwise it waits for a later frame and the frame
runs on its default seed, and the first search after a reset gives up after
1,024 cycles when nothing is due (interface document, Coarse map and prior
map; design review, finding 25). Five bench runs (`loop_one_pair`,
`loop_one_pair_restart`, `loop_dropped_header`, `loop_pairs`,
`loop_pairs_held`) work the failing cases through and fail on release
2.5's RTL. The shift mode's constraints no longer hold `scan_en` at 1, so
sign-off times its switching to every scan enable and clock-gate test
enable against its 2.5 ns budget at both corners (finding 26). Every other
behaviour at the ports is release 2.5's. The layout is new from synthesis
on, with release 2.5's flow unchanged (`runs/signoff_r30.rst`). Its eight
scan chains hold 1,077 flops each and every chain's output is now inverted,
so test programs must be regenerated from the new chain file (integration
notes, Scan). `make
release-2.5` rebuilds release 2.5 from its commit, in `build/release-2.5`,
as the start of the frozen check and the reference of the views report.

Release 2.5 keeps release 2.4's ports cycle for cycle, its grade and its
die and pins (the LEF is byte for byte release 2.4's), and closes what
release 2.4 left open. The band-base queue has three entries, the most that
the source's admission rule and the input buffer's request rule let it
hold, and the RTL asserts it (specification, Band-base source). Three more
bench runs cover a reset between a frame's next header and its last east
beat (design review, finding 23), the band writer's staging and the
descriptor rate at full speed (interface document, Descriptor rate), and
they run on the gate netlists as well (`make bench-netlist-extra`). The
north port registers take their clock from a branch of the clock entry, a
chain of the tree's own buffers, with aims at both corners that the
hand-off's insertion report holds them to, and the ECO stage tunes the
north feeds and the port paths on extracted wires. The SRAM clock feeds
have a repeater halfway, and the west delay cells stay at their pins
(`runs/north_clock_trials.rst`; specification, Clock tree).

Release 2.4 runs release 2.3's function at 0.750 ns in release 2.3's die
and pins, as a drop-in for release 2.3: the LEF is byte for byte release
2.3's, and every port behaves cycle for cycle as before (interface
document). The RTL behind the ports is rebuilt so that each late input
reaches a few registers beside its pin: `desc_valid` and `prior_valid`
select last, the coarse-map word sits in two slots behind four select
copies, and the east buffer is a ring of three entries read through a
pointer. The layout holds the port registers at their pins, gives the
north ones a clock feed buffer each, and builds the clock tree from SLVT
buffers (specification, Speed grade; `runs/grade_133_trials.rst`). The
Liberty models are written with a false path from `scan_en` in place of its
case analysis, because with the case analysis the model writer read
`cmap_ready`'s hold 5.1 ps off the block.

Release 2.3 adds the weak-match marking to release 2.2. Header word 3,
bits 31:24, holds the frame's cost limit L (0 to 32), or 0x3C, the header
pattern's own value, for none. With a limit, every result on the east port
whose best cost is above L leaves as 0xFF1, above every result, in place of
its 8.4 value; medians, seeds, the coarse map and the frame-start beat are
unchanged, and a release 2.2 stream gives release 2.2's output bit for bit
(interface document, Weak matches). The limit travels with its frame
through the pipeline, so results still in flight when the next header is
taken keep their own frame's limit (specification, Weak-match marks). The
change was reviewed before its RTL (design review, findings 19 to 24), and
three new bench runs cover it. The prior input buffer's read is now defined
at every index, so the equivalence proofs run with no accepted unknown. The
ECO stage repairs hold to 10.6 ps, the 7.5 ps aim plus the largest
difference found between its timer and the sign-off command's, and
placement keeps the west inputs' delay cells at their pins, where the block's
timing model follows them (`runs/weak_marks_layout.rst`). The die, pins and
LEF are release 2.2's.

Release 2.2 keeps release 2.1's function, RTL, die and pins in a new layout
from the clock tree on: each SRAM clock gate is fed from the register tree
at a tap chosen by arrival, the scan chains are walked from later to
earlier clock leaves, and hold is repaired once, after routing
(`runs/clock_hold_trials.rst`). Release 2.1 added the workload power goal
of at most 110 mW, with a clock gate on each SRAM clock pin and no re-read
of a word that a stopped macro still holds (`runs/power_trials.rst`).
Release 2.0 ran release 1.2's function at 0.833 ns in release 1.2's die and
pins, with a registered prior port and output full flags off the ready
ports (specification, Speed grade). `make release-2.4`, `make release-2.3`, `make release-2.2`,
`make release-2.1`, `make release-2.0` and `make release-1.2` rebuild those
releases; each fails plainly where its commit is missing from the clone, as
in a shallow one.

## Targets and results

Release 2.6's figures are from run R30 of commit d9fba3a
(`runs/signoff_r30.rst`) and release 2.5's from run R29 of commit ce06fde
(`runs/signoff_r29.rst`), the recording sign-offs of the layouts that the
release runs rebuilt. Slack, power and drop through the SRAMs rest on their
typical-only views and are estimates.

| Target | Specification | Release 2.6 (R30) | Release 2.5 (R29) | Status (release 2.6) |
|---|---|---|---|---|
| Clock, SS | 0.750 ns (2.4 to 2.6), 0.833 ns (2.0 to 2.3) | 0.750 ns, judged as a goal | 0.750 ns, judged as a goal | met |
| Workload power, typical corner | at most 120 mW (2.4 to 2.6), 110 mW (2.1 to 2.3) | 114.07 mW, judged as a goal | 114.26 mW | met, estimate |
| Setup at SS, 30 ps uncertainty, 5% OCV | no violation | +3.46 ps | +1.58 ps | met |
| Hold at FF and SS, 8 ps uncertainty | no violation | +0.40 ps (FF), +22.3 ps (SS) | +0.94 ps (FF), +11.1 ps (SS) | met, 30 north input ends under the 7.5 ps aim at FF |
| Scan shift mode, 100 MHz, 2.5 ns a port | no violation | +5.72 ns setup with `scan_en` timed, hold as in function | +7.14 ns with `scan_en` held at 1 | met |
| Clock-pin slew, SS and FF | at most 60 ps | 47.5 ps (SS), 42.6 ps (FF) | 47.0 ps (SS), 42.3 ps (FF) | met, 12 ps of margin |
| North registers against their aims | within 12 ps at SS and FF (layout settings) | 7.53 ps at most | 7.42 ps at most | met |
| Frame cycles, 1920x48 workload | at most 66,000 | 62,347 | 62,347 | met |
| Full 1920x1200 frame | at most 1.65 M | 1,531,147 (`make frame-full` in R30) | 1,531,147 | met |
| Latency, arrival to departure | at most 12 cycles | 11 | 11 | met |
| Bit-exact against the model | every beat | twelve runs pass on the RTL and the synthesized and final netlists; the eight extra runs on the RTL and, from three random starts and all ones, on both netlists | twelve runs, three extra runs | met |
| Prior loop after a reset or a dropped header | every frame runs, each takes its map once the loop brings it | five loop runs pass, and each fails on release 2.5's RTL | stops for good | met |
| Equivalence with the RTL | proof in CI and at sign-off | final netlist proved, 11 s, no accepted unknown; placed netlist in CI | final netlist proved, 15 s | met |
| Interface of the release before | same die and pins | `frozen` against release 2.5, 4 of 4; LEF byte for byte release 2.5's | `frozen` against release 2.4, 4 of 4 | met |
| Cells | about 50,000 (ceiling 100,000) | 43,111 synthesized, 48,898 final | 42,298, 49,221 | met, below plan |
| Cell area | none asked | 7,612 um2 | 7,653 um2 | |
| Hold buffers | none asked | 266 | 310 | |
| Utilization | 56% | 57.1% routed | 57.2% | met |
| Outline | die at most 43,605 um2 | 253.53 x 171.99 um, 43,604.6 um2 | same | met |
| SLVT share | at most 35% of cells | 13.4% of the final netlist | 14.3% | met |
| Signal layers | M1 to M7 | M2 to M7 | same | met |
| Static IR drop | 2% per rail | 1.13% VDD, 1.48% VSS | 0.97%, 1.36% | met |
| Clock skew, insertion (SS) | none asked | 28.5 ps, 256 ps | 21.5 ps, 267 ps | |
| DRC, LVS | no class beyond a stock block's | no marker, LVS clean | same | met |
| Coverage | 90% lines and branches | 100% lines, 100% branches | 100%, 100% | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20; with `--seed 7` 29 of 30, 20 of 20 | 29 of 30, 17 of 20 | met |
| Timing model against the block | within 3 ps a port | 2.27 ps at most | 2.27 ps at most | met |

## Status

Signed off: releases 1.0 (9bebad3), 1.1 (31f4a8a) and 1.2 (bedb006) at
1.0 GHz, release 2.0 (36eb30b) at 1.2 GHz, release 2.1 (40c2aa1) at
1.2 GHz and 105.0 mW, release 2.2 (599c915) at 1.2 GHz and 104.3 mW,
release 2.3 (637a865) at 1.2 GHz and 105.7 mW, release 2.4 (b3f2bef) at
1.33 GHz and 116.7 mW, release 2.5 (9c3c212) at 1.33 GHz and 114.3 mW, and
release 2.6 (f553deb) at 1.33 GHz and 114.1 mW, each with SIGNOFF PASS
under the release bars from a clean checkout and every own check passing
(`runs/release_2_6.rst`). Nothing is pending.

The figures in this README come from commit d9fba3a (run R30) for release
2.6 and ce06fde (run R29) for release 2.5.

Closed in release 2.6: the prior search that stopped the engine for good
after a reset of the engine alone or a dropped header, and dropped other
pairs' maps after a reset (design review, finding 25), now mended in the
RTL, the model and the interface document, with five loop runs that fail on
release 2.5's RTL; and the switching of `scan_en`, now timed by the shift
mode at both corners (+5.72 ns setup; finding 26). No ECO script or patch
of release 2.5 is left unused: release 2.5 had none outside the flow's own
ECO stage, which every build runs.

Still open in release 2.6, and not judged by the sign-off command:

- The north inputs keep thin margins, and the aim of every north end at
  7.5 ps of hold at the fast corner is not met: setup is +3.46 ps and 30 of
  the 70 north input ends lie under the aim, the least at +0.40 ps
  (`prior_data[34]`), against 57 in release 2.5. A north register has
  200 ps of the cycle and pays the 5% derates on about 250 ps of clock
  path, its own and the reference register's, and the ECO stage reads hold
  up to 5.2 ps better than sign-off (R30). Three attempts on release 2.5
  (release 2.4's positions on the branch, the ECO stage's port path tuning,
  hold mends at the margin) are recorded with their figures in
  `runs/north_clock_trials.rst`; the best, run N32, left 7 ends under the
  aim but failed the clock slew.
- The clock tree was not shortened. Its mean register path is nine stages,
  215 ps in cells (19 ps of it in the clock gates) and 45 ps in wire at the
  slow corner, from an entry at the north-east of the die whose pins are
  frozen (`runs/north_clock_trials.rst`).
- The ECO stage judges a north feed's move to another stage of the branch
  from the stages' arrivals, which missed by up to 11 ps, and its reading
  of a register against its aims differs from the hand-off's by about
  5 ps; the 12 ps tolerance allows for both.
- With the functional constraints' BUFx2 port drivers, our model check
  reads `prior_valid`'s hold at the fast corner at -1.52 ps on the flat
  block and -1.51 ps on the Liberty model, where the sign-off command reads
  +1.42 ps at the same end (`u_prior.ready_q`) (R30). The model check
  passes, since it compares the model with the flat block, and a top that
  times the block through the model with that driver sees the port miss
  hold by about 1.5 ps. Traced on this path: with the same Liberty files,
  parasitics, input slew and load, the layout tool's timer gives the
  AO33x2 SLVT cell's A2-to-Y fall 11.0 ps and the sign-off command's timer
  15.2 ps. The cell's Liberty holds several arcs between those pins under
  `when` conditions besides a default one, and the two timers choose
  differently among them. Which choice the kit intends was not settled, so
  the sign-off command's hold could be that much optimistic on such arcs;
  the layout tool's reading, the stricter, is the one the model carries.
  The arc gives 4.2 ps of the 2.9 ps difference, the reference register
  0.4 ps, and the sign-off command's own extraction takes 1.6 ps back
  (integration notes, `runs/signoff_r30.rst`).
- The Liberty models are written with a false path from `scan_en` instead
  of its case analysis; the model writer's behaviour with the case analysis
  was found by bisection and not traced inside the tool.
- The DRC deck ran on a sample of 94 of the die's 468 windows, and the SRAM
  views are typical only, so power, drop and slack through the macros are
  estimates.
- The `rtl` check rests 33 of its 28,414 compare points (prior warper
  registers) on random cycles, although the
  equivalence checker proves the whole final netlist equal to the RTL. That
  checker ends a netlist that differs from the RTL undecided at its time
  budget rather than with a difference, and both proofs hold with `scan_en`
  at 0 only.
- Mutant survivors are argued in the verification document (Mutants): three
  of the default draw and one of the draw with `--seed 7`, none of them
  shown to change an output. `reset_header` fails on the planted reset
  faults that it was tried on, but so do the older reset runs.
- The Liberty views' changes against release 2.5 were counted entry by
  entry and traced only on the coarse-map outputs, whose BUFx2 drivers
  (BUFx6f or BUFx3 in release 2.5) lower their max capacitance to 92.16 fF
  (integration notes).
- The loop runs use 64x16 frames at full rate and four-edge resets only. No
  run resets the engine while a word waits in the prior input buffer, fills
  the list of due maps (more than twelve frames between resets), or sends a
  map that arrives more than 1,024 cycles into a first search after a
  reset. At 64x16 the results show whether a map was taken, not which.
- The cell HB4xp67 at the west inputs and the fillers FILLERxp5 come from
  the platform's list of cells not to use, for the reason that the
  specification (Port timing) gives from the Liberty.
- The commit messages of 4ab7988 and a45215e name a message code of the
  layout tool.

## Running

The landing checks are one command:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the model's tests, the seed-store reuse bench on the RTL and on two
copies with a planted mistake, the synthesis, floorplan, power grid, scan
insertion and placement, our own floorplan check, the scan shift, the early
sign-off run, the proof that the placed netlist equals the RTL (`make
eq-place`, about half a minute) and the four-state reset check.

`make signoff` builds the level from a clean checkout to GDS and the
hand-off views (`build/dre/handoff`: GDS, LEF, Liberty at the slow and fast
corners, netlist, SPEF and the SDC of each mode, the scan chain file and the
clock insertion delay with the north registers against their aims),
rebuilds release 2.5 by `make release-2.5` for the frozen check, runs the
sign-off command and our own checks on the final layout, among them the
proof that the final netlist equals the RTL (`make eq-final`), the extra
bench's runs on the synthesized and final netlists (`make
bench-netlist-extra`), the hold buffers by class (`make report-hold`), each
SRAM clock's arrival against its writers and readers (`make
report-sram-clocks`), the report on the views against release 2.5's and the
power table (`make power-table`). It takes about an hour at four threads.
Other targets: `make eq-place`, `make power-table`, `make release-2.5`, `make release-2.4`,
`make release-2.3`, `make release-2.2`, `make release-2.1`, `make
release-2.0`, `make release-1.2`, `make pin-list`, `make report-views`,
`make bench-netlist`, `make bench-netlist-extra`, `make synth`, `make
place`, `make route`, `make eco`, `make handoff`, `make frame-full`, `make
check-seed-reuse`, `make check-clock-slew`, `make report-hold-ends`, and the
case generators in `tests/cases` (`make_cases.py`, `make_port_cases.py`,
`make_band_case.py`, `make_loop_cases.py`), which write the cases and their
expected streams with the model.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, Verilator, OpenROAD and
KLayout for pictures and the GDS merge, and Python 3 with NumPy and
pytest. `.ci/run` installs the Python packages.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `model/` | bit-exact reference model and the shared descriptor generator |
| `rtl/` | SystemVerilog, one module per file, top `dre` |
| `tb/` | self-checking testbench and the SRAM simulation models |
| `tests/` | the bench of the seed-store read reuse, on the band-base source alone |
| `tests/cases/` | generated cases and expected output streams, with their generator |
| `tests/faults/` | the bad inputs that the sign-off command plants for our own checks, and the reuse mistakes that `check-seed-reuse` plants |
| `constraints/` | SDC of the functional and shift modes, and the layout variant |
| `flow/` | layout stages and their settings, and release 1.2's pin list |
| `tools/` | tool-specific scripts and command lines, and which tool runs each step |
| `scripts/` | our own checks and small helpers |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records |
