P5: first placement of the full datapath
========================================

P5 places a synthesis of the RTL at 20522e3: 42,147 cells, 8,943 flops and
ten macros. It is the first run with the whole datapath and the reworked
prior input, and it passes the floorplan check and the early sign-off run.

Outline
-------

The floorplan stage prints how it sizes the core:

.. code-block:: text

   macro area            16116.7 um2
   cell area (netlist)    6344.3 um2
   scan twin growth        651.9 um2
   taps (estimate)         126.8 um2
   core at 56 %          41504.4 um2
   least core height      167.60 um (prior band 166.6 um and its halo)
   least core width       244.69 um (bank columns, seed store and prior band in one row)
   core                 247.54 x 167.67 um, 621 rows of 4584 sites, ratio 1.476:1

The prior band sets the height, so 56% gives 1.48:1, the nearest to 1.6:1
that the macro allows at this cell area. The macro row (four bank columns
with their channels, the seed store and the prior band) needs 244.7 um, only
3 um less than the width that 56% asks for, so a smaller netlist would be
sized by the macros and not by the utilization. After placement the design
takes 57.0% of the core, 400 um2 more than the estimate: 739 buffers at the
ports, 556 in the scan enable tree, and timing-driven sizing. The 3,994 taps
and endcaps take 116 um2, close to the estimate.

Timing
------

Setup at the slow corner, functional mode (``scan_en`` held at 0), ideal
clocks, 5% OCV, 10% on the SRAMs and 30 ps uncertainty:

=========================================  =========  ============================================
Group                                      Slack      Worst path
=========================================  =========  ============================================
All                                        -32.4 ps   argmin ``best_above`` to subpixel remainder
Row-store read, S1 (SRAM to set select)    +362.7 ps  bank 0 set A ``rd_out`` to ``span_data``
Set select to window alignment             +561.6 ps  ``span_data`` to ``window_data``
Bank data to the comparators               +39.7 ps   ``window_data`` to a Hamming unit
Left descriptors to the comparators        +29.4 ps   ``window_left`` to a Hamming unit
Stall to the clock-gate enables            +267.0 ps  ``stall_q`` copy to the band writer's gate
Input ports                                +63.5 ps   ``prior_valid`` to ``u_prior.count_q``
Output ports                               +137.2 ps  ``u_prior.ready_q`` to ``prior_ready``
=========================================  =========  ============================================

TNS is -183 ps. The failing paths all end in the subpixel fitter. The worst
has 25 cells after its flop, eleven of them full adders, with little wire, so
the logic and not the placement sets it. The S1 read path, estimated in the plan at about 890 ps
with the alignment in the same cycle, arrives at 574 ps now that set select
and alignment are separate stages; its SRAM clock-to-output is 240 ps.

Congestion
----------

The trial global route ends with no overflow and uses 17% of the tracks
(M4 26%, M6 27%, the others 11 to 16%). Its tightest spots, at 119 to 120% of
what detailed routing fills with ease, lie over the inner ends of the banks,
where the 256 read pins leave towards the centre band and the write bus
crosses set A on M6; 6% of the die is above 100%.

The bank channels are far from the plan's estimate of 90% of their vertical
tracks. Each bank is turned so that its read pins sit at the end next to the
centre band, and the read data leaves the channel there, so at mid-height a
channel carries only 38 to 128 nets against 770 vertical tracks (M3, M5 and
M7):

==========  ======  ======
Bank        Set A   Set B
==========  ======  ======
0           128     75
1           77      85
2           62      66
3           53      38
==========  ======  ======

We keep the 12 um channels for now. The outline is set by the cell area and
not by the macro row, so narrower channels would not shrink the die, and the
detailed router will show whether the pin ends of the banks need the room.

Scan
----

The 8,943 flops form eight chains of 1,117 and 1,118. Each chain runs north to
south down the west half of its strip and back up the east half, so both its
ends lie as far north as the cells allow (just below set A for six chains,
at the north edge for the two east of the banks). ``scan_en`` drives every
scan flop and all 50 clock gates. Placement repair buffered it for load and
slew into a 15-level tree of 556 buffers. A balanced tree for the shift mode
remains to be built with the clock tree.

Checks
------

``make check-floorplan`` passes all 82 items. With one ``desc_data`` pin moved
to the north edge of a copy of the DEF it fails, as it should:

.. code-block:: text

   FAIL  every pin on its edge ['desc_data[0] (north, want west)']
   1 failed

``signoff run signoff/dre.toml --early build/dre/place/dre.def`` gives
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passing, in about 4.5 minutes (40,774 endpoints timed).

Run times
---------

Floorplan, with the power grid, taps and the scan swap, takes about 10 s.
Placement takes 50 s with four threads, of which global placement is 33 s and
the trial global route 8 s.
