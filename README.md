# Helmond-DRE

Helmond-DRE is the temporal stereo depth refinement engine of the perception
SoC. One engine serves ten 1920x1200 camera pairs at 60 frames per second.
It scores a band of 16 disparities around a seed for every pixel over three
pyramid levels and four passes, fits each minimum to 1/16 of a pixel, and
seeds the next frame from a coarse map of this one. The block is a flat ASAP7
hard macro at 1.2 GHz (0.833 ns at SS, 0.63 V, 100 C) with about 41,600
cells and ten SRAM macros, and draws about 104 mW on its workload.

![Routed layout](runs/route.png)

The picture is the routed layout of run R25, release 2.2's layout (north
up; row-store banks along the north and south edges, prior band at the east
edge, comparators in the centre band).

Releases:

| Release | Commit | Tag | Grade | What it is | Record |
|---|---|---|---|---|---|
| 2.2 | 599c915 | `v2.2` | 1.2 GHz | release 2.1's function, die and pins in a new layout: SRAM clocks fed ahead of their writers, 211 hold buffers, the final netlist proved equal to the RTL | `runs/release_2_2.rst` |
| 2.1 | 40c2aa1 | `v2.1` | 1.2 GHz | release 2.0's function, die and pins at 105 mW: a clock gate on each SRAM clock pin, no re-read of a word that a stopped macro still holds | `runs/release_2_1.rst` |
| 2.0 | 36eb30b | `v2.0` | 1.2 GHz | release 1.2's function at 0.833 ns in release 1.2's die and pins: a registered prior port, ready ports off the stall, a new layout | `runs/release_2_0.rst` |
| 1.2 | bedb006 | `v1.2` | 1.0 GHz | release 1.1 with bit 0 of the frame-start beat as the prior flag, a metal-only ECO | `runs/release_1_2.rst` |
| 1.1 | 31f4a8a | `v1.1` | 1.0 GHz | layout of run S6 (delay cells on the input ports, BUFx24 at the SRAM clock pins, spare cells) | `runs/release_1_1.rst` |
| 1.0 | 9bebad3 | `v1.0` | 1.0 GHz | first sign-off, layout of run S3 | `runs/release_1_0.rst` |

Release 2.2 keeps release 2.1's function, RTL, die, pins and every limit
of the specification, and both goals (period at most 0.833 ns, workload
power at most 110 mW). Its layout is new from the clock tree on. Each SRAM
clock gate is fed from the register tree at a tap chosen by arrival, so
that every SRAM clock comes before the registers that write it; the scan
chains are walked from later to earlier clock leaves; and hold is repaired
once, on extracted wires, and only where it misses the margin
(specification, Clock tree). The hold buffers fell from 1,851 to 211 and
the worst clock pin from 58.3 to 48.9 ps (`runs/clock_hold_trials.rst`).
The equivalence checker now proves the placed netlist equal to the RTL in
the landing checks and the final netlist at sign-off (`tools/README.rst`),
and a bench of its own tests the seed-store read reuse
(verification plan, Seed-store reuse). `make release-2.1` rebuilds release
2.1 from its commit, in `build/release-2.1`, with its hand-off views, as the
start of release 2.2's frozen check and the reference of the views report.

Release 2.1 keeps release 2.0's function, die, pins and every limit of the
specification, and adds the workload power goal of at most 110 mW. The
SRAM views charge their clock-pin energy at every edge, so each SRAM clock
pin now has a clock gate of its own that runs only in cycles with an
access, the row store and the seed store read no word that a stopped macro
still holds on its outputs, and the stall holding registers, which the
gates made redundant, are gone (specification, Memories and Power;
interface document, Memory clocks). Power fell from 124.0 to 105.0 mW at
the same slack (`runs/power_trials.rst`).

Release 2.0 keeps release 1.2's function, die, pins (name, layer, shape,
place and edge order), macros and every limit of the specification but the
clock. Its RTL differs in two places, each because a port could not meet its
budget at 0.833 ns (specification, Speed grade): the north prior input goes
straight into a port register, and the output buffers' full flags no longer
depend on the ready ports. The prior search now looks at one word in three
cycles, and the east buffer holds three beats (interface document, Coarse
map and prior map). `make release-2.0` rebuilds release 2.0 from its
commit in the history, in `build/release-2.0`, with its hand-off views, as
the start of release 2.1's frozen check, and
`make release-1.2` rebuilds release 1.2 (with release 1.1 as its base) in
`build/release-1.2`, with the hand-off views of both. Each fails plainly
where its commit is missing from the clone, as in a shallow one.

## Targets and results

Release 2.2's figures are from run R25 (`runs/signoff_r25.rst`) and release
2.1's from run R24 (`runs/signoff_r24.rst`), the recording sign-offs of the
layouts that the release runs rebuilt. Slack, power and drop through the SRAMs
rest on their typical-only views and are estimates.

