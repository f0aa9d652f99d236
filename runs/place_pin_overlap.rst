P1: scan ports on top of other pins
===================================

The first placement of the full netlist (42,800 cells, 9,170 flops) stopped
in the trial global route:

.. code-block:: text

   [WARNING GRT-0031] At least 2 pins in position (204.67um, 171.91um), layer M5, port scan_out[7].
   [ERROR GRT-0080] Invalid pin placement.

After stitching, the scan ports are moved above the first and last flop of
their chain. The move snaps a port to the nearest track on the north edge but
does not step aside for a port already there, and ``scan_out[7]`` landed on a
coarse-map pin. The stitching script now looks for the nearest free track,
three tracks clear of every other pin on the edge, before it moves a port.
The next run (P2) routed with no overflow.

Placed timing of this run: WNS -65.0 ps and TNS -99.5 ps, all on the prior
input, from ``prior_valid`` at 550 ps through 15 levels of logic into
``u_prior.ready_q``. That is a path of the RTL, not of the placement.
