Sign-off run S1
===============

The first whole run of the sign-off command, on the routed build F2 (RTL at
b543309, layout flow at 8e5c912). It ran in about
24 minutes. The verdict was SIGNOFF FAIL with 25 checks passing and four
failing: structure, ir, drc and record.

Results
-------

===========  ======================================================
Check        Result
===========  ======================================================
slack        pass: setup +46.4 ps at SS, hold +8.6 ps at FF (func);
             shift +6.98 ns setup
clocks       pass: skew 41 ps, clock-pin slew 35 ps, port skew 14 ps
electrical   pass
equiv, rtl   pass (88 of 29,657 points rest on random cycles)
gatesim      pass on the synthesized and the final netlist
coverage     99.7% of lines, 100% of branches
mutants      28 of 30, 19 of 20 in control logic
routing      pass, no router marker; LVS from the GDS passes
structure    fail: seven unread inputs, ``prior_data[12:14]`` and
             ``prior_data[63:60]``
drc          fail: 68 markers of ``M6.W.2`` (maximum width of M6)
ir           fail: 9.01% on VDD (63 mV), 3.42% on VSS (23.9 mV),
             against 2%
record       error: no row in ``runs/signoff.csv`` yet
===========  ======================================================

Figures: 44,221 cells after synthesis, 56,216 placed, core 249.21 x
167.67 um at 58.4% utilization, power 110.7 mW at the typical corner on the
workload (70.8 mW of it in the macros), 708 mm of signal wire.

Causes and fixes
----------------

The unread inputs are the upper bits of prior map entries that the interface
ignores. They are now listed under ``[[allow]]`` with that reason.

The M6 markers stand on a 5.4 um by 10.8 um grid, each 54 nm wide and
1.57 um tall. They are the M6 pads of the power grid's via stacks from the
M5 straps to the 1.6 um M8 straps, which take the full width of the M8
strap. M6 runs east-west, so a pad 1.57 um tall breaks its 0.64 um width
limit. The grid needs a via stack whose M6 pads stay inside that limit, or
an intermediate strap layer.

The drop is worst in the centre band among the comparators, where the cell
power density is highest, and is nearly three times worse on VDD than on
VSS. The grid reaches the rails only through 0.12 um M5 straps every
10.8 um. A denser and wider M5 and M6 mesh, and a check of why VDD and VSS
differ, come next.

The SRAM views are typical only, so slack through the macros, their power
and the drop are estimates.
