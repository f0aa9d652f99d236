# Helmond-DRE

Helmond-DRE is the temporal stereo depth refinement engine of the perception
SoC. One engine serves eight 1920x1200 camera pairs at 60 frames per second.
It scores a band of 16 disparities around a seed for every pixel over three
pyramid levels and four passes, fits each minimum to 1/16 of a pixel, and
seeds the next frame from a coarse map of this one. The block is a flat ASAP7
hard macro at 1.0 GHz (SS, 0.63 V, 100 C) with about 44,000 cells and ten SRAM
macros.

![Routed layout](runs/route.png)

The picture is the routed release build S2 (north up; row-store banks along
the north and south edges, prior band at the east edge, comparators in the
centre band).

## Targets and results

Figures are from sign-off run S2 (`runs/signoff_s2.rst`): `make signoff` from
a clean checkout of commit 71952a2, RTL frozen at b543309. Slack, power and
drop through the SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 30 ps uncertainty, 5% OCV | no violation | +60.7 ps | met |
| Hold at FF and SS, 8 ps uncertainty | no violation | +6.6 ps (FF), +31.5 ps (SS) | met |
| Scan shift mode, 100 MHz | no violation | +6.95 ns setup, +6.6 ps hold | met |
| Frame cycles, 1920x48 workload | at most 66,000 | 62,332 | met |
| Full 1920x1200 frame | at most 1.65 M | 1,530,844 (`make frame-full`) | met |
| Latency, arrival to departure | at most 12 cycles | 11 | met |
| Bit-exact against the model | every beat | nine runs pass on RTL and netlists | met |
| Cells | about 50,000 (ceiling 100,000) | 44,221 after synthesis at BAND 16, 55,490 placed | met, below plan |
| Utilization | 56% | 56% at the floorplan, 58.4% routed | met |
| Outline | about 1.6:1, east-west | 249.21 x 167.67 um core, 1.49:1 | fixed at RTL freeze |
| SLVT share | at most 35% of cells | 5.4% of the routed netlist | met |
| Signal layers | M1 to M7 | M2 to M7 | met |
| Static IR drop | 2% per rail | 0.88% VDD, 0.90% VSS | met |
| DRC, LVS | no class beyond a stock block's | no marker, LVS clean | met |
| Coverage | 90% lines and branches | 99.7% lines, 100% branches | met |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | met |

## Status

Signed off: `make signoff` from a clean checkout of 71952a2 gives SIGNOFF PASS
and every own check passes (scan shift through all eight chains, the
four-state reset check, the SLVT share, the floorplan and pin-side check,
and the full-frame cycle count). `signoff/pending` is empty. The RTL is
frozen at commit b543309, and the outline derived from that pass is fixed in
the layout settings and given in the specification (Floorplan).

Still open, and not judged by the sign-off command: the DRC deck ran on a
sample of 94 of the die's 468 windows; the hold slack at the fast corner is
small (+6.6 ps); the SRAM views are typical only; and the three mutant
survivors, which the verification document (Mutants) shows change no output.

## Running

The landing checks are one command:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the model's tests, synthesis, the floorplan, power grid, scan
insertion and placement, our own floorplan check, the scan shift and the
four-state reset check, equivalence of the placed netlist with the RTL, and
the early sign-off run on the placed design. It takes about 12 minutes.

`make signoff` builds the level from a clean checkout to GDS and the hand-off
views (`build/dre/handoff`: GDS, LEF, Liberty at the slow and fast corners,
netlist, SPEF and the SDC of each mode), then runs the sign-off command and
our own checks on the final layout. Other targets: `make synth`, `make place`,
`make route`, `make eq`, `make frame-full`, and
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
