# Helmond-DRE

Helmond-DRE is the temporal stereo depth refinement engine of the perception
SoC. One engine serves eight 1920x1200 camera pairs at 60 frames per second.
It scores a band of 16 disparities around a seed for every pixel over three
pyramid levels and four passes, fits each minimum to 1/16 of a pixel, and
seeds the next frame from a coarse map of this one. The block is a flat ASAP7
hard macro at 1.0 GHz (SS, 0.63 V, 100 C) with about 42,000 cells and ten SRAM
macros.

![Placed layout](runs/place.png)

The picture is placement run P8 (north up; row-store banks along the north
and south edges, prior band at the east edge, comparators in the centre band).

## Targets and results

| Target | Specification | Measured | From |
|---|---|---|---|
| Clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | WNS -41 ps at placement, ideal clock (estimate, typical-only SRAM views) | run P8, `runs/README.rst` |
| Hold at FF, 8 ps uncertainty | no violation | not yet measured (no clock tree) | |
| Frame cycles, 1920x48 workload | at most 66,000 | 62,331 | bench, commit 090129b |
| Latency, arrival to departure | at most 12 cycles | 10 | bench, commit 090129b |
| Bit-exact against the model | every beat | nine runs pass | bench, commit 090129b |
| Cells | about 50,000 (ceiling 100,000) | 42,199 at BAND 16 | synthesis, `runs/synth_band.rst` |
| Utilization | 56% | 57.1% | run P8 |
| Outline | about 1.6:1, east-west | 246.4 x 167.7 um core, 1.47:1 (prior band sets the height) | run P8 |
| SLVT share | at most 35% of cells | 2.8% after synthesis | `runs/synth_band.rst` |
| Signal layers | M1 to M7 | M2 to M7 routed by the trial global route | run P8 |
| Static IR drop | 2% per rail | not yet measured | |
| Coverage | 90% lines and branches | 99.7% lines, 100% branches | sign-off coverage check, commit 090129b |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | sign-off mutants check |

## Status

The design is not signed off. Closed: the specification, the reference model,
the full RTL at BAND 16, the self-checking testbench (nine runs), the
constraints of both modes, synthesis, equivalence of the placed netlist with
the RTL, and the flow through placement with scan flops and stitched chains.
Open: placed setup slack (the subpixel fitter misses by up to 41 ps before
the clock tree), the clock tree, routing, GDS, the hand-off views and the full
sign-off run. The RTL is not frozen yet, so the outline is still derived from
the measured cell area at each run.

## Running

The landing checks are one command:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
model's tests, synthesis, the floorplan, power grid, scan insertion and
placement, our own floorplan and scan check, equivalence of the placed
netlist with the RTL, and the early sign-off run on the placed design. Other
targets: `make synth`, `make place`, `make eq`, `make place-image`,
`python3 tests/cases/make_cases.py` (regenerates the cases and their expected
streams with the model).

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
