C1 to C4: the SRAM clocks on the register tree
==============================================

The clock tree stage builds the register tree from ``clk`` at the north
edge and then gives the ten SRAMs their clock. We take the SRAM clock pins
off ``clk`` before the tree is built, because the tree builder would
otherwise give them a tree of their own, clocked well ahead of the
registers. The four runs differ only in how the pins are hung on the
register tree afterwards. All four take P8's placement (the synthesis of
e909833) through the stage in ``build/flow_l2``, with estimated wires.

C1: each pin on the nearest ungated leaf net
--------------------------------------------

The first run joined each SRAM clock pin to the ungated leaf net whose
driver lay nearest. Near the banks every leaf is behind a clock gate, so the
nearest usable leaves were 36 to 112 um away, and a bank's pin became the
far end of a long leaf. At the fast corner:

.. code-block:: text

     20  132.8   32.9   25.6  207.1 ^ clkbuf_leaf_46_clk/Y (BUFx8_ASAP7_75t_L)
                495.8  221.6  428.7 ^ u_pipeline.u_row_store.g_bank[2].u_set_b.u_macro/clk
   ...
                             -205.5   slack (VIOLATED)

The bank was clocked 250 ps after the register that writes its address, with
a slew of 496 ps at its clock pin, and hold at its address and data pins
failed by up to 205 ps (TNS -95,800 ps). Hold repair added 722 buffers and
then stalled in full rows, so we stopped the run.

C2: a buffer of its own, fed from above the leaves
--------------------------------------------------

Each SRAM got a buffer at its clock pin, fed from the nearest tree net two
levels above the ungated leaves, so that the buffer stands in for a leaf.
Hold then failed by 65 ps at most, on port and scan paths rather than at the
SRAMs, and repair closed it with 3,867 buffers. The buffers themselves,
though, were legalized far from where they had been planned, since the bank
channels have no rows, and the worst SRAM clock pin had 106 ps of slew.

C3 and C4: legalized first, then fed
------------------------------------

Each buffer (now BUFx16f) is first legalized, which for most banks puts it
at the edge of the centre band some 50 um from the pin, and only then takes
the nearest tap net, so its input wire is short as well. C4 also gives the
ten wires from the buffers to the SRAM pins a non-default rule of twice the
width and spacing, to which the extraction after routing holds them.

==========================================  ========  ========  ========  ========
Figure (slow corner unless named)           C1        C2        C3        C4
==========================================  ========  ========  ========  ========
Worst slew on a clock net (ps)              496 fast  106.3     94.6      93.8
Clock net pins over 60 ps                   n/a       29        22        15
Hold WNS before repair, fast (ps)           -205.5    -64.4     n/a       n/a
Setup WNS after repair (ps)                 n/a       +18.6     +26.3     +19.9
Hold WNS after repair, fast (ps)            -205.5    +9.6      +9.8      +10.0
==========================================  ========  ========  ========  ========

What is left
------------

Most of the hold buffers sit on the input ports and the scan paths. The
ports' budgets count from the mean register arrival with a minimum delay of
0, so every capture register later than the mean needs padding, and the scan
input of each flop is driven straight from its neighbour's output. The hold
margin of 10 ps adds to the count.

The stage's slew report lists every pin of the clock nets, buffer inputs
included. In C4 the worst are the inputs of the two bank-0 buffers, which
stand in the west strip about 100 um from the nearest tap net. Register clock
pins stay under 48 ps by the tree builder's own count. Sign-off judges clock
pins at the typical corner, which this stage does not measure.

The SRAM views are typical only, so every arrival and slack through a macro
is an estimate.
