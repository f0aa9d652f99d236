Integration notes
=================

Helmond-DRE is delivered as one flat hard macro. ``make handoff`` writes its
views into ``build/dre/handoff``:

=========================  ===============================================
File                       Contents
=========================  ===============================================
``dre.gds``                layout; the SRAM cells are left empty, to be
                           replaced by the memory compiler's GDS
``dre.lef``                abstract with pins and obstructions
``dre.v``                  routed netlist with scan
``dre_slow.lib``           timing view at SS, 0.63 V, 100 C
``dre_fast.lib``           timing view at FF
``dre_slow.spef``          parasitics (one set of extraction rules serves
``dre_fast.spef``          both corners)
``dre_func.sdc``           functional mode constraints
``dre_shift.sdc``          scan shift mode constraints
=========================  ===============================================

This note lists what the SoC must provide around it.

Neighbours
----------

======================  =====  ===============================================
Neighbour               Edge   What it must do
======================  =====  ===============================================
Pyramid front end       West   send each frame as a header beat and the
                               descriptor beats in the engine's order; hold a
                               beat until it is taken; budget 350 ps
Post-filter             East   restart its frame count at every frame-start
                               beat (96 bits of ones); budget 400 ps
Memory fabric           North  return each pair's coarse map unchanged, word 0
                               with its flag and tag, as the next frame's
                               prior; budget 550 ps each way
Clock and reset         North  one clock at 1.0 GHz; ``rst_n`` synchronous to
                               it, at least four cycles low
Test controller         North  ``scan_en``, eight scan inputs and outputs;
                               shift at 100 MHz
======================  =====  ===============================================

The front end and the fabric should restart their streams at a frame
boundary when the engine is reset. If they do not, the engine recovers by
itself: it drops descriptor beats until a valid header, and prior words
until a map whose tag the header names. The host must give each frame's
header the tag of its own coarse map and the tag of the map that it expects
as its prior, and keep the tags of one camera pair increasing by one a
frame (modulo 256), so that an older map is told from a newer one.

Skid buffers
------------

The engine stops taking descriptor beats and stops sending one cycle after
its stall is raised, and its handshake outputs come from registers. The
neighbours size their skid buffers for that one-cycle delay. No multicycle
or false path is used on the stall or on the broadcast descriptors.

Power and clock
---------------

The block is fed over its M9 straps and draws nothing through signal
pins. The clock enters at the north edge and the block builds its own tree,
whose latency is given by the Liberty views. Every register is a scan flop,
in eight chains from ``scan_in[i]`` to ``scan_out[i]``. The chains invert,
so a pattern comes out complemented after an odd number of flops.

Hand-off checks
---------------

Three make targets describe and check the hand-off views of a routed build.
``make scan-chains`` writes ``dre_scan.chains`` into the hand-off folder,
``make report-insertion`` writes ``dre_insertion.txt`` there, and ``make
check-model`` times each Liberty view against the flat routed block. Each
target fails when it cannot read an input. The figures below are from
sign-off run S2.

Scan chain file
~~~~~~~~~~~~~~~

The chain file is traced from the routed netlist and gives what a test
controller needs to load and unload the registers. It is plain text, one
record a line, and ``#`` starts a comment. A header gives ``design dre``,
``chains 8`` and ``scan_flops`` with the count of scan flops. Each chain
follows as a block:

===================  ==========================================================
Record               Meaning
===================  ==========================================================
``chain N``          start of chain N (0 to 7)
``scan_in P``        its scan input port, ``scan_in[N]``
``scan_out P``       its scan output port, ``scan_out[N]``
``length L``         flops in the chain
``output_inverted``  ``yes`` where a bit shifted in leaves ``scan_out``
                     complemented after L shifts, else ``no``
flop lines           ``position load_inverted unload_inverted name``, one per
                     flop in shift order, position 1 next to ``scan_in``
``end_chain N``      end of the chain
===================  ==========================================================

``load_inverted`` is 1 where the flop stores the complement of the bit that
entered at ``scan_in``. ``unload_inverted`` is 1 where ``scan_out`` shows the
complement of the stored value. The register holds the stored value in the
RTL's polarity. To load value v into the flop at position p, a controller
shifts v, inverted when ``load_inverted`` is 1, as the p-th bit from the end
of an L-bit load. After capture, that flop's value appears at ``scan_out`` after
L - p shifts, inverted when ``unload_inverted`` is 1. Instance names are
given as the timer and the layout use them (``u_input.tail_q[389]$_DFF_P_``).
The netlist escapes them with a backslash and the DEF escapes the brackets.

