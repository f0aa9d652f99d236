Speed grade trials: release 1.2 at 0.833 ns
===========================================

These runs place and route release 1.2's RTL, as folded into ``rtl/`` at
commit 422335f, in release 1.2's floorplan at the 1.2 GHz clock (commit
9f076fb onwards: 0.833 ns, 30 ps setup and 8 ps hold uncertainty, 5% OCV,
10% on the SRAMs, scan flops and clock gates in). They decide which failing
paths the layout can close and which need the RTL. Slack is at the slow
corner in the functional mode. Failing endpoints are grouped by the module
of their start and end, from a list of every failing endpoint made on the
stage's database with its own wires (estimated at placement, extracted after
routing).

Placement
---------

T1 places the RTL as it stands. With ideal clocks and estimated wires it
fails 26 endpoints, worst -51.3 ps, TNS -950 ps:

==================================================  =========  ==========
Start to end                                        Endpoints  Worst (ps)
==================================================  =========  ==========
``prior_valid`` to ``u_prior``'s take counters,     20         -51.3
``ready_q``, ``count_q``, ``taken_all_q``
``u_argmin`` best costs to ``u_subpixel``'s 3D      2          -23.8
``u_sequencer.groups0_q`` to ``row_q``              2          -18.4
``u_base`` queue entry to a row-store bank's        2          -18.0
address and enable
==================================================  =========  ==========

The port path is 20 pins long: the input buffer, four repair inverters, the
AND with ``ready_q`` that forms the transfer, the take counters' enable
logic and the flop's input mux. The prior control sits 60 to 100 um west of
the prior pins and 50 um below them, pulled there by the warper's row count
and the frame settings that the admission test reads, so a third of the
path is wire.

T2 rewrote the take counters so that each register picks between two
values worked out from registers, with the transfer as the select. Synthesis
turned the counters into enable flops whose enable still starts at the
transfer, and the path got longer (-105.6 ps, TNS -2,140 ps); the change
was dropped. The other classes moved by tens of picoseconds between T1 and
T2, although their logic was the same (correlator to argmin at -41.5 ps in
T2), so at this stage they say more about placement than about the RTL.

Routed
------

B1 takes T1's RTL through the clock tree, routing and the ECO stage in a
clean checkout of a77e9c4. After the post-route repair it fails 8
endpoints, worst -53.7 ps, TNS -173 ps, hold +10.5 ps at the fast corner:

==================================================  =========  ==========
Start to end                                        Endpoints  Worst (ps)
==================================================  =========  ==========
``prior_valid`` to the enables of ``u_prior``'s     2          -53.4
input-buffer clock gates
``u_window_align`` window to ``u_correlator``       5          -24.4
``cmap_ready`` to the enable of ``u_cmap``'s word   1          -8.8
clock gate
==================================================  =========  ==========

A clock gate sits above its registers in the tree, so it is clocked about
160 ps before the mean register arrival from which the port budgets count
(175 ps against 331 ps in B1). A port that reaches a gate's enable through
logic therefore loses that much of its 283 ps. No placement or sizing can
close these paths; the RTL must take the ports into registers first. Every
other class of T1 closed in the repair after the tree, where the post-route
repair reported the prior paths as ends far behind the rest.

The worst SRAM clock pin in B1 was 57.5 ps at the slow corner (row-store
bank 1, set A) and 51.6 ps at the fast. Its repeater, meant halfway along
the wire, had been legalized beside the first buffer and left 67 um of wire
to the pin.

B2 changes the flow only (commit 0c4184e): the north and east inputs get a
plain buffer in place of the delay cell, and each SRAM clock repeater is
placed toward its pin. Routed and repaired it fails 16 endpoints, worst
-25.4 ps, TNS -195 ps, all from ``prior_valid`` into ``u_prior`` (the two
gate enables, the take counters, ``taken_all_q`` and ``count_q``); hold is
+10.3 ps at the fast corner. The worst SRAM clock pin is 50.7 ps at the slow
corner and 44.9 ps at the fast (bank 2, set B). The repeaters still land
45 to 53 um from their pins, as the rows nearest a pin are full, so the gain
is from the shorter first wire.

==========================  ===========  ===========  ===========
Figure                      B1           B2           Release 1.2
==========================  ===========  ===========  ===========
Setup, ECO stage (ps)       -53.7        -25.4        +65.2 at 1.0 ns
TNS (ps)                    -173         -195         0
Hold at FF (ps)             +10.5        +10.3        +10.5
Worst SRAM clock pin, SS    57.5 ps      50.7 ps      58.4 ps
Placed cells                n/a          52,295       52,185
SLVT share                  n/a          9.4%         6.4%
Utilization, routed         n/a          58%          57.7%
==========================  ===========  ===========  ===========

RTL changes and the layout
--------------------------

D1 adds the registered prior port (commit b39b0c0) and the ready-free stall
flags (714da2b) to B2's flow, in a clean checkout of 714da2b with the new
``dre_prior.sv`` (its array then unpacked, since packed). It placed at
-19.3 ps, TNS -38.8 ps, within 5% of the period, with four row-store
address endpoints failing and nothing in ``u_prior``. After the tree setup
was +2.8 ps, after routing +21.9 ps, and after the ECO stage +20.6 ps with
hold +9.9 ps at the fast corner and no failing endpoint. The worst SRAM
clock pin read 50.3 ps at the slow corner and 44.6 ps at the fast. D1 has
52,985 cells, 12.0% of them SLVT, at 58% utilization.

Run R20, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
b39b0c0, met setup at +20.3 ps in the ECO stage and passed every check up
to DRC that had reported, but ``frozen`` failed: the pin placer orders pins
by the netlist, and 741 pins (710 in edge order) had moved from release
1.2's places. The run was stopped there and recorded nothing. D2 places
release 1.2's pins from a list made from its final DEF (commit 03ce01e),
with the scan chains starting and ending where their pins stand. It met
setup at +19.5 ps and hold at +10.1 ps after the ECO stage, and ``frozen``
passed all four items on it.

The delay cells' figure comes from trial Y1, which built the clock tree with
plain buffers on every input. Its work tree also held an unfinished change
to the stall logic, which touches no port register of the west edge. Hold
repair after the tree then put 500 buffers behind ``desc_data``, against 4
in the same step of a run with the delay cells, and 110 and 91 behind
``prior_data``. The west edge's registers sit at the pins and need the
delay cell's padding; the prior data needs about as much repair either way.

Not run: sign-off on T1 to D2, other than ``frozen`` on D2; the fast
corner's setup beyond the stage reports; B1, B2 and D1 were not taken to the
hand-off views.

The messages of commits 0c4184e, b39b0c0, 03ce01e and 3e42373 call runs Y1,
D1 and D2 X2, C1 and C2; they were renamed because those names belong to
earlier runs in the table.
