include = "signoff/dre.limits.toml"
design = "design.json"

# The speed grade of releases 2.4 to 2.6: twelve camera pairs at 60 frames a second need 1,188 M cycles a second
[[goal]]
figure = "period_ns"
max = 0.750

# Power on the workload at the typical corner, the bound of releases 2.4 to 2.6
[[goal]]
figure = "power_mw"
max = 120

[files]
synth = "build/dre/synth/dre.v"
def = "build/dre/final/dre.def"
gds = "build/dre/final/dre.gds"

# Release 2.5's final layout, rebuilt from its commit by make release-2.5
[frozen]
start = "build/release-2.5/src/build/dre/final/dre.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "this layout is release 2.6, release 2.5's speed grade with the prior search mended and scan_en timed in shift mode: it keeps release 2.5's ports, pin shapes, pin order and outline, which are release 2.3's, so that it drops into the same place in the floorplan of the chip; the logic, cells, macros, the clock tree and the hold repair may change"

[[mode]]
name = "func"
sdc = ["constraints/dre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dre_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

[[allow]]
what = "unread_input"
names = ["prior_data[12]", "prior_data[13]", "prior_data[14]", "prior_data[60]", "prior_data[61]", "prior_data[62]", "prior_data[63]"]
reason = "upper bits of a prior map entry that the interface ignores; only the start-of-map flag (bit 15) and the tag (bits 31:28, 47:44) are read"

# Own checks, each on a planted fault
[[fault]]
name = "raised_clock_slew"
build = "make --no-print-directory --eval 'raise-clock-slew: ; $(PNR_BATCH) tests/faults/raise_clock_slew.tcl' raise-clock-slew"
command = "make -o build/dre/final/dre.odb check-clock-slew CLOCK_SLEW_DB=build/dre/final/dre.odb"
says = "clock network pins over 60 ps"
needs = ["build/dre/final/dre.odb"]
release = true

[[fault]]
name = "dropped_arc"
build = "python3 tests/faults/drop_arc.py"
command = "make check-model"
says = "setup timed on one side only"
needs = ["build/dre/final/dre.odb", "build/dre/final/dre.v", "build/dre/handoff/dre_slow.lib",
         "build/dre/handoff/dre_fast.lib", "build/dre/handoff/dre_slow.spef", "build/dre/handoff/dre_fast.spef"]

[[fault]]
name = "swapped_chain_flops"
build = "python3 tests/faults/swap_chain_flops.py"
command = "make check-chains CHAINS_FILE=build/dre/handoff/dre_scan.chains"
says = "QN at position"
needs = ["build/dre/final/dre.v", "build/dre/handoff/dre_scan.chains", "build/dre/views/checks/scan/cells.v"]

[[fault]]
name = "moved_pin"
build = "python3 tests/faults/move_pin.py"
command = "make -o build/dre/final/dre.def check-floorplan-final FLOORPLAN_FINAL_DEF=build/dre/final/dre.def"
says = "(east, want west)"
needs = ["build/dre/final/dre.def"]

# The equivalence checker ends a netlist with a changed gate undecided once its
# budget is spent, so this fault cuts the budget to 120 s. The clean copy is
# proved in about 30 s.
[[fault]]
name = "changed_gate"
build = "python3 tests/faults/change_gate.py"
command = "make -o build/dre/final/dre.v -o build/dre/synth/dre.v eq-final EQUIV_BUDGET_S=120"
says = "is not proved equal to the RTL"
needs = ["build/dre/final/dre.v", "build/dre/synth/dre.v", "build/dre/synth/libraries.txt", "build/dre/synth/stages/*"]
release = true

# The seed-store read reuse at the band-base source, where the order of reads
# and writes can be set cycle by cycle
[[extra_bench]]
top = "dre_seed_reuse_tb"
files = ["tb/dre_tb_pkg.sv", "tb/macros/fakeregfile_128x64.sv", "tests/dre_seed_reuse_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# Runs of the testbench beyond the twelve of design.json: resets between a
# header and the last east beat of the frame before, desc_ready at full rate
# on narrow rows, a warp that reads the band writer's staged entries, and the
# prior loop after a reset or a dropped header, with one camera pair and three
[[extra_bench]]
top = "dre_tb"
files = ["tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram7_2048x39.sv", "tb/macros/fakeregfile_128x64.sv",
         "tb/dre_tb_pkg.sv", "tb/dre_tb.sv"]
plusargs = ["+test=reset_header", "+test=narrow_rate", "+test=band_stage",
            "+test=loop_one_pair", "+test=loop_one_pair_restart", "+test=loop_dropped_header",
            "+test=loop_pairs", "+test=loop_pairs_held"]
timescale = "1ns/1ps"
