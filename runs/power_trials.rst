Power trials: release 2.0's function below 110 mW
==================================================

These runs take release 2.0's function and die toward the workload power
goal of 110 mW. Power is the sign-off command's figure: the final netlist
with extracted parasitics at the typical corner, on the testbench's
workload simulated on that netlist, plus the specification's 37 mW of SRAM
allowances. Every power figure rests on the typical-only SRAM views and is
an estimate. The classes come from ``make power-table``.

Where the power went
--------------------

Release 2.0 drew 124.0 mW (run R21). The eleven SRAM clock pins ran on the
free clock and drew 35.5 mW, because the SRAM views charge 1.345 pJ at every
clock edge whether or not the macro is enabled. The access rates on the
workload were:

==========================  ======  ======  ===================
Macro                       Reads   Writes  Cycles with neither
==========================  ======  ======  ===================
Row store, set A (each)     70-73%  24.2%   3-5%
Row store, set B (each)     23.4%   24.2%   52.4%
Prior band                  1.1%    3.1%    95.8%
Seed store, read port       95.7%   n/a     4.3%
Seed store, write port      n/a     78.4%   21.6%
==========================  ======  ======  ===================

So 11.2 mW of the clock-pin power fell in cycles without an access. The
set-A banks were busy in almost every cycle, but mostly re-reading words
that they had read for the beat before: in a smooth disparity field the
window of beat k + 1 starts one word after beat k's. The seed store's read
port read the same word for four groups in a row. The pipeline's own clock
gates were open 96.8% of the time, because the pipeline takes a beat in
nearly every cycle, so the 6,293 registers behind them (20.0 mW) and the
logic (13.9 mW, plus 8.4 mW of timing-repair buffers) had little idle time
to give. Hold buffers drew 0.67 mW and leakage 1.35 mW (1.29 mW of it in
the macros), so neither repays a change.

Trials
------

Each trial is a full layout from a clean copy (synthesis to the final
database) with the sign-off command's layout and timing checks, or its
power check alone (P1e). Slack is the sign-off command's at the slow corner
(setup) and the fast corner (hold).

=====  ==============================================  ==========  =========  ========  ============
Run    Change against release 2.0                      Power (mW)  Setup      Hold, FF  Hold buffers
=====  ==============================================  ==========  =========  ========  ============
R21    none (release 2.0)                              124.0       +19.8 ps   +10.0 ps  1,248
P1e    SRAM clock gates, tap four levels up            115.5       n/a        n/a       2,208
P1a    gates and set-A read reuse, tap three levels    111.8       +5.1 ps    +9.7 ps   2,096
P1b    as P1a, tap four levels up                      109.8       +6.5 ps    +9.6 ps   1,627
P1c    as P1a, and seed-store read reuse               107.0       +17.0 ps   +9.9 ps   2,301
R22    as P1c, tap four levels up (first sign-off)     107.9       +18.7 ps   +7.4 ps   2,074
=====  ==============================================  ==========  =========  ========  ============

The gates (P1e) took the SRAM figure from 40.3 to 29.1 mW, all of the idle
clock-pin power, but the cells drew 2.7 mW more than in R21, about what
layouts of the same netlist differ by here (the pipeline registers alone
moved by 0.9 mW between trials). The set-A reuse (P1b against P1e) took the
set-A banks from 96% to 59% of cycles enabled, and their reads from 72% to
35%, for 5.7 mW. The seed-store reuse (P1c against P1a) took the read port
from 96% to 21% of cycles, for 4.8 mW. Set B is written between any two of
its reads of one bank, so its reuse never hit (0 of 58,495 reads) and was
removed.

R22 ran ``make signoff`` on the result and passed every check of the sign-off
command but ``faults``, at 107.9 mW. Its routed layout:

.. image:: power_r22.png
   :width: 600

Three own checks failed:

- ``check-clock-slew``: 22 clock pins over 60 ps at the slow corner, worst
  148.5 ps at a gate's output. The gates had been moved beside their SRAM
  pins, but the nearest rows lie 44 to 52 um from a row-store pin, and an
  ICGx3 cannot drive that wire. The SRAM clocks also came 37 ps before to
  77 ps after the mean register arrival, and hold repair put 1,031 buffers
  into SRAM pins (522 in R21).
- ``check-model``: the fast view's hold at ``desc_data[347]`` differed from
  the flat block by 6.5 ps (3 ps allowed), where timing repair had put an
  inverter straight behind the port, and the planted ``dropped_arc`` fault
  could not be judged for it.
- ``power-table``: a port buffer behind a hold buffer fell in no class.

The gate now stands beside its tap net, four levels above the ungated
leaves, and drives a BUFx24 of its own, which drives the long wire as in
release 2.0. The power table follows buffers to the ports. The same layout,
built to the hand-off views in a copy, passes the clock slew check (worst
58.3 ps at a gate's clock input, slow corner) and the model check (1.9 ps).

Release 2.1's layout is run R24 (``signoff_r24.rst``), which passed with
every own check at 105.0 mW. The trials' figures rest on the typical-only
SRAM views. P1a to P1c ran only the layout and timing groups of the sign-off
command, and P1e only its power check, so their other checks were not run.
