# Helmond-DRE

Helmond-DRE is the temporal stereo depth refinement engine of the perception
SoC. One engine serves eight 1920x1200 camera pairs at 60 frames per second.
It scores a band of 16 disparities around a seed for every pixel over three
pyramid levels and four passes, fits each minimum to 1/16 of a pixel, and
seeds the next frame from a coarse map of this one. The block is a flat ASAP7
hard macro at 1.0 GHz (SS, 0.63 V, 100 C) with about 44,000 cells and ten SRAM
macros.

![Routed layout](runs/route.png)

**Release 1.0 is commit 9bebad3** (tag `v1.0`). `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of it gives SIGNOFF PASS, and
every own check passes (`runs/release_1_0.rst`). Main has moved on since:
the input ports are buffered by delay cells and the SRAM clock pins by
BUFx24, and sign-off run S6 from a clean checkout of 284c056 gives SIGNOFF
PASS with every own check passing. No release run was made after that.

The picture is the routed layout of S6 (north up; row-store banks along the
north and south edges, prior band at the east edge, comparators in the
centre band).

## Targets and results

Figures are from sign-off run S6 (`runs/signoff_s6.rst`, from a clean
checkout of 284c056, which wrote `runs/signoff.csv`); release 1.0's are in
`runs/release_1_0.rst`, equal to those of run S3. The RTL is frozen at
b543309. Slack, power and drop through the SRAMs rest on their typical-only
views and are estimates.

| Target | Specification | Measured (S6) | Release 1.0 | Status |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, 30 ps uncertainty, 5% OCV | no violation | +64.1 ps | +62.7 ps | met |
| Hold at FF and SS, 8 ps uncertainty | no violation | +10.5 ps (FF), +26.6 ps (SS) | +11.1, +27.4 ps | met |
| Scan shift mode, 100 MHz | no violation | +6.97 ns setup, +10.5 ps hold | +6.97 ns, +11.1 ps | met |
| Clock-pin slew at every corner | at most 60 ps | 58.4 (SS), 52.6 (FF), 33.8 ps (TT) | 57.3, 50.3, 36.0 ps | met |
| Frame cycles, 1920x48 workload | at most 66,000 | 62,332 | 62,332 | met |
| Full 1920x1200 frame | at most 1.65 M | 1,530,844 (`make frame-full`) | 1,530,844 | met |
| Latency, arrival to departure | at most 12 cycles | 11 | 11 | met |
| Bit-exact against the model | every beat | nine runs pass on RTL and netlists | same | met |
| Cells | about 50,000 (ceiling 100,000) | 44,221 after synthesis, 52,185 placed | 44,221, 53,580 | met, below plan |
| Hold buffers | none asked | 1,243 | 3,359 | S2 had 5,534 |
| Utilization | 56% | 56% at the floorplan, 57.7% routed | 58.1% | met |
| Outline | die at most 43,605 um2 | 253.53 x 171.99 um, 43,604.6 um2 (core 1.49:1) | same | met |
| SLVT share | at most 35% of cells | 6.4% of the routed netlist | 11.2% | met |
| Signal layers | M1 to M7 | M2 to M7 | same | met |
| Static IR drop | 2% per rail | 0.88% VDD, 0.94% VSS | 0.88%, 1.00% | met |
| Power, typical corner workload | none | 109.9 mW | 111.6 mW | estimate |
| DRC, LVS | no class beyond a stock block's | no marker, LVS clean | same | met |
| Coverage | 90% lines and branches | 99.7% lines, 100% branches | same | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | same | met |
| Timing model against the block | within 3 ps a port | 2.35 ps at most | 2.21 ps | met |

## Status

Signed off: `make signoff` from a clean checkout of 284c056 gives SIGNOFF
PASS (run S6), and release 1.0 (9bebad3) gives it with the release bars.
In both, every own check passes: scan shift through all eight chains, the
four-state reset check, the SLVT share, the floorplan and pin-side check,
the clock slew at the slow and fast corners, the hand-off scan chain file
and clock insertion delay, the timing model against the flat block, and the
full-frame cycle count. `signoff/pending` is empty. The RTL is frozen at
commit b543309, and the outline is fixed in the layout settings, given in
the specification (Floorplan) and held by the locked limits.

Closed in this round: the clock meets 60 ps at every pin and corner; hold is
padded at its causes, with the scan chains ordered by clock leaf, the SRAM
clocks fed from higher in the tree, hold repaired on extracted wires only,
and a delay cell as the buffer of every input port (1,243 hold buffers
against 5,534 in S2, `runs/hold_causes.rst`); the post-route ECO stage runs
in the build; 216 spare cells stand in the layout for metal-only changes;
and the hand-off views come with a scan chain file, the clock insertion
delay and a checked timing model (`doc/integration.rst`, which gives
release 1.0's figures).

Still open, and not judged by the sign-off command: the DRC deck ran on a
sample of 94 of the die's 468 windows; the SRAM views are typical only; two
mutant survivors, which the verification document (Mutants) argues change
no output; the fourth entry of the band-base queue, which the verification
document shows cannot be reached; the worst SRAM clock pin is within 1.6 ps
of the 60 ps limit at the slow corner; and no release run has been made
on the layout of S6.

## Running

The landing checks are one command:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the model's tests, synthesis, the floorplan, power grid, scan
insertion and placement, our own floorplan check, the scan shift and the
four-state reset check, equivalence of the placed netlist with the RTL, and
the early sign-off run on the placed design. It takes about 8 minutes.

`make signoff` builds the level from a clean checkout to GDS and the hand-off
views (`build/dre/handoff`: GDS, LEF, Liberty at the slow and fast corners,
netlist, SPEF and the SDC of each mode, the scan chain file and the clock
insertion delay), then runs the sign-off command and our own checks on the
final layout. It takes about 35 minutes. Other targets: `make synth`, `make place`,
`make route`, `make eco`, `make handoff`, `make report-hold`, `make eq`, `make frame-full`, and
`python3 tests/cases/make_cases.py`, which regenerates the cases and their
expected streams with the model.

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
| `constraints/` | SDC of the functional and shift modes, and the layout variant |
| `flow/` | layout stages and their settings |
| `tools/` | tool-specific scripts and command lines, and which tool runs each step |
| `scripts/` | our own checks and small helpers |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records |
