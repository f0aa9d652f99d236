# Helmond-DRE

Helmond-DRE is the temporal stereo depth refinement engine of the perception
SoC. One engine serves eight 1920x1200 camera pairs at 60 frames per second.
It scores a band of 16 disparities around a seed for every pixel over three
pyramid levels and four passes, fits each minimum to 1/16 of a pixel, and
seeds the next frame from a coarse map of this one. The block is a flat ASAP7
hard macro at 1.0 GHz (SS, 0.63 V, 100 C) with about 44,000 cells and ten SRAM
macros.

![Routed layout](runs/route.png)

Releases, each with SIGNOFF PASS from `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout and every own check passing:

| Release | Commit | Tag | What it is | Record |
|---|---|---|---|---|
| 1.0 | 9bebad3 | `v1.0` | first sign-off, layout of run S3 | `runs/release_1_0.rst` |
| 1.1 | 31f4a8a | `v1.1` | layout of run S6 (delay cells on the input ports, BUFx24 at the SRAM clock pins, spare cells) | `runs/release_1_1.rst` |
| 1.2 | bedb006 | `v1.2` | release 1.1 with bit 0 of the frame-start beat as the prior flag, a metal-only ECO | `runs/release_1_2.rst` |

In release 1.2, bit 0 of the frame-start beat says whether the prior map
seeded the frame (`doc/interface.rst`, Disparity output). Release 1.2 was a
metal-only ECO on release 1.1; its RTL and bench changes, which it applied
as patches at build time, now stand in `rtl/` and `tb/` themselves, so that
`rtl/`, `tb/` and `design.json` on main describe release 1.2's design.
`make release-1.2` rebuilds release 1.2 (with release 1.1 as its base) from
its commit in the history, in `build/release-1.2`, with the hand-off views
of both; it fails plainly where the commit is missing from the clone.

Release 2.0, the 1.2 GHz grade for ten camera pairs, is in work on main:
release 1.2's function in release 1.2's outline and pins, closed at 0.833 ns
at the slow corner. Until it is signed off, the figures below are release
1.2's.

The picture is the routed layout of S6, which releases 1.1 and 1.2 share
cell for cell (north up; row-store banks along the north and south edges,
prior band at the east edge, comparators in the centre band). The wires
that release 1.2 changed are drawn in `runs/eco_masks.png`.

## Targets and results

Figures are from the release run of release 1.2 (`runs/release_1_2.rst`,
from a clean checkout of bedb006); its figures agree with those that run R12
wrote to `runs/signoff.csv` (`runs/signoff_r12.rst`). Release 1.1's are
those of its release run, equal to run S6's, and release 1.0's equal run
S3's. The RTL of the base is frozen at b543309. Slack, power and drop
through the SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Release 1.2 | Release 1.1 | Release 1.0 | Status |
|---|---|---|---|---|---|
| Setup at SS, 1.0 GHz, 30 ps uncertainty, 5% OCV | no violation | +65.2 ps | +64.1 ps | +62.7 ps | met |
| Hold at FF and SS, 8 ps uncertainty | no violation | +10.5 ps (FF), +26.6 ps (SS) | +10.5, +26.6 ps | +11.1, +27.4 ps | met |
| Scan shift mode, 100 MHz | no violation | +6.97 ns setup, +10.5 ps hold | same | +6.97 ns, +11.1 ps | met |
| Clock-pin slew at every corner | at most 60 ps | 58.4 (SS), 52.6 (FF), 33.8 ps (TT) | same | 57.3, 50.3, 36.0 ps | met |
| Frame cycles, 1920x48 workload | at most 66,000 | 62,332 | 62,332 | 62,332 | met |
| Full 1920x1200 frame | at most 1.65 M | 1,530,844 (`make frame-full`) | 1,530,844 | 1,530,844 | met |
| Latency, arrival to departure | at most 12 cycles | 11 | 11 | 11 | met |
| Bit-exact against the model | every beat | nine runs pass on the RTL, the synthesized and the final netlist | same | same | met |
| Prior flag in the frame-start beat | set when the prior map seeded the frame | checked at every frame-start beat; fails on release 1.1's netlist, passes on 1.2's | absent | absent | met |
| Metal-only ECO on release 1.1 | base layers, cells and places kept | 0 cells added, removed, resized or moved; 12 nets rerouted; M8, M9 unchanged | n/a | n/a | met |
| Cells | about 50,000 (ceiling 100,000) | 44,221 in the layout (1.1's), 52,185 placed | 44,221, 52,185 | 44,221, 53,580 | met, below plan |
| Hold buffers | none asked | 1,243 | 1,243 | 3,359 | S2 had 5,534 |
| Utilization | 56% | 56% at the floorplan, 57.7% routed | 57.7% | 58.1% | met |
| Outline | die at most 43,605 um2 | 253.53 x 171.99 um, 43,604.6 um2 (core 1.49:1) | same | same | met |
| SLVT share | at most 35% of cells | 6.4% of the routed netlist | 6.4% | 11.2% | met |
| Signal layers | M1 to M7 | M2 to M7 | same | same | met |
| Static IR drop | 2% per rail | 0.88% VDD, 0.94% VSS | 0.88%, 0.94% | 0.88%, 1.00% | met |
| Power, typical corner workload | none | 109.9 mW | 109.9 mW | 111.6 mW | estimate |
| DRC, LVS | no class beyond a stock block's | no marker, LVS clean | same | same | met |
| Coverage | 90% lines and branches | 99.7% lines, 100% branches | same | same | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | same | same | met |
| Timing model against the block | within 3 ps a port | 2.35 ps at most | 2.35 ps | 2.21 ps | met |

The resynthesized netlist of release 1.2 has 44,805 cells; only equivalence
uses it, since the layout keeps release 1.1's cells.

## Status

Signed off: releases 1.0 (9bebad3), 1.1 (31f4a8a) and 1.2 (bedb006), each
with SIGNOFF PASS under the release bars from a clean checkout and every
own check passing. `signoff/pending` is empty. Main holds release 1.2's RTL
and bench in `rtl/` and `tb/`, with no patch applied at build time.

Open: release 2.0 at 0.833 ns. The sign-off configuration's `[frozen]`
section now starts from release 1.2's final DEF as `make release-1.2`
rebuilds it, and keeps only the ports, pin shapes, pin order and outline.

Release 1.2's release run passed 31 checks: `frozen` (all nine items, 0
cells added, removed, resized or moved, 12 nets rerouted, M8 and M9
unchanged), `equiv` against the resynthesized netlist, `rtl`, `gatesim` on
the patched netlist, `faults` (each of the four own checks failing on its
planted bad input, the clock slew one included) and `record` against run
R12's figures. The bench fails on release 1.1's final netlist on the flag
alone and passes on release 1.2's. The masks that the change costs are M1
to M5 and V1 to V4.

Commits after bedb006 and before the fold of release 1.2 into `rtl/` added
reports on the ECO (Liberty arcs and masks against release 1.1); run R13, a
plain `make signoff` of b2d0927 from a clean checkout, gave SIGNOFF PASS
with the release's layout and figures (`runs/signoff_r13.rst`).

Still open, and not judged by the sign-off command: the DRC deck ran on a
sample of 94 of the die's 468 windows; the SRAM views are typical only; the
`rtl` check rests 33 of its 29,657 compare points (registers of the prior
warper) on random cycles rather than a proof; two mutant survivors, which
the verification document (Mutants) argues change no output; the fourth
entry of the band-base queue, which the verification document shows cannot
be reached; the worst SRAM clock pin is within 1.6 ps of the 60 ps limit at
the slow corner; the ECO's cone was derived by hand (equivalence proves
it); clearing the prior flag at reset cannot be seen at the ports; and the
fault scripts find their targets by instance and pin names, so a rebuilt
layout with other names would need them renewed.

## Running

The landing checks are one command:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the model's tests, the synthesis, floorplan, power grid, scan
insertion and placement, our own floorplan check, the scan shift,
equivalence of the placed netlist with the RTL and the early sign-off run,
then the synthesized netlist's equivalence and the four-state reset check.

`make signoff` builds the level from a clean checkout to GDS and the
hand-off views (`build/dre/handoff`: GDS, LEF, Liberty at the slow and fast
corners, netlist, SPEF and the SDC of each mode, the scan chain file and the
clock insertion delay), rebuilds release 1.2 by `make release-1.2` for the
frozen check, runs the sign-off command and our own checks on the final
layout, and the report on the views against release 1.2's. Other targets:
`make release-1.2`, `make report-views`, `make bench-netlist`, `make synth`,
`make place`, `make route`, `make eco`, `make handoff`, `make report-hold`,
`make eq`, `make frame-full`, and `python3 tests/cases/make_cases.py`, which
regenerates the cases and their expected streams with the model.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, Verilator,
OpenROAD and KLayout for pictures and the GDS merge, and Python 3 with NumPy
and pytest. `.ci/run` installs the Python packages.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `model/` | bit-exact reference model and the shared descriptor generator |
| `rtl/` | SystemVerilog, one module per file, top `dre` |
| `tb/` | self-checking testbench and the SRAM simulation models |
| `tests/cases/` | generated cases and expected output streams, with their generator |
| `tests/faults/` | the bad inputs that the sign-off command plants for our own checks |
| `constraints/` | SDC of the functional and shift modes, and the layout variant |
| `flow/` | layout stages and their settings |
| `tools/` | tool-specific scripts and command lines, and which tool runs each step |
| `scripts/` | our own checks and small helpers |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records |