Each flop inverts (the kit's scan flop has only QN), and the trace counts
the inverters on the scan path as well, so a chain's output is inverted when
its flops and inverters add up to an odd number. On S2 chains 3 and 7 have
1,130 flops and do not invert. The other six have 1,129 flops and invert. All
inverter counts are even (0 to 16). Two simulations of the routed netlist
confirm the file before it is written into the hand-off folder. The first
is the shift of the scan check, which shifts a pattern through all eight
chains from an unknown start and checks every bit at ``scan_out`` against
the pattern, inverted where the chain's parity says so. The trace must give
every chain the length and the inversion with which it shifted. The second
is generated from the file itself. It loads the chains as the file says,
checks the QN of every flop, and checks every bit of the unload at the scan
outputs. It does so twelve times, once with all zeros and then once for each
bit of the position number, so a flop in the wrong place or with the wrong
inversion fails in at least one load. On S2 both pass. The script writes no
file on a dead end, a branch or loop of the scan path, a chain that ends at
another chain's output, or a flop in two chains or in none.

Timing model
~~~~~~~~~~~~

``dre_slow.lib`` and ``dre_fast.lib`` each hold one cell, ``dre``, with
setup and hold arcs from ``clk`` to every input, clock-to-output arcs to
every output, and the clock tree path. The arcs count from the ``clk`` pin,
so they include the block's clock insertion delay. The views were written
with the functional constraints without port drivers, and two of their
properties matter at the top:

* The clock-to-output arcs and the clock tree path are nominal. The setup
  and hold arcs already include the 5% on-chip variation of the block's
  paths. The top must therefore apply its 5% cell derate to this cell as to
  any other, and the check arcs are left alone because a cell derate does
  not touch them.
* An output pin's capacitance includes the routed wire from the block's
  output buffer to its pin (35 fF on ``desc_ready``, whose buffer stands
  167 um from the pin).

``make check-model`` times the block at each corner in two sessions. The
first reads the routed database with that corner's SPEF and the functional
constraints, with clocks propagated, and records every port's worst setup
and hold slack. The second reads the corner's Liberty view under a wrapper
that passes each port straight to the cell, reads the same functional
constraints, and compares port by port.

The functional constraints count each budget from the clock arrival at a
reference register near the mean arrival, late for an input's setup and an
output's hold, early for an input's hold and an output's setup. In the
wrapper no register is visible, so the same constraints count the budgets
from the edge at the ``clk`` port. Both sides measure the same budget when
the wrapper's slack is moved by the reference register's arrival: less the
late arrival for an input's setup, plus the early arrival for its hold,
plus the early arrival for an output's setup and less the late arrival for
its hold. With the functional BUFx2 driver on ``clk`` that arrival is 235.9
ps early and 275.5 ps late at the slow corner, and 138.8 and 161.6 ps at the
fast corner. An integrator who times the block under the model does the
same. An input budget of B ps becomes an input delay of B ps plus this
arrival, counted from the edge at the block's ``clk`` pin, and an output
budget of B ps becomes an output delay of B ps less the arrival.

An output budget's capture clock lies outside the model, so the model
cannot take back the pessimism of the clock path that the output's register
shares with the reference register. The flat timing does, and on S2 it
credits 13.4 ps at the slow corner and 6.9 to 14.6 ps at the fast corner.
The model therefore reads that much less slack at every output, which is
safe. The check compares the model with the flat slack without that credit
and reports the credit beside it.

The tolerance is 2 ps either way. Without port drivers the model gives
every input's flat slack to 0.01 ps, because its tables hold the slews and
loads at which it was written. With the BUFx2 drivers of the functional
constraints, two assumptions of the model come in. The driver in the
wrapper sees the model's pin capacitance as one lumped load, where in the
flat block it drives the routed net. The ``clk`` slew of about 60 ps falls
between the table points at 40 and 80 ps, where the tables are read by
linear interpolation. On S2 these moved a port's slack by 1.4 ps at most. A
difference beyond 2 ps is therefore taken as a fault of the model. Any port
of the netlist that is missing from the model, a port that is timed on one
side only, a missing report and an unreadable line fail the check as well.

===========  ==========  ==============================  ==============================
Corner       Ports       Setup, model less flat          Hold, model less flat
===========  ==========  ==============================  ==============================
slow         754 timed   -1.28 ps (``scan_in[5]``)       +0.89 ps (``scan_in[5]``)
fast         754 timed   -1.41 ps (``disp_data[80]``)    -1.07 ps (``disp_ready``)
===========  ==========  ==============================  ==============================

The differences are against the flat slack without the credit. With the
credit, the model reads at most 14.62 ps less setup slack and 13.06 ps less
hold slack at the slow corner, and 15.75 and 13.84 ps less at the fast
corner (``scan_out[2]``), all on outputs. Eight inputs are timed on neither side: ``scan_en``, which
is held at 0 in function, and ``prior_data`` bits 12 to 14 and 60 to 63,
which no register reads. The model was checked in the functional mode
only, and its minimum period and pulse width are not compared.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

``make report-insertion`` reads the routed database with each corner's SPEF
and the constraints from which the views were written (functional, no port
drivers, so the ``clk`` slew is 0). It reports the rising arrival at every
register, clock gate and SRAM clock pin, nominal and with the 5% derates,
and compares the range with the model's clock tree path. The model's
``min_clock_tree_path`` and ``max_clock_tree_path`` are the earliest and
latest nominal arrival over the registers and the SRAM clock pins together.
The clock gates are not counted. The check fails when either end differs
from the model by more than 1 ps. The table values have two decimals, and no
interpolation is involved at a slew of 0.

===============================  ===============  ===============
S2, ps from the edge at ``clk``  Slow             Fast
===============================  ===============  ===============
Registers, nominal               195.4 to 250.1   121.3 to 160.2
Registers, with 5% derates       185.7 to 262.6   115.2 to 168.2
SRAM clock pins, nominal         180.6 to 250.3   121.3 to 169.4
Clock gates, nominal             78.0 to 218.5    50.6 to 141.2
Mean register arrival, derated   214.9            134.3
Model clock tree path            180.57, 250.27   121.28, 169.38
===============================  ===============  ===============

Both ends agree with the model to 0.01 ps at both corners. At the slow
corner both ends are set by SRAMs, the earliest by bank 1 of set A and the
latest by bank 0 of set A. The per-pin arrivals of all eleven SRAM clock
pins (the seed store has two) are in ``dre_insertion.txt``. The insertion
delay grows with the slew at ``clk``, and the model's table holds that as
well. At the slow corner both ends are about 10 ps later at a slew of 40 ps
than at 0.
