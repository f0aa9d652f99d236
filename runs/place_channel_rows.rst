P3 and P4: cells in the channel east of bank 3
==============================================

The floorplan check, run on P3, failed one item:

.. code-block:: text

   FAIL  no cell in a macro halo or bank channel (397 found)

The channels carried soft blockages, and tapcell removed the rows between two
banks because they are narrower than the least row width. East of bank 3 the
rows run on into the open area in front of the seed store, so they were kept,
with their endcaps inside the channel, and detailed placement moved 16 flops
and about 30 other cells into it as well. Hard blockages alone had been
tried in the flow's first trials and failed check_placement (DPL-0033) on the
endcaps that tapcell puts under them.

The macro script now cuts the rows out of each channel, all eight alike, and
marks the channel with a hard placement blockage. The endcaps sit at the new
row ends, outside the channel. P4 passes every item of the floorplan check and
the early sign-off run (lock, taps, sdc, constrained, exceptions).

==============================  ======  ======
Figure                          P3      P4
==============================  ======  ======
Cells in halos or channels      397     0
Rows after cutting              1,605   1,473
WNS (ps)                        -76.1   -83.8
TNS (ps)                        -131.0  -83.8
==============================  ======  ======

Both runs fail only the prior input path of the RTL.
