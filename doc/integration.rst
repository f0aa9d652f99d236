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