| Target | Specification | Release 2.2 | Release 2.1 | Status |
|---|---|---|---|---|
| Clock, SS | 0.833 ns (2.x), 1.0 ns (1.x) | 0.833 ns, judged as a goal | 0.833 ns | met |
| Workload power, typical corner | at most 110 mW (2.1 on) | 104.27 mW, judged as a goal | 105.0 mW | met, estimate |
| Setup at SS, 30 ps uncertainty, 5% OCV | no violation | +17.6 ps | +19.9 ps | met |
| Hold at FF and SS, 8 ps uncertainty | no violation | +5.7 ps (FF), +19.6 ps (SS) | +7.3, +24.7 ps | met |
| Scan shift mode, 100 MHz | no violation | +7.09 ns setup | +7.10 ns | met |
| Clock-pin slew, SS and FF | at most 60 ps | 48.9 ps (SS), 43.1 ps (FF) | 58.3, 51.3 ps | met |
| Frame cycles, 1920x48 workload | at most 66,000 | 62,347 | 62,347 | met |
| Full 1920x1200 frame | at most 1.65 M | 1,531,147 (`make frame-full`) | 1,531,147 | met |
| Latency, arrival to departure | at most 12 cycles | 11 | 11 | met |
| Bit-exact against the model | every beat | nine runs pass on the RTL and the synthesized and final netlists | same | met |
| Equivalence with the RTL | proof in CI and at sign-off | placed and final netlists proved, 26 s and 25 s | none run | met |
| Interface of release 2.1 | same die and pins | `frozen`: ports, pins, pin order, outline unchanged; LEF byte for byte release 2.1's | against release 2.0 | met |
| Cells | about 50,000 (ceiling 100,000) | 41,630 synthesized, 48,854 placed | 41,630, 50,279 | met, below plan |
| Hold buffers | none asked | 211 | 1,851 | |
| Utilization | 56% | 56.7% routed | 57.1% | met |
| Outline | die at most 43,605 um2 | 253.53 x 171.99 um, 43,604.6 um2 | same | met |
| SLVT share | at most 35% of cells | 9.8% of the routed netlist | 9.4% | met |
| Signal layers | M1 to M7 | M2 to M7 | same | met |
| Static IR drop | 2% per rail | 0.92% VDD, 1.13% VSS | 0.93%, 1.07% | met |
| DRC, LVS | no class beyond a stock block's | no marker, LVS clean | same | met |
| Coverage | 90% lines and branches | 99.7% lines, 100% branches | same | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | same | met |
| Timing model against the block | within 3 ps a port | 1.96 ps at most | 2.09 ps | met |

## Status

Signed off: releases 1.0 (9bebad3), 1.1 (31f4a8a) and 1.2 (bedb006) at
1.0 GHz, release 2.0 (36eb30b) at 1.2 GHz, release 2.1 (40c2aa1) at
1.2 GHz and 105.0 mW, and release 2.2 (599c915) at 1.2 GHz and 104.3 mW,
each with SIGNOFF PASS under the release bars from a clean checkout and
every own check passing. Release 2.2's run gave 31 checks passing, `frozen`
on release 2.1's ports, pins, pin order and outline, both goals (period at
most 0.833 ns, workload power at most 110 mW), `faults` 5 of 5 and `record`
16 of 16 against run R25, and the equivalence checker proved its final
netlist equal to the RTL (`runs/release_2_2.rst`). `signoff/pending` is
empty.

The figures in this README come from commit d4c3a11 (run R25) for release
2.2 and 2e3b919 (run R24) for release 2.1.

Still open, and not judged by the sign-off command: the DRC deck ran on a
sample of 94 of the die's 468 windows; the SRAM views are typical only, so
power, drop and slack through the macros are estimates; the `rtl` check
rests 86 of its 27,826 compare points (registers of the prior warper and
the correlator) on random cycles, although the equivalence checker proves
the whole final netlist equal to the RTL; that checker ends a netlist that
differs from the RTL undecided at its time budget rather than with a
difference, so a failure does not point at its cause, and both proofs hold
with `scan_en` at 0 only; three mutant survivors, which the verification
document (Mutants) argues change no output, one of them the read reuse held
off, which only raises the power; hold at the fast corner fell to +5.7 ps,
since hold is no longer padded past the 7.5 ps margin of the ECO stage,
whose timer reads 1.9 ps more than the sign-off command on that path; the
`prior_data` inputs still take 136 hold buffers, because their 550 ps
budget leaves no room for a delay cell, and the `cmap_ready` class grew
from 5 to 12 (`runs/clock_hold_trials.rst`); the SRAM clock taps miss their
aim by up to 27 ps on the clock tree stage's estimate, where no earlier tap
lies within reach; the seed-store reuse bench drives the band-base source
alone, so a wiring mistake between it and the top would not show there;
the fourth entry of the band-base queue cannot be reached by the nine runs;
clearing the prior flag at reset cannot be seen at the ports; the Liberty
views' changes against release 2.1 are traced by class of arc, not table
point by table point; and the cell HB4xp67 at the west inputs and the
fillers FILLERxp5 come from the platform's list of cells not to use, for the
reason that the specification (Port timing) gives from the Liberty.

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
clock insertion delay), rebuilds release 2.1 by `make release-2.1` for the
frozen check, runs the sign-off command and our own checks on the final
layout, among them the proof that the final netlist equals the RTL (`make
eq-final`), the hold buffers by class (`make report-hold`), each SRAM
clock's arrival against its writers and readers (`make
report-sram-clocks`), the report on the views against release 2.1's and the
power table (`make power-table`). It takes about 50 minutes. Other targets:
`make eq-place`, `make power-table`, `make release-2.1`, `make
release-2.0`, `make release-1.2`, `make pin-list`, `make report-views`,
`make bench-netlist`, `make synth`, `make place`, `make route`, `make eco`,
`make handoff`, `make frame-full`, `make check-seed-reuse`, and `python3
tests/cases/make_cases.py`, which regenerates the cases and their expected
streams with the model.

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
