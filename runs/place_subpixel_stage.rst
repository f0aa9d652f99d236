P9: a third subpixel stage and a rebalanced datapath
====================================================

P8 failed setup only in the subpixel fit. Its worst path ran from the argmin
winner registers into the fit's remainder registers and missed by 41.4 ps:

::

    Startpoint: u_pipeline.u_argmin.best_above[36]$_DFF_P_
    Endpoint: u_pipeline.u_subpixel.fit_remainder[6][5]$_DFF_P_
         1    1.6   44.1  185.6 ^ _49998_/CON (FAx1_ASAP7_75t_L)
         ...
         1    0.7   42.1  969.1 ^ _71426_/Y (AO32x1_ASAP7_75t_R)
                      -41.4   slack (VIOLATED)

The first fit stage formed N and D and then ran two steps of a restoring
division, each a 7-bit compare, a subtract and a remainder select. That is
about 25 cells with 11 full adders in a row. Synthesis builds every adder as
a ripple chain where its own estimate allows, so the stage had no slack to
give once placement added its wires. Four other groups stood between 31 and
55 ps, below the 60 ps that the clock tree and routing need: the fit's
result stage, the argmin nodes behind the cost sums, the Hamming units and
the median ranks.

The fix spends the one stage that the latency budget has left on the fit
and moves work between the other stages:

* The fit divides 16 times the magnitude of N by D in radix 4. The first
  stage forms that magnitude, D and 3D, the second takes one digit from the
  compares of four times the magnitude with D, 2D and 3D, and the third
  takes the second digit and rounds. An exact division is tested beside
  the second digit, not after it.
* The argmin decides each group of four band positions from its six pair
  compares at once, which takes a compare and a 20-bit select off the path
  from the costs to the node registers.
* Each Hamming unit registers its two carries of weight 8 and leaves their
  sum to the cost adder after the register.
* The median registers its 28 pair compares and counts the ranks after the
  register.

Issue to result is now nine cycles, and the bench's latency figure is 11 of
the 12 allowed. All nine bench runs pass, and a unit test of the argmin, fit
and median against the interface's formula passes with random stalls, with
every pair of neighbour distances and with each exact half of either sign.

Both runs below place with the flow committed at 60e546a, from a clean
export of the repository, because the work tree held unfinished edits to
the floorplan scripts. On the RTL at 090129b that flow gives exactly the
figures of P8.

=============================  ==========  ==========
Group (worst setup slack)      P8 (ps)     P9 (ps)
=============================  ==========  ==========
Hamming units                  +54.2       +53.8
Argmin nodes                   +47.7       +68.9
Argmin winner                  +197.5      +76.9
Subpixel fit stages            -41.4       +65.2
Subpixel result                +31.5       +152.3
Median first stage             +51.2       +152.1
Design WNS                     -41.4       -21.4
Design TNS                     -116.2      -53.1
Endpoints under +60            57          38
Cells (synthesis)              41,977      43,952
Flops                          8,679       9,034
Cell area (um2)                6,250.7     6,481.8
=============================  ==========  ==========

The datapath now fails nowhere, but P9's worst path is in the warper,
``u_prior.u_warper.entry4_q[8]`` to ``high5_q[22]`` at -21.4 ps. That RTL
did not change. Its paths stood at +47 ps in P8, and placement of the
larger netlist moved them. The same netlist placed with the work tree's
unfinished floorplan edits gave -11.8 ps, and its datapath groups moved by
up to 70 ps either way, so differences of a few tens of picoseconds between
placements are noise.

Two datapath groups stay near or under +60 ps. The Hamming units
(+53.8 ps) spend about 200 ps in the fan-out tree of each left descriptor,
which reaches 16 comparators, and the fit's 3D operand (+65.2 ps here,
+53.9 ps in the work tree) is a ripple sum of six terms.

As a trial (P10), the same RTL was synthesized with 90 ps of setup
uncertainty instead of 30 and placed with the usual constraints. Design WNS
was then +47.1 ps with no failing endpoint, every datapath group at +47 ps
or more, and 8 endpoints under +60, for 14 um2 more cell area. A setup margin in
synthesis alone is therefore worth more than any further RTL change here.

The netlist of P9, placed with the work tree's flow and with its scan
chains stitched, was proved equal to the RTL with ``scan_en`` held at 0 and
the scan outputs left out (EQUIVALENT, the 3,994 taps and endcaps dropped).
The clock tree, routing, hold and the early sign-off run were not checked.
The SRAM views are typical only, so paths through the banks are estimates.
