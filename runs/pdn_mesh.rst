G1: a power grid that holds the static drop
===========================================

Sign-off run S1 failed the static drop on both rails and DRC on M6 (see
`<signoff_s1.rst>`_). Both faults were in the power grid. G1 is the same
netlist (that of S1) built through routing with the new grid in
``build/pg_try1``, then judged by the sign-off command on its power, ir, drc
and routing checks.

Cause
-----

We read the voltage at every cell pin from S1's drop analysis and the grid
in the floorplan database. The M8 and M9 mesh was never the problem. The
drop came from three places, in this order of size.

The first rail above the south banks had no via to M5 across the whole
centre band. The core's M5 straps stopped 2 um from each macro, and the grid
builder trimmed each strap to its first via. The VDD rail at y = 51.03 um sat
too close to that edge for a via, so it was fed only at x = 10.26, 53.46 and
96.66 um, through 18 nm of M1 and M2. Its drop rose to 63 mV at
(76.8, 51.0). The rail at the same place below the north banks is VSS, and it
kept its vias. This is why VDD was three times worse than VSS.

Elsewhere in the band the 0.12 um M5 straps, one every 10.8 um a net, met an
M8 strap of their net only every 21.6 um. Next to the banks they ended in
stubs up to 16 um long, since the M8 straps over the banks could not reach
them. The comparators draw up to 10 uA per square micron, which put 10 to 18
mV on VDD across the band and up to 24 mV on VSS at its north edge.

The seed store takes 7.5 mW (5.5 mW from its view and 2 mW from the
specification) over 8.4 um of width. It had one 0.12 um strap a net and one
via stack to M8, and read 59 mV at its pins. The banks read about 12 mV.

The 68 M6 markers were the pads of the 20-row via stacks from M5 to M8. Each
took the full 1.6 um height of the M8 strap, and M6, which runs east-west,
may be at most 0.64 um wide.

Fix
---

The grid is still M1 and M2 rails, M5 straps, and M8 and M9 straps fed over
the M9 pins, with no signal layer given up to it. What changed:

- M5 straps are 0.216 um wide, one every 5.4 um a net, and M8 straps one
  every 10.8 um a net. M9 stays at 21.6 um, since a denser M9 took only
  0.06 points off the drop in our own analysis.
- The core's M5 straps run on over the banks and the prior band, where a grid
  of vias joins them to the M4 supply pins. No strap ends in a stub beside
  them, and no rail misses its vias there. The straps' offset is chosen in
  the script so that every strap centre stands at least 0.4 um from the
  columns of SRAM signal pins.
- The via stacks from M5 to M8 have six rows of cuts at 80 nm and two
  columns at 100 nm. Their M6 pads are 0.454 um tall.
- The seed store has its own straps, 0.312 um wide every 2.16 um, and the
  core straps stop 0.5 um above it instead of 2 um.
- The kit's wide V4 bar vias are left out of the grid.

We tried each grid on S1's routed database with the sign-off's instance
powers and ``flow/report_ir.tcl``, which read 9.01% and 3.42% on S1's own
grid, the same figures as the sign-off. Run in the place-and-route tool's own
drop analysis, the same script read 30%, so it runs in OpenROAD. On G1 it
read 0.88% and 0.89%, against the sign-off's 0.88% and 0.90%.

Results
-------

.. code-block:: text

   S1  drop/VDD  9.0064 % (at most 2), 63 mV at rebuffer1484 (76.815, 51.03)
       drop/VSS  3.4211 % (at most 2), 23.9 mV at rebuffer1171 (85.104, 120.42)
       rule/M6.W.2  68 of 'Max. vertical width of M6 : 640nm'
   G1  drop/VDD  0.88286 % (at most 2), 6.18 mV at u_base.u_store.u_macro (205.612, 19.104)
       drop/VSS  0.90243 % (at most 2), 6.32 mV at rebuffer904 (82.971, 120.42)
       drc       0 markers outside the rules that stock blocks break too

=================================  ===============  ================
Figure                             S1 (layout F2)   G1
=================================  ===============  ================
Static drop, VDD                   9.01% (63 mV)    0.88% (6.2 mV)
Static drop, VSS                   3.42% (23.9 mV)  0.90% (6.3 mV)
M6.W.2 markers                     68               0
Router markers, shorts, opens      0                0
Workload power                     110.7 mW         110.5 mW
Signal wire                        708 mm           699 mm
M5 and M6 use in global route      13.0%, 30.8%     12.4%, 31.1%
Setup WNS, slow (route stage)      +39.3 ps         +53.4 ps
Hold WNS, fast (route stage)       +8.9 ps          +7.3 ps
=================================  ===============  ================

The worst VDD point is now the seed store. The worst VSS point is the
cluster of read-data buffers under bank 1 of set A, the densest spot of the
band.

What was not checked
--------------------

Only the power, ir, drc and routing checks ran on G1, so its slack comes from
the route stage's own report and not from the sign-off's timing. The DRC deck
ran on 94 of the die's 468 windows, and a second run on another draw of 94
(``--seed 2``) passed as well, so most of the die is still unchecked. The markers in the rules that stock
blocks break too rose from 37,529 to 71,106, nearly all of them via rules
(V2.M3.AUX.2, V4.M5.AUX.2 and V7.M8.AUX.2) on the many more via stacks.
The SRAM views are typical only, and their power is the view's figure plus
the specification's, so both drops are estimates. Current density is not
judged, since the kit gives no limit.
