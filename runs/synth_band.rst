S1: trial synthesis and the band width
======================================

The band width BAND is chosen from 12 to 16 by the cell count of the first
synthesis, as the value nearest 50,000 cells. We synthesized the RTL at
eedc4e4 three times, with BAND overridden to 12, 14 and 16 in synthesis
only, at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints. Each run took about 70 seconds on four threads. Cells are
standard cells without the ten macros, and the area is their Liberty area.

====  ======  ==================  =====  ==========  =====  ========  ========  =========  ===========
BAND  Cells   Without buffers     Flops  Area (um2)  SLVT   Estimate  WNS (ps)  TNS (ns)   Failing
                and ties                                    (ps)                           endpoints
====  ======  ==================  =====  ==========  =====  ========  ========  =========  ===========
12    37,021  37,012              7,822  5,434.3     2.4%   +4        -89.2     -16.9      646
14    39,413  39,291              8,334  5,893.4     2.7%   +2        -182.4    -33.7      766
16    42,199  42,120              8,686  6,291.1     2.8%   +1        -102.4    -32.7      882
====  ======  ==================  =====  ==========  =====  ========  ========  =========  ===========

Each step of two in BAND adds about 2,600 cells, almost all of them in the
correlator (16 more Hamming units with their cost registers) and the
argmin. BAND stays at 16, which is the nearest to 50,000. The layout adds
buffers at the ports, the scan enable tree and hold buffers, so the placed
count will be a few thousand higher, and still under the planned size.

The estimate column is the slack that synthesis builds for, with wires,
clock tree and repair estimated. WNS and TNS come from its plain timing
report, which takes ideal clocks and wires by fan-out and does no repair, so
it reads worse than a placed design. Both rest on the typical-only SRAM
views and are estimates. SLVT stays far under the 35% limit, and LVT is
13% of the cells at BAND 16.

Effort
------

On the RTL at 20522e3 we compared the default effort with the high one.
High effort met the estimate where the default missed it, with fewer cells,
and its run time is still small, so the flow now synthesizes at high effort.

==========  ======  ========  ========  ========
Effort      Cells   Estimate  WNS (ps)  Run time
                    (ps)
==========  ======  ========  ========  ========
medium      42,836  -8        -192.1    19 s
high        42,137  +5        -86.8     69 s
==========  ======  ========  ========  ========

Worst paths
-----------

At BAND 16 the plain timing report fails these groups, worst first:

=============================================  ======  =========
Start and end                                  Ends    Slack
=============================================  ======  =========
prior header registers to warper products      8       -102.4 ps
warper entry to warper products                16      -101.2 ps
correlator cost halves to the argmin tree      462     -86.6 ps
argmin result to subpixel remainder            49      -81.4 ps
band writer count to its entry registers       35      -78.5 ps
sequencer step to the band-base source         5       -70.5 ps
subpixel result to the median                  5       -65.2 ps
argmin tree levels                             114     -63.7 ps
band-base source to a row-store enable         13      -54.1 ps
window alignment to the Hamming units          38      -18.7 ps
=============================================  ======  =========

The warper's gain product, the cost sum ahead of the first compare level and
the subpixel division are the deep paths. The bank read path, which the plan
expected to be the longest, does not appear, since the set select and the
alignment now take a stage each.

The synthesized netlist is proved equal to the RTL with ``scan_en`` held at
0 and the scan outputs left out, and so is the first placed netlist (run P5)
against the RTL it was built from.
