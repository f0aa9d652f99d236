P6 and P7: timing-driven against wire-length-driven placement
=============================================================

Both runs place the same synthesis of the RTL at eedc4e4 (42,209 cells,
8,686 flops), which shortened the datapath to eight cycles. P6 uses the
timing-driven global placement of the flow, P7 the same flow with
``TIMING_DRIVEN=0``.

==========================  ===========  ============
Figure                      P6 (timing)  P7 (wire)
==========================  ===========  ============
WNS (ps)                    -10.3        -541.4
TNS (ps)                    -47.2        -111,222
Slew misses before repair   6            1,175
Cap misses before repair    0            518
Utilization                 57.1%        56.8%
Routing tracks used         17.2%        16.2%
Global placement (s)        25           6
==========================  ===========  ============

Without timing, the placer leaves many long and heavily loaded nets
(1,175 slew and 518 capacitance misses), and repair_design then builds
buffer chains for slew with no view of the paths. P7's worst path passes four
such buffers on its way from the warper into ``u_prior.first_q`` and misses
by 541 ps. The timing-driven placer buffers and sizes during
placement and costs 20 s and one point of routing demand, so it stays on.

P6 fails only in the subpixel fitter, by 10 ps (``u_argmin.best_above`` to
``u_subpixel.fit_remainder``). The other groups pass:

=========================================  =========
Group                                      Slack
=========================================  =========
Row-store read, S1                         +327.8 ps
Set select to window alignment             +576.7 ps
Bank data to the comparators               +27.1 ps
Left descriptors to the comparators        +16.3 ps
Stall to the clock-gate enables            +295.2 ps
Input ports                                +45.5 ps
Output ports                               +60.5 ps
=========================================  =========

The placed netlist of P6, with its scan flops and chains, was proved equal to
the RTL with ``scan_en`` held at 0 and the scan outputs left out (EQUIVALENT,
the 3,994 taps and endcaps dropped). P6 passes the floorplan check with
eight chains of 1,085 and 1,086 flops, and the early sign-off run gives
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passing (39,746 endpoints timed, 3 min 46 s). The layout picture is that of
P6.
