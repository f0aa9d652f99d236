Integration notes
=================

Helmond-DRE is delivered as one flat ASAP7 hard macro, ``dre``, of
253.53 x 171.99 um. Release 2.6 is the 1.33 GHz speed grade. It has the
function of releases 2.3 to 2.5, weak-match marking included (Helmond-DRE
interface, Weak matches), with a prior search that recovers the fabric's
loop after a reset or a dropped header, and runs on one clock, ``clk``,
with a period of 0.750 ns at the slow corner (SS, 0.63 V, 100 C), in the
die and with the pins of releases 1.2 to 2.5. It takes descriptors at the west edge, sends
disparities at the east edge and talks to the memory fabric at the north
edge. Chip integration needs only the views and these notes.

These notes describe release 2.6 as run R30 built it from a clean checkout
of commit d9fba3a (``make signoff SIGNOFF_FLAGS=--record``). R30 gave
SIGNOFF PASS, and every one of the project's own checks passed. Every
figure here is from R30 unless another run is named. Release 2.5's figures
are from its run R29 (commit ce06fde, released as 9c3c212), release 2.4's
from R28 (commit cd1c383, released as b3f2bef), release 2.3's from R27,
release 2.2's from R25 and release 2.1's from R24. Figures that
pass through an SRAM rest on the macros' typical-only views and are
estimates. Releases 1.0 to 1.2 are the 1.0 GHz grade (see Release 1.2
below), releases 2.0 to 2.3 the 1.2 GHz grade and releases 2.4 to 2.6 the
1.33 GHz grade.

Release 2.6 against release 2.5
-------------------------------

Release 2.6 runs at release 2.5's grade in release 2.5's die and pins. The
LEF of R30 is byte for byte release 2.5's, so a top built for release 2.5
keeps its floorplan and its routing to the block, and takes the new
Liberty, SPEF, netlist and chain files. Two things change at the ports:

* The prior search judges every flagged word by a list of the maps due
  from the fabric's loop (Helmond-DRE interface, Coarse map and prior map).
  A stream that keeps the loop, as Neighbours below asks, is taken exactly
  as before. With this release's testbench and cases, the port traces of
  release 2.5's RTL and of this one are the same cycle for cycle in 13 of
  the 15 runs that release 2.5 had, in the simulator. The two that differ,
  edges and reset_held, send streams that break the loop, and release
  2.5's RTL fails them now. Where a reset or a dropped header has
  broken the loop, release 2.5 could wait for ever or drop a map that
  another pair needed. Release 2.6 runs such a frame on its default seed,
  leaves a map that a later frame may name waiting, and the first frame
  after a reset waits at most 1,024 cycles for a prior word when nothing
  is due. The fabric and the host need no change, save that the maps on
  their way back must carry distinct tags, which release 2.5's rule needed
  as well.
* The shift mode's constraints no longer hold ``scan_en`` at 1, and
  sign-off times its switching to every scan enable and clock-gate test
  enable against its 2.5 ns budget at both corners. The test controller's
  budget is the same as before, and it is now met by sign-off rather than
  assumed (Timing below).

The layout is new from synthesis on, with release 2.5's flow. Every scan
chain now holds an odd number of flops, so every chain's output is
inverted (Scan below). What changes for the integrator:

====================================  ===================  ===================
Figure                                Release 2.6 (R30)    Release 2.5 (R29)
====================================  ===================  ===================
Clock period                          750 ps               750 ps
Clock tree path, slow (min, max)      150.29, 258.18 ps    155.17, 269.67 ps
Clock tree path, fast (min, max)      107.88, 176.41 ps    111.65, 184.04 ps
Hold buffers                          266                  310
Scan flops                            8,616                8,496
Clock gates                           64                   63
Cells (without SRAMs, fill and taps)  48,898               49,221
SLVT share of the cells               13.4%                14.3%
Workload power, typical corner        114.1 mW             114.3 mW
Scan chain length                     1,077 flops          1,062 flops
Scan chain outputs inverted           all eight            none
====================================  ===================  ===================

``make report-views`` in R30 compared every Liberty entry with release
2.5's, which the same run rebuilt from 9c3c212. Of the 6,936 entries of
each view, 5,780 (slow) and 5,783 (fast) moved by more than 0.005 ps or fF
at some table point, and 3,803 and 3,759 by more than 1 ps. We traced only
the largest. The coarse-map data outputs are driven by BUFx2 SLVT cells,
where R29 had BUFx6f (and BUFx3) cells, so the pins' max capacitance falls
to 92.16 fF, and at the large loads of the tables the output transition
rises by up to 310 ps (``cmap_data[9]``) and the delay by up to 126 ps
(``cmap_data[54]``). At the 10 fF load that the block was closed with, the
outputs keep their 550 ps budget. A top that loads these pins more heavily
must time them through the new views. The other changes, of up to 43 ps on
the setup and hold arcs of ``disp_ready`` and ``desc_data``, come with the
new placement and repair and were not traced class by class.

Release 2.5 against release 2.4
-------------------------------

Release 2.5 runs release 2.4's function at 0.750 ns in release 2.4's die
and pins (Helmond-DRE specification, Speed grade). Its band-base queue
holds three bases instead of four, which no port can see (Helmond-DRE
specification, Band-base source). The LEF of R29 is byte for byte release
2.4's, so a top built for release 2.4 keeps its floorplan and its routing
to the block, and takes the new Liberty, SPEF, netlist and chain files. The
layout is new from synthesis on. The north port registers take their clock
from a branch of the clock entry, each SRAM clock feed has a BUFx8 at its
tap and a BUFx16f repeater halfway, the ECO stage tunes the north feeds and
the buffers on the port paths, and the west delay cells are fixed beside
their pins. What changes for the integrator:

====================================  ===================  ===================
Figure                                Release 2.5 (R29)    Release 2.4 (R28)
====================================  ===================  ===================
Clock period                          750 ps               750 ps
Clock tree path, slow (min, max)      155.17, 269.67 ps    141.43, 265.53 ps
Clock tree path, fast (min, max)      111.65, 184.04 ps    105.65, 183.99 ps
Registers, nominal arrival at SS      234.30 to 269.67 ps  231.64 to 265.53 ps
Buffers in the clock tree             492 (all SLVT)       463 (all SLVT)
Hold buffers                          310                  303
Scan flops                            8,496                8,528
Registers                             8,514                8,546
Cells (without SRAMs, fill and taps)  49,221               49,069
SLVT share of the cells               14.3%                25.3%
Workload power, typical corner        114.3 mW             116.7 mW
Scan chain outputs inverted           none                 none
====================================  ===================  ===================

``make report-views`` in R29 compared every Liberty entry with release
2.4's, which the same run rebuilt from b3f2bef byte for byte as R28 had
written them. An entry counts as changed when it moves by more than
0.005 ps (or fF) at any table point:

=========  =======  =======  =================
View       Entries  Changed  By more than 1 ps
=========  =======  =======  =================
Slow (SS)  6,936    6,103    3,979
Fast (FF)  6,936    6,106    3,911
=========  =======  =======  =================

We traced the changes on 26 ports, those with the largest change in each
class, by timing their worst setup and hold paths in both routed databases,
one corner a session, each with its own hand-off SPEF and under the
constraints that its views were written from (``model.sdc``). Figures are
at the slow corner unless a corner is named. Liberty changes are read at
zero input slew and, for outputs, at the smallest load of release 2.4's
tables.

* Clock tree path. Its minimum is now the clock pin of row-store bank 3,
  set B, at 155.17 ps (111.65 ps at FF), 13.7 ps later than release 2.4's
  earliest sink, bank 0 of set A (6.0 ps later at FF). Each SRAM feed is a
  BUFx8 at its tap with a BUFx16f repeater halfway to the gate, and the
  eleven feeds hang on three upper nets of the tree. The SRAM clock pins
  span 155.2 to 224.2 ps against 141.4 to 220.3 ps. The maximum is a
  correlator register at 269.67 ps, 4.1 ps later than release 2.4's
  ``span_data[219]`` (0.05 ps later at FF). The registers' window is
  35.4 ps wide instead of 33.9 ps, and the tree has 492 buffers against
  463, with the nine stages of the north branch, the eleven repeaters and
  nine more in the register tree. Its registers still sit about nine
  stages from the port (9.02 on average against 9.06).
* ``desc_data`` setup and hold arcs. Every delay cell now stands within
  4.1 um of its pin, where 70 stood 10 to 32 um away in R28. The port then
  drives a short wire and the cell drives the rest, so these 70 bits' paths
  are longer and their setup arcs rise by 22.6 ps on average (up to
  76.9 ps) while their hold arcs fall by 8.5 ps. ``desc_data[374]``, for
  example, has a setup path 47 ps longer, and its setup arc rises from
  -68.9 to -24.8 ps. Eleven bits of header words 3 and 10 changed sides.
  Their input buffer entries stand beside the limit, gain and offset
  registers in one release and at the west strip in the other, 14 bits
  east in R28 and 11 in R29. ``desc_data[100]``'s head register now stands
  at x = 178.2 um instead of 3.1 um, behind four repair inverters, so its
  setup path is 87 ps longer, its setup arc rises from -72.7 to +21.6 ps
  and its hold arc falls from 153.8 to 83.0 ps. ``desc_data[341]`` went the
  other way (setup -75.9 ps, hold +76.9 ps). The other 431 bits move by
  -64 to +78 ps (setup) and -40 to +67 ps (hold) with the repair and the
  register places behind their cells, 1.6 and 6.7 ps on average.
* ``desc_valid``'s buffer stands at its pin (4.0 um, 27.9 um in R28) and
  drives two repair inverters toward the input buffer's ready register. Its
  setup path is 50 ps longer and its setup arc rises by 63.5 ps (from
  -44.5 to +18.9 ps), and its hold path, which ends at a stall register, is
  35 ps longer, so its hold arc falls by 38.1 ps. ``disp_ready``'s worst
  setup path ends at the east buffer's count register instead of its read
  pointer, 25 ps shorter (setup arc -34.3 ps falling, +4.1 ps rising).
* North inputs. Their registers take the clock from the north branch
  (Helmond-DRE specification, Clock tree). The coarse-map registers clock
  about 5 ps earlier at SS than on their tree taps in R28, and
  ``u_cmap.select_q[3]`` has a hold buffer at its input, so
  ``cmap_ready``'s setup arcs rise by 5.1 and 8.1 ps and its hold arcs by
  11.4 and 8.4 ps. ``rst_n``'s register is an SDFHx4 instead of an SDFHx2
  and clocks 2.5 to 4.8 ps earlier, so its setup arc rises by
  12.5 ps and its hold arc falls by 15.1 ps. The ECO stage retuned the
  buffers between the prior port and its register, and ``prior_data`` moves
  by -11.0 to +13.1 ps (setup) and -11.3 to +10.4 ps (hold), -0.1 and
  +0.6 ps on average. ``prior_valid`` moves by less than 5 ps.
* Scan inputs. The chains are stitched anew, and seven of the eight inputs
  reach another first flop. ``scan_in[3]``'s setup arc falls by 16.5 ps and its hold arc
  rises by 15.0 ps, and ``scan_in[7]`` moves the other way (+27.4 and
  -21.5 ps).
* Output clock-to-output arcs. The coarse-map registers launch about 5 ps
  earlier on the branch, so ``cmap_data`` moves by -19.0 to +7.6 ps, 9.8 ps
  earlier on average. ``desc_ready`` (-24.1 ps) and ``disp_valid``
  (-16.7 ps) come from ``u_reset.pin_q``, whose clock is 4.8 ps earlier and
  whose paths to these pins are 15 to 18 ps shorter. ``prior_ready`` moves
  by -13.3 ps and ``cmap_valid`` by -5.3 ps. ``disp_data`` moves by -17.2
  to +36.1 ps, 9.6 ps later on average, because repair built the ring's
  read select anew and every ``disp_data`` pin now has a BUFx2, where R28
  had BUFx3 on 24 bits and BUFx6f on 24. ``disp_data[66]``'s path, for
  example, is 44 ps longer. The largest single table changes of the slow
  view are on ``disp_data[85]``'s output transition (805 ps) and
  ``disp_data[42]``'s clock-to-output (381 ps), at the largest load of
  release 2.4's tables, where a BUFx6f is now a BUFx2.
* Scan outputs. The chains end at other flops, and the arcs move by -67.9
  to +43.2 ps.
* Pin capacitances and limits. With the delay cells at their pins, 67
  ``desc_data`` capacitances fall by more than 1 fF (``desc_data[64]`` from
  6.98 to 1.10 fF) and none is above 3.0 fF (29 in R28), the largest
  1.21 fF. ``desc_data[374]``'s ``max_transition`` rises by 5.7 ps.
  ``desc_valid`` falls from 3.35 to 0.80 fF and ``desc_ready`` rises from
  3.44 to 4.98 fF. ``scan_out[2]``'s
  buffer stands 52 um from its pin instead of 116 um, so its capacitance
  falls from 16.68 to 6.48 fF, and ``scan_in[3]``'s rises from 7.12 to
  11.36 fF. ``max_capacitance`` is 92.16 fF instead of 184.32 fF on
  ``prior_ready``, 20 ``cmap_data`` bits and the 24 ``disp_data`` bits that
  had a BUFx6f.
* Minimum period and pulse width at ``clk``. The minimum period is
  735.21 ps against 721.08 ps (532.66 against 513.49 ps at FF). The worst
  register-to-register path at SS is now the warper's u accumulator
  (``acc_u_q[3]`` to ``acc_u_q[26]``) with 14.79 ps of slack, and at FF it
  runs from row-store bank 3, set A to ``span_data[90]``. The falling pulse
  width rose from 138.14 to 156.85 ps (73.76 to 75.23 ps at FF), and we
  have not traced it to a clock pin.

The scan chains hold 32 flops fewer and are stitched anew, so a test
program must be regenerated from the new chain file. No chain's output is
inverted.

The LEF of R29, in the hand-off and final folders, has the same SHA-256 as
release 2.4's hand-off LEF (``sha256sum``), and ``make report-views``
finds ``dre.lef`` unchanged. The final DEFs have the same die area and the
same PINS section, supply pins included, ``scripts/pin_table.py`` gives the
same output on both, and the sign-off command's frozen check in R29 found
no change of ports, pins, pin order or outline against release 2.4's final
DEF.

The budgets stay at 350, 400 and 550 ps. Under the views' constraints they
count from a reference register that the clock reaches at 233.5 ps (early)
and 272.0 ps (late) at SS and at 161.3 and 187.6 ps at FF, against 229.1,
270.2, 159.2 and 185.4 ps in R28 (``dre_insertion.txt``). An integrator
who times the block under the views adds these arrivals to the budgets as
described under Timing model. Without port drivers, read on the flat block
in the same sessions, the worst setup slack of each interface is:

=================  =============================  =============================
Interface, SS      R29                            R28
=================  =============================  =============================
Descriptor input   +54.7 ps (``desc_data[103]``)  +53.1 ps (``desc_data[328]``)
``desc_ready``     +63.6 ps                       +46.6 ps
``disp_ready``     +80.9 ps                       +52.3 ps
Disparity output   +47.3 ps (``disp_data[85]``)   +41.5 ps (``disp_data[68]``)
Prior input        +16.6 ps (``prior_data[36]``)  +19.3 ps (``prior_data[43]``)
``prior_ready``    +28.5 ps                       +26.4 ps
``cmap_ready``     +9.3 ps                        +19.2 ps
Coarse-map output  +7.0 ps (``cmap_data[32]``)    +9.1 ps (``cmap_data[35]``)
``rst_n``          +21.2 ps                       +27.5 ps
=================  =============================  =============================

Both columns come from our sessions on the two databases. Without the
driver the worst port hold check is +9.8 ps at SS (``prior_valid``) and
+0.3 ps at FF (``prior_valid``) in R29. The same reading of release 2.4's
database gives -1.7 ps at FF on ``prior_data[28]``, where earlier sessions
gave +2.6 ps (Release 2.4 against release 2.3, Port budgets), and we have
not traced the difference.
With the BUFx2 drivers of the functional constraints, ``make check-model``
reads ``cmap_ready``'s setup at -1.70 ps on the flat block at SS and the
model reads -1.74 ps, while the sign-off command reads +1.57 ps on the same
port with its own extraction (Timing). A top that times the block under the
model with that driver and the full 550 ps budget sees this port fail by
about 1.7 ps.

We traced 26 of the 754 timed ports and did not rebuild the arcs from the
paths, traced the minimum period at its ends only and did not trace the
pulse widths.

Release 2.4 against release 2.3
-------------------------------

Release 2.4 runs release 2.3's function at 0.750 ns (1.33 GHz) in release
2.3's die and pins (Helmond-DRE specification, Speed grade). The LEF of R28
is byte for byte release 2.3's, so a top built for release 2.3 keeps its
floorplan and its routing to the block, and takes the new Liberty, SPEF,
netlist and chain files. The inside is new from the RTL on. The north port
registers stand at their pins, each with a clock feed buffer of its own.
The coarse-map word is held in two slots behind four select copies, and
the east buffer is a ring of three entries read through a pointer.
``desc_valid`` and ``prior_valid`` are selected last, and the clock tree is
built of SLVT buffers. What changes for the integrator:

======================================  ==================  ==================
Figure                                  Release 2.4 (R28)   Release 2.3 (R27)
======================================  ==================  ==================
Clock period                            750 ps              833 ps
Clock tree path, slow (min, max)        141.43, 265.53 ps   187.31, 307.95 ps
Clock tree path, fast (min, max)        105.65, 183.99 ps   125.88, 192.56 ps
Registers, nominal arrival at SS        231.64 to 265.53    266.69 to 307.95
                                        ps                  ps
Buffers in the clock tree               463 (all SLVT)      446 (all LVT)
Hold buffers                            303                 313
Scan flops                              8,528               8,456
Registers                               8,546               8,474
Cells (without SRAMs, fill and taps)    49,069              49,406
SLVT share of the cells                 25.3%               9.2%
Scan chain outputs inverted             none                all eight
======================================  ==================  ==================

``make report-views`` in R28 compared every Liberty entry with release
2.3's. An entry counts as changed when it moves by more than 0.005 ps (or
fF) at any table point:

=========  =======  =======  ==================
View       Entries  Changed  By more than 1 ps
=========  =======  =======  ==================
Slow (SS)  6,936    6,241    4,305
Fast (FF)  6,936    6,244    4,314
=========  =======  =======  ==================

The views of R28 are written with a false path from ``scan_en`` in place of
its case analysis (see Timing model), and the top must still hold
``scan_en`` at 0 in function. We traced the changes by timing the worst
setup and hold path of every port in both routed databases, one corner a
session, each with its own hand-off SPEF and under the constraints that its
views were written from. Every input arc rebuilt from these paths agrees
with its Liberty value at zero slew within 0.01 ps at both corners. Figures
below are at the slow corner unless a corner is named. Liberty changes are
read at zero input slew and, for outputs, at the smallest load of release
2.3's tables.

* Clock tree path. The tree is built of SLVT buffers and comes earlier
  everywhere. The registers' window opens 35.1 ps earlier and closes
  42.4 ps earlier, and it is 33.9 ps wide instead of 41.3 ps. At FF the
  maximum falls by 8.6 ps (183.99 against 192.56 ps). The tree has 463
  buffers against 446, with the 13 new clock feeds of the north port
  registers, 112 BUFx4 instead of 45 and 86 BUFx16f instead of 148. It is
  one level shallower for most registers. 7,168 of the 8,546 registers are
  9 cells from the clock port, 512 are 8, 739 are 10 and 127 are 11, where
  release 2.3 had 10 cells for 5,247 of 8,474, 9 for 3,212 and 11 for 15.
  The minimum is still an SRAM clock pin, now bank 0 of set A at 141.43 ps
  (105.65 ps at FF), 45.9 ps earlier than release 2.3's earliest sink
  (bank 1 of set B). The SRAM clock pins span 141.43 to 211.20 ps against
  187.31 to 244.41 ps. The maximum is a row-store register
  (``span_data[219]``) at both corners.
* Input setup and hold arcs. They move by the change of the data path less
  that of the capturing register's clock. Where the worst path ends at the
  same kind of register as before, the capturing clock is 28 to 51 ps
  earlier at SS (3 to 23 ps at FF), which alone raises the setup arc and
  lowers the hold arc by that much. ``desc_data`` setup arcs move by
  +2.6 ps on average (-95.9 to +57.4 ps) and hold arcs by -29.8 ps (-70.3
  to +64.6 ps). The largest falls are on the bits whose input registers
  release 2.3 placed far east. 40 bits had registers beyond x = 60 um in
  R27, 14 in R28. ``desc_data[340]``'s head register, for example, stands
  at x = 2.6 um instead of 167.9 um, so its setup path is 126 ps shorter,
  its setup arc falls from +45.4 to -50.5 ps and its hold arc rises by
  52 ps. The largest setup rises (up to +57 ps) come from the earlier clock
  together with data paths up to 27 ps longer. At FF ``desc_data`` moves by
  -87.2 to +22.3 ps (setup) and -31.6 to +55.2 ps (hold).
* ``desc_valid`` now drives a plain BUFx2 instead of the HB4xp67 delay
  cell. Its worst setup path ends at the input buffer's ready register
  instead of the head clock gate's enable, whose clock came 99 ps earlier,
  so its setup arc falls by 121.7 ps (+88.9 to -44.5 ps at the rising
  table's origin). Its hold path is 78 ps shorter without the delay cell,
  so its hold arc rises by 46.9 ps. ``disp_ready`` likewise ends at the
  ring's read pointer (``u_east.read_q[0]``) instead of the east head clock
  gate, whose setup time was 64 ps larger, so its setup arc falls by
  37.7 ps and its hold arc by 33.1 ps. ``cmap_ready`` ends at a select
  register instead of the count register, on a path 65 ps shorter, so its
  setup arc falls by 27.6 ps and its hold arc by 38.2 ps. ``prior_valid``
  (-19.3 and -28.4 ps) and ``rst_n`` (-7.2 and +4.2 ps) follow their
  earlier clocks.
* ``prior_data`` meets an input buffer (BUFx2) on every one of the 57
  connected bits, where in R27 12 bits met a hold buffer first, up to 55 um
  from the pin (``prior_data[47]``). The port registers stand at their pins
  (x = 195 to 213 um, y = 164 to 170 um). Setup arcs move by -3.9 ps on
  average (-22.4 to +31.3 ps) and hold arcs by -10.5 ps (-40.0 to
  +6.0 ps).
* Scan inputs. Every chain starts at another flop. The setup arcs rise by
  8.4 to 53.1 ps and the hold arcs fall by 23.4 to 56.1 ps, mostly with
  the earlier clock.
* Output clock-to-output arcs. The launching registers' clocks are 26 to
  48 ps earlier. The coarse-map word now leaves from the slot registers
  through a select (OAI21 or OAI22) and a BUFx6f SLVT output buffer, where
  R27 had a word register and a BUFx2 LVT. ``cmap_data`` therefore moves by
  -57.2 to -13.1 ps (-21.2 to +1.2 ps at FF). ``disp_data`` moves by -12.0
  to +41.6 ps (+20.6 to +46.5 ps at FF), because the ring's read select
  adds about 38 ps to each path behind its register. Its output buffers are
  BUFx6f on 24 bits, BUFx3 on 24 and BUFx2 on 48, against BUFx2 on all 96.
  ``desc_ready`` (-73.3 ps), ``prior_ready`` (-77.3 ps), ``cmap_valid``
  (-49.7 ps) and ``disp_valid`` (-47.9 ps) come earlier with their clocks
  and, except ``disp_valid``, with larger output buffers.
* Scan outputs. Seven of the eight chains end at another flop, and the arcs
  move by -73.8 to +6.1 ps. The largest single table changes of the slow
  view are on ``disp_data[84]``'s output transition (1,065 ps) and
  ``disp_data[85]``'s clock-to-output (534 ps), at the largest load of
  release 2.3's tables, where a BUFx2 is now a BUFx6f.
* Pin capacitances and limits. The outputs with a BUFx6f (the 64
  ``cmap_data`` bits, 24 ``disp_data`` bits and ``prior_ready``) have a
  ``max_capacitance`` of 184.32 fF instead of 92.16 fF. On ``desc_data``,
  72 pin capacitances move by more than 1 fF. 67 of them rise, by up to
  6.0 fF (``desc_data[64]``, 1.02 to 6.98 fF), and 29 pins are above
  3.0 fF (none before). The delay cells stand farther from their pins. 70
  of them are more than 10 um away (6 in R27), the farthest
  ``desc_data[374]``'s at about 32 um (2.3 um in R27). ``max_transition``
  moves by at most 5.6 ps. ``desc_valid`` rises from 1.41 to 3.35 fF, its
  buffer 28 um from the pin. On ``prior_data``, 42 pin capacitances fall by
  more than 1 fF, by up to 7.3 fF (``prior_data[47]``, 9.90 to 2.58 fF),
  and ``max_transition`` rises by up to 12.0 ps (``prior_data[47]``, 306.7
  to 318.7 ps). ``scan_en`` has a BUFx2 RVT instead of a BUFx6f SLVT behind
  its pin (-0.5 fF, ``max_transition`` -2.6 ps), and ``desc_ready``'s pin
  fell from 8.23 to 3.44 fF.
* Minimum period and pulse width at ``clk``. The minimum period is the
  period less the worst register-to-register setup slack, and so falls with
  the period. It is 721.08 ps against 807.39 ps (513.49 against 521.34 ps
  at FF). The worst such path at SS now runs from the sequencer's step
  register to the enable of the seed store's read clock gate
  (``u_base.u_store.u_read_gate``), with 28.92 ps of slack. The worst path
  to a register is from the correlator to the argmin (33.82 ps). The SRAMs'
  own minimum period (157 ps) sets neither. The falling pulse width fell
  from 146.36 to 138.14 ps and the rising one rose from 122.41 to
  124.43 ps (70.17 to 73.76 and 64.45 to 65.04 ps at FF). We have not
  traced them to a clock pin.

The largest changes at single table points are larger than the changes of
the paths themselves, because the views' table indices follow each
release's own slews and loads. The scan chains are stitched anew, with 72
more flops, and no chain's output is inverted any more, so a test program
must be regenerated from the new chain file.

The LEF of R28 and that of R27 (hand-off and final) have the same SHA-256,
and the final DEFs have the same die area (253.53 x 171.99 um) and the same
PINS section, supply pins included. ``scripts/pin_table.py`` gives the same
output on both, and the sign-off command's frozen check in R28 found no
change of ports, pins, pin order or outline against release 2.3's final
DEF.

Port budgets
~~~~~~~~~~~~

The budgets stay at 350, 400 and 550 ps, counted from the mean clock
arrival, so the whole 83 ps of the shorter period comes out of the block's
part of each cycle. At the north edge the block keeps 200 ps of the cycle
instead of 283 ps, at the west edge 400 ps instead of 483 ps and at the
east edge 350 ps instead of 433 ps. An integrator who times the block under
the views sets an input delay of B plus the late arrival of the reference
register and an output delay of B less its early arrival (see Timing
model). That arrival is earlier too. Under the views' constraints at SS it
is 229.1 ps early and 270.2 ps late in R28, against 265.8 and 309.9 ps in
R27 (``dre_insertion.txt`` of each release). At SS an input's setup arc
therefore has 43 ps less room than in release 2.3, and an output's
clock-to-output arc 120 ps less.

The worst setup slack of each interface under the views' constraints, read
on the flat block in our sessions with the hand-off SPEF, is given below.
The model reads the inputs within 0.01 ps of these figures and the outputs
lower by the credit of the common clock path.

======================  ================================  ================================
Interface, SS           R28                               R27
======================  ================================  ================================
Descriptor input        +52.7 ps (``desc_data[328]``)     +51.8 ps (``desc_valid``)
``desc_ready``          +46.8 ps                          +75.7 ps
``disp_ready``          +51.8 ps                          +60.3 ps
Disparity output        +41.7 ps (``disp_data[68]``)      +137.5 ps (``disp_valid``)
Prior input             +18.9 ps (``prior_data[43]``)     +50.7 ps (``prior_data[32]``)
``prior_ready``         +26.6 ps                          +56.3 ps
``cmap_ready``          +18.8 ps                          +37.3 ps
Coarse-map output       +9.3 ps (``cmap_data[35]``)       +56.5 ps (``cmap_data[0]``)
``rst_n``               +27.1 ps                          +66.0 ps
======================  ================================  ================================

With the BUFx2 drivers of the functional constraints, the sign-off command
reads the least setup slack of R28 at +2.06 ps, on ``prior_data[30]``,
where R27 had +23.4 ps on ``cmap_ready``. ``make check-model`` reads
+1.84 ps on the same port.

Without the port driver, the views' constraints put the worst port hold
check of R28 at +9.7 ps at SS, on ``prior_valid``, and at +2.6 ps at FF, on
``prior_data[28]``, in our sessions (R27: +12.4 ps on ``cmap_ready`` and
-2.7 ps on ``prior_data[47]``). No port is below zero at either corner.
With the driver of the functional constraints, every port's hold check
passes. ``make check-model`` reads at least +19.32 ps at SS, on ``rst_n``,
and +2.72 ps at FF, on ``prior_data[58]``, and the sign-off command reads
+17.4 ps and +2.02 ps on the same ports. In R27 the least was on
``cmap_ready`` at both corners.

No port's worst path passes through an SRAM, in either release or at
either corner, so the port arcs rest on standard-cell views alone. The
clock tree path's minimum ends at an SRAM clock pin, but the path to it is
made of standard cells. Every figure that passes through a macro rests on
typical-only views with 10% derates, and is an estimate.

R28 ran the sign-off command, the model check, power and IR drop, and their
figures stand in the sections below. ``make check-model`` passed at both
corners. The model differs from the flat block by 2.11 ps at most
(``scan_in[3]``, setup at the fast corner), and every ``desc_data`` port by
1.24 ps at most, although the delay cells stand up to 32 um from their
pins. We did not split the early (conditional) output arcs, traced the
minimum period at SS only and did not trace the pulse widths.

Release 2.3 against release 2.2
--------------------------------

Release 2.3 adds the weak-match marking (Helmond-DRE interface, Weak
matches) and keeps release 2.2's ports, timing budgets and LEF. The LEF of
run R27 is byte for byte release 2.2's, so its outline and pins are release
2.2's and release 2.1's. A top built for release 2.2 keeps its floorplan and
its routing to the block, and takes the new Liberty, SPEF, netlist and chain
files. The layout inside is new from synthesis on, and the ECO stage repairs
hold to 10.6 ps instead of 7.5 ps (Helmond-DRE specification, Clock tree).
What changes for the integrator:

======================================  ==================  ==================
Figure                                  Release 2.3 (R27)   Release 2.2 (R25)
======================================  ==================  ==================
Clock tree path, slow (min, max)        187.31, 307.95 ps   152.60, 306.14 ps
Clock tree path, fast (min, max)        125.88, 192.56 ps   102.57, 193.47 ps
Registers, nominal arrival at SS        266.69 to 307.95    262.23 to 306.14
                                        ps                  ps
Buffers in the clock tree               446                 404
Hold buffers                            313                 211
Scan flops                              8,456               8,420
======================================  ==================  ==================

We compared every Liberty entry of R27 with release 2.2's. An entry counts
as changed when it moves by more than 0.005 ps (or fF) at any table point:

=========  =======  =======  ==================
View       Entries  Changed  By more than 1 ps
=========  =======  =======  ==================
Slow (SS)  6,936    6,462    3,736
Fast (FF)  6,936    6,467    3,647
=========  =======  =======  ==================

We traced the changes by timing the worst setup and hold path of every port
in both releases' routed databases, one corner at a time, under the
constraints that the views were written from and with that corner's
hand-off SPEF, and every input arc rebuilt from these paths agrees with its
Liberty value at zero slew within 0.01 ps. Figures below are at the slow
corner unless a corner is named. Liberty changes are read at zero input
slew and, for outputs, at the smallest load of release 2.2's tables (about
0.3 fF).

* Clock tree path. The tree built on the new placement is one level deeper
  for most registers. 5,247 of the 8,474 registers are 10 cells from the
  clock port, 3,212 are 9 and 15 are 11, where release 2.2 had 9 cells for
  7,691 of 8,438 and 10 for the rest. The tree has 42 more buffers, with 148
  BUFx16f instead of 86 and 17 fewer BUFx12. The registers' window still
  moves by only a few picoseconds. It opens 4.5 ps later and closes 1.8 ps
  later, so the maximum rises by 1.8 ps (and falls by 0.9 ps at FF). The
  minimum is still an SRAM clock pin, now bank 1 of set B at 187.31 ps, with
  bank 3 of set B next at 187.48 ps. That bank was release 2.2's earliest
  sink at 152.60 ps, so the minimum rises by 34.7 ps (23.3 ps at FF). The
  SRAM clock pins span 187.31 to 244.41 ps against 152.60 to 247.03 ps.
* Delay cells and input buffer registers. Every west input (``desc_valid``
  and the 512 ``desc_data`` bits) drives exactly one delay cell (HB4xp67),
  and nothing else loads the port net. The delay cells stand at their pins,
  half of them within 2.7 um and all but 6 within 10 um, the farthest
  23.9 um (``desc_data[347]``). Release 2.2 had the same delay cells on
  ``desc_data``, 15 of them beyond 10 um and up to 30.7 um away
  (``desc_data[511]``), and drove ``desc_valid`` through a chain of four
  repair inverters instead. The input buffer registers of 472 bits stand in
  the west strip at x = 22.5 to 57.8 um (21.7 to 54.9 um before). Those of
  the other 40 bits (words 3 and 10 and one bit of word 1) stand at
  x = 103.6 to 175.9 um, between their delay cells and the registers that
  take header words 3 and 10. These are the new limit registers at x = 171
  to 175 um and the gain and offset registers at x = 179 to 185 um, beside
  the subpixel fitter, where release 2.2 had the gain and offset registers
  at x = 53 to 59 um. Each of these 40 delay cells drives one or two repair
  buffers or inverters, which carry its output east to the registers.
* Input setup and hold arcs. They move by the change of the data path less
  that of the capturing register's clock. The capturing registers of
  ``desc_data`` are 5 to 17 ps later for setup and 8.5 ps earlier to 4.5 ps
  later for hold, those of ``prior_data`` 4.0 to 6.5 ps and 1.5 to 4.4 ps
  later. The largest changes are on the 40 bits above. Their data paths are
  50 ps longer on average (up to 81 ps) for setup and 54 ps (up to 85 ps)
  for hold, so their setup arcs grow by up to 67 ps (38 ps on average) and
  their hold arcs fall by 25 to 94 ps (``desc_data[123]`` setup from -31.1
  to +35.5 ps, hold from 186.4 to 92.8 ps). At FF their setup arcs grow by
  17 to 64 ps and their hold arcs fall by 26 to 67 ps. The other 472 bits
  move by -42 to +69 ps (setup) and -42 to +26 ps (hold). Their registers
  stay in the west strip, and the changes come from the repair behind the
  delay cell (172 of their setup paths have other cells) and from the delay
  cells that moved back to their pins. ``desc_data[511]``'s cell, for
  example, now stands at its pin instead of 31 um from it, which adds 61 ps
  to its path. ``prior_data`` moves by -18 to +20 ps (setup) and -20 to
  +8 ps (hold). ``desc_valid``'s worst setup path now ends at the enable of
  the input buffer's head clock gate, which stands at x = 89 um instead of
  33 um. That gate's clock is 125 ps earlier and the path 93 ps shorter, so
  the setup arc grows by 35 ps. Its hold path still ends at a stall register
  and is 55 ps longer through the delay cell, so its hold arc falls by
  60 ps. ``disp_ready`` ends its worst setup path at the east buffer's head
  clock gate instead of a register, 116 ps shorter with a clock 48 ps
  earlier, so its setup arc falls by 10 ps. ``prior_valid`` (-7 ps setup,
  +7 ps hold), ``cmap_ready`` (-8 and +8 ps) and ``rst_n`` (-0.6 and
  -3.2 ps) change little. The scan inputs move by -8 to +4 ps (setup) and -3
  to +7 ps (hold), and every chain starts at another flop.
* Output clock-to-output arcs. The launching registers' clocks are 5.0 to
  6.7 ps later for ``cmap_data`` and 3.0 ps earlier to 0.8 ps later for
  ``disp_data``. The output paths change with the places and cells of the
  registers. Nine of the 64 coarse-map word registers have another size or
  threshold voltage, so ``cmap_data`` moves by -28 to +40 ps
  (``cmap_data[0]`` +40 ps on an LVT register that was SLVT and stands 6 um
  further south, ``cmap_data[36]`` -28 ps on an SDFHx1 SLVT register that
  was an SDFHx3 LVT). The path to ``disp_valid`` from the reset register is
  55 ps shorter (-54 ps in the view), because its first inverter is larger
  and its NOR gate now drives the output buffer beside it instead of one
  12 um away. ``desc_ready`` is 14 ps later, ``prior_ready`` 5 ps later and
  ``cmap_valid`` 5 ps earlier.
* Scan outputs. Every chain now ends at another flop, and the arcs move by
  -48 to +34 ps. ``scan_out[2]``'s buffer stands 103 um from its pin instead
  of 52 um, so its capacitance rose from 5.8 to 20.8 fF. Its output
  transition tables changed most (119 ps at one table point of the slow
  view). In the fast view ``scan_out[3]`` changed most (123 ps).
* Pin capacitances and limits. With the delay cells at their pins, the
  ``desc_data`` pins change little. 17 of the 512 pin capacitances move by
  more than 1 fF, from -3.5 fF (``desc_data[293]``, 4.47 to 0.95 fF, its
  cell now at the pin instead of 23 um away) to +1.9 fF (``desc_data[347]``,
  0.98 to 2.90 fF), and none is above 3.0 fF (4.5 fF before). Their
  ``max_transition`` moves by at most 3.7 ps. On ``prior_data``, 12 of the
  57 connected bits meet a hold buffer first (7 before), so 22 pin
  capacitances move by -3.9 to +4.1 fF (``prior_data[47]`` 5.8 to 9.9 fF)
  and ``max_transition`` by -9.3 to +7.2 ps (``prior_data[45]`` 315.6 to
  306.3 ps). ``scan_en`` has a BUFx6f instead of a BUFx12f behind its pin
  (-2.5 fF, ``max_transition`` +5.0 ps), and ``desc_ready``'s driver now
  stands 62 um from the pin instead of 102 um (16.1 to 8.2 fF).
* Minimum period and pulse width at ``clk``. The minimum period is the
  period less the worst register-to-register setup slack. It rose from
  801.10 to 807.39 ps (506.87 to 521.34 ps at FF). The worst such path is
  still the argmin to the subpixel fitter, ending at the same register, with
  25.61 ps of slack instead of 31.90 ps. The SRAMs' own minimum period
  (157 ps) sets neither. The falling pulse width fell from 164.41 to
  146.36 ps (78.01 to 70.17 ps at FF), and we have not traced it to a clock
  pin.

The largest changes at single table points are larger than the changes of
the paths themselves, because the views' table indices follow each
release's own slews and loads (``desc_valid``'s hold arc, for example,
moves by 116 ps at one table point against 60 ps at zero slew). The scan
chains are stitched anew, so a test program must be regenerated from the
new chain file.

The weak-match marking adds no port and no arc. Its 2:1 select between the
code 0xFF1 and the result stands before the east buffer register, and
``disp_data`` is that register's output. In both releases every
``disp_data`` path is the head register, one inverter and the output buffer
(SDFHx1, INVx1 and BUFx2), so the select is on no port path. The
``disp_data`` arcs still move by -15 to +20 ps. The launching clock is
1 ps earlier on average, and the register and inverter stand elsewhere in
the east strip. For example, ``disp_data[7]``'s register is 7.1 um further
from its pin, which adds 17 ps to its path.

Without the port driver, the views' constraints put the worst port hold
check of R27 at +12.4 ps at SS, on ``cmap_ready``, and at -2.7 ps at FF,
on ``prior_data[47]`` (R25: +19.3 ps and +1.1 ps). At FF two more ports
are below zero, ``scan_in[3]`` (-1.7 ps) and ``cmap_ready`` (-0.4 ps).
This reading leaves out the driver on purpose, as the views are written
without it. With the driver of the functional constraints, every port's
hold check passes, with at least +15.0 ps at SS and +1.2 ps at FF (R25:
+22.3 and +10.0 ps), the least on ``cmap_ready`` at both corners (the sign-off command, with
its own extraction, reads +2.7 ps there at FF).
``prior_data[47]`` then has +58.5 and +13.4 ps and ``scan_in[3]`` +54.9 and
+12.3 ps.

No port's worst path passes through an SRAM, in either release or at either
corner, so the port arcs rest on standard-cell views alone. The clock tree
path's minimum ends at an SRAM clock pin, but the path to it is made of
standard cells. Every figure that passes through a macro (its clock-to-output
delay and its setup and hold) rests on typical-only views with 10% derates,
and is an estimate.

We did not run the sign-off command, power or IR drop for this comparison.
We also did not split the early (conditional) output arcs, and we traced the
minimum period at SS only.

Release 2.2 against release 2.1
-------------------------------

Release 2.2 has release 2.1's function, RTL, ports, timing budgets and LEF:
the LEF of R25 is byte for byte release 2.1's, so its outline and pins are
release 2.1's, and the sign-off command's frozen check found no change of
ports, pins, pin order or outline against release 2.1's final DEF. A top
built for release 2.1 keeps its floorplan and its routing to the block, and
takes the new Liberty, SPEF, netlist and chain files. The layout inside is
new from the clock tree on: each SRAM clock gate is fed from the register
tree at a tap chosen by arrival, the scan chains are walked from later to
earlier clock leaves, and hold is repaired once, after routing
(Helmond-DRE specification, Clock tree). What changes for the integrator:

======================================  ==================  ==================
Figure                                  Release 2.2 (R25)   Release 2.1 (R24)
======================================  ==================  ==================
Workload power, typical corner          104.3 mW            105.0 mW
Current per rail at 0.70 V              149 mA              150 mA
Static drop, VDD and VSS                0.92%, 1.13%        0.93%, 1.07%
Clock tree path, slow (min, max)        152.60, 306.14 ps   213.62, 312.41 ps
Clock tree path, fast (min, max)        102.57, 193.47 ps   139.35, 203.63 ps
Setup at SS, hold at FF                 +17.6 ps, +5.7 ps   +19.9 ps, +7.3 ps
Hold buffers                            211                 1,851
======================================  ==================  ==================

``make report-views`` compared every Liberty entry with release 2.1's. Of
the 6,936 entries of the slow view 5,065 differ, 3,619 by more than 1 ps,
and of the fast view 5,066, 3,625 by more than 1 ps. We traced them by
timing each port's worst path in both releases' routed databases, one
corner a session, under the constraints the views were written from, and
splitting each change into the change of the register clock at the far end
and that of the data path:

* Clock tree path. Its minimum is now an SRAM clock pin (row-store bank 3,
  set B), which the new feed brings 61 ps earlier at the slow corner than
  release 2.1's earliest sink, the prior band's clock pin. Its maximum is
  now a register, 6 ps earlier than release 2.1's latest sink, the clock
  pin of bank 2, set A. The registers themselves come 5 to 10 ps later
  (262.2 to 306.1 ps nominal at the slow corner, against 257.3 to
  296.7 ps), because the tree is built to 50 ps of slew with fewer, larger
  buffers.
* Input setup and hold arcs. They move by the change of the data path less
  that of the capturing register's clock. The capturing registers of
  ``desc_data``, ``scan_in``, ``rst_n`` and the ready inputs are 3 to 16 ps
  later at the slow corner, those of ``prior_data`` 2 to 8 ps earlier. The
  data paths lost their hold buffers where the repair no longer pads ends
  that met the margin: the shortest paths from ``desc_data`` are 20 ps
  shorter on average at the slow corner (up to 50 ps), those from
  ``prior_data`` 18 ps and those from ``scan_in`` 21 ps. The hold arcs of
  these inputs therefore fall, and their setup arcs move either way by up
  to 39 ps with the buffers that repair added, took out or resized. ``desc_valid`` and
  ``disp_ready`` now end their worst setup paths at a register instead of
  a clock gate's enable.
* Output clock-to-output arcs. They move with the launching register's
  clock, on average 5 to 8 ps later at the slow corner (the coarse-map
  word registers by -37 to +33 ps, since their leaves changed), and with
  the output path.
  The path to ``disp_valid`` is 72 ps longer at the slow corner, since
  timing repair left inverters on it that its 92 ps of slack allows, and
  that to ``desc_ready`` 27 ps longer in the same way.
* Scan outputs. Four chains now end at another flop, so their scan-out
  buffer stands elsewhere. ``scan_out[2]``'s buffer is nearer its pin: its
  pin capacitance fell from 22.0 to 5.8 fF, and its clock-to-output and
  output transition tables changed most of all (188 ps at one table point
  of the slow view).
* Pin capacitances of inputs change with the hold buffers on their nets
  (``cmap_ready`` 0.89 to 1.54 fF, ``prior_data[28]`` 7.3 to 8.2 fF), and
  one ``max_transition`` (``prior_data[28]``, 4.6 ps) with the cell that
  now loads the pin.
* The minimum period and pulse width at ``clk`` (2 to 5 ps) follow the
  SRAM clock pins' new slews.

The largest changes at single table points are larger than the changes of
the paths themselves, because the views' table indices follow each
release's own slews and loads. The scan chains are stitched anew, so a test
program must be regenerated from the new chain file.

Release 2.1 drew 105.0 mW against release 2.0's 124.0 mW, with clock gates
on the SRAM clock pins and no re-read of a word that a stopped macro still
holds (runs R24 and R21).

Hand-off files
--------------

``make handoff`` writes the views into ``build/dre/handoff``. The two text
files at the end are written there by ``make scan-chains`` and ``make
report-insertion`` from the same views, as part of the hand-off.

=====================  ===================================================  ======================
File                   Contents                                             Corner or mode
=====================  ===================================================  ======================
``dre.gds``            layout, top cell ``dre``, database unit 0.25 nm;     all
                       the SRAM cells are empty (see Layout)
``dre.lef``            abstract: outline, signal and supply pins, and       all
                       obstructions on M1 to M9 over the whole outline
``dre.v``              routed netlist with the scan chains, tap and fill    all
                       cells
``dre_slow.lib``       timing model, one cell ``dre``                       SS, 0.63 V, 100 C,
                                                                            functional mode
``dre_fast.lib``       timing model, one cell ``dre``                       FF, 0.77 V, 0 C,
                                                                            functional mode
``dre_slow.spef``      extracted parasitics of the routed block             slow
``dre_fast.spef``      extracted parasitics of the routed block (one set    fast
                       of extraction rules serves both corners)
``dre_func.sdc``       the block's own constraints, budgets counted from    func, 0.750 ns
                       a reference register near the mean clock arrival
``dre_shift.sdc``      the same for scan shift                              shift, 10.0 ns
``dre_scan.chains``    the eight scan chains in shift order, with the       shift
                       inversion at each flop (see Scan)
``dre_insertion.txt``  clock arrival at every register, clock gate and      slow and fast
                       SRAM clock pin, against the model (see Clock)
=====================  ===================================================  ======================

The two SDC files refer to a register inside the block, so they serve flat
timing of the netlist with its SPEF. The top times the block through the
Liberty model, as described under Timing model. The constraints from which
the Liberty views were written stay beside them in ``build/dre/handoff``
as ``model.sdc``.

Neighbours
----------

======================  =====  ===============================================
Neighbour               Edge   What it must do
======================  =====  ===============================================
Pyramid front end       West   send each frame as a header beat and the
                               descriptor beats in the engine's order, with
                               the frame's cost limit (0 to 32) or 0x3C for
                               none in header word 3 bits 31:24; hold a beat
                               until it is taken; budget 350 ps
Post-filter             East   restart its frame count at every frame-start
                               beat, found by bits 95:1 all ones, and read
                               bit 0 as the prior flag; take a result field
                               above 0xFF0 (the code 0xFF1) as a weak match
                               to fill, never as a disparity; budget 400 ps
Memory fabric           North  return each pair's coarse map unchanged, word 0
                               with its flag and tag, as the next frame's
                               prior; budget 550 ps each way
Clock and reset         North  one clock at 1.33 GHz; ``rst_n`` synchronous to
                               it, at least four cycles low
Test controller         North  ``scan_en``, eight scan inputs and outputs;
                               shift at 100 MHz
======================  =====  ===============================================

From release 2.3 a frame whose header sets a cost limit sends 0xFF1 in
place of each result whose best cost is above the limit (Helmond-DRE
interface, Weak matches). A post-filter built to release 2.2's notes would
read the code as disparity 255.0625, so a front end must leave the field at
0x3C until the post-filter knows the code. A release 2.2 header leaves it
there, and the output is then release 2.2's bit for bit.

From release 1.2 bit 0 of the frame-start beat is 0 for a frame that ran
without its prior map. A post-filter that compares all 96 bits with ones, as
release 1.1 allowed, misses the start of every such frame.

The fabric must return every coarse map that the engine sends in full,
in the order sent, as the prior of the same pair's next frame, and the
host must give each frame's header the tag of its own coarse map and the
tag of the map that it expects as its prior. The pairs take their turns in
a fixed order, and no two maps on their way back carry the same tag. The
engine keeps a list of the maps still due from this loop and judges every
map that it meets by it (Helmond-DRE interface, Coarse map and prior map).

The front end and the fabric should restart their streams at a frame
boundary when the engine is reset. If they do not, the engine recovers by
itself: it drops descriptor beats until a valid header and prior words
until the next flagged word. A frame whose map was lost with the reset or
never made, as after a dropped header, runs on its default seed and sends
its own coarse map, and every later frame takes its map once the loop has
brought it, with one pair or several. The first frame after a reset, whose
list is empty, waits at most 1,024 cycles for a prior word.

Skid buffers
~~~~~~~~~~~~

The engine stops taking descriptor beats and stops sending one cycle after
its stall is raised, and its handshake outputs come from registers. The
neighbours size their skid buffers for that one-cycle delay. What still
moves while the engine is stalled is given with the stall in the interface
document (Helmond-DRE interface, Timing at the ports). No multicycle
or false path is used on the stall or on the broadcast descriptors.

In release 2.0 the stall's full flags come from registers and from the
push alone, so ``disp_ready`` and ``cmap_ready`` no longer reach the stall
in the same cycle. To keep the same one-cycle behaviour the east output
buffer has three beats (two in release 1.2) and the coarse-map buffer two.
An output counts as backed up when its buffer would be full if no word left
it in that cycle (Helmond-DRE interface, Timing at the ports).

Prior input
~~~~~~~~~~~

``prior_valid`` and ``prior_data`` now go straight into a port register,
and ``prior_ready`` comes from a register chosen from registered
candidates. A word offered in a stalled cycle is therefore still taken. The
prior input buffer holds four words (the port register and three entries
behind it), and the search looks at one word in three cycles, against one
in two in release 1.2, and holds while the engine is stalled (Helmond-DRE
interface, Coarse map and prior map). At a full-rate prior stream the
engine takes about three words in every four cycles. A fabric that relied on release 1.2's
search rate must not assume a word is taken sooner than the interface
document (Helmond-DRE interface, Prior input) allows.

Pins
----

Every signal pin lies on the west, north or east edge, on M4 at the west
and east edges and on M5 at the north edge. The south edge has none. The
outline and every pin are release 1.2's. The LEF of R30 is byte for byte
release 2.5's, which is that of releases 2.4 to 2.0, and the sign-off
command's frozen check in R30 found no change of ports, pins, pin order or
outline against release 2.5's final DEF. The table is generated by
``scripts/pin_table.py`` from the final DEF
(``python3 scripts/pin_table.py build/dre/final/dre.def``).
Positions are pin centres in um from the die's south-west corner, along y
at the west and east edges and along x at the north edge.

=====  =================  ======================================================  =====  ====  =========  =======  ================
Edge   Interface          Ports                                                   Layer  Pins  From (um)  To (um)  Least pitch (um)
=====  =================  ======================================================  =====  ====  =========  =======  ================
West   Descriptor input   ``desc_data[511:0]``, ``desc_ready``, ``desc_valid``    M4     514   69.04      123.56   0.096
North  Scan               ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``        M5     17    13.69      249.66   0.432
North  Prior input        ``prior_data[63:0]``, ``prior_ready``, ``prior_valid``  M5     66    180.11     236.36   0.096
North  Coarse-map output  ``cmap_data[63:0]``, ``cmap_ready``, ``cmap_valid``     M5     66    185.77     211.12   0.096
North  Reset              ``rst_n``                                               M5     1     195.56     195.56
North  Clock              ``clk``                                                 M5     1     211.88     211.88
East   Disparity output   ``disp_data[95:0]``, ``disp_ready``, ``disp_valid``     M4     98    149.10     167.92   0.096
=====  =================  ======================================================  =====  ====  =========  =======  ================

Each pin is a 24 x 84 nm rectangle at the edge. The layout tool places the
pins within the ranges that the layout script gives each interface, so a
pin's exact place may change from run to run, and the top should take it
from the LEF of the release. Releases 2.0 to 2.6 hold every pin where
release 1.2 placed it.

Supply
------

The block draws nothing through signal pins. It is fed over its M9 straps,
which are its supply pins and run north-south over the whole core. They
come from the power grid settings (1.6 um wide, each net every 21.6 um,
VDD and VSS 10.8 um apart). The table is the second part of the output of
``scripts/pin_table.py`` on the same DEF, with centres in um
from the die's west edge and spans from its south edge.

===  =====  ===========  ======  ==========  ==========  =================  ================
Net  Layer  Direction    Straps  Width (um)  Pitch (um)  First centre (um)  Span (um)
===  =====  ===========  ======  ==========  ==========  =================  ================
VDD  M9     north-south  11      1.600       21.600      18.360             2.151 to 169.839
VSS  M9     north-south  12      1.600       21.600      7.560              2.151 to 169.839
===  =====  ===========  ======  ==========  ==========  =================  ================

The block uses every metal layer up to M9. Signals are routed on M2 to
M7, and the grid takes the M1 and M2 rails, M5 straps, and straps on M8 and
M9. The LEF therefore obstructs M1 to M9 over the whole outline, and
nothing of the top can be routed over the block. A top-level M9 strap that
crosses the block must lie exactly on one of the block's straps of its own
net, because no layer above M9 is left to join them.

The power below is the sign-off's figure for the workload of the testbench
at the typical corner. We divide it by 0.70 V, the supply of the kit's
typical libraries at which the power was computed, and the drop figures
are percentages of the same 0.70 V. VDD carries the current in and VSS
takes the same current back. The straps share it evenly only in the mean,
because the SRAMs and the comparators of the centre band draw more than
the rest.

=================================  ============================  ============================
Figure                             Release 2.6 (R30)             Release 2.5 (R29)
=================================  ============================  ============================
Workload power, typical corner     114.1 mW                      114.3 mW
SRAM share, views and allowances   60.0 mW                       60.0 mW
Clock tree share                   7.0 mW                        7.2 mW
Current per rail at 0.70 V         163 mA                        163 mA
Mean current per M9 strap          14.8 mA (VDD), 13.6 mA (VSS)  14.8 mA (VDD), 13.6 mA (VSS)
Static drop inside the block, VDD  1.13% (7.88 mV)               0.97% (6.79 mV)
Static drop inside the block, VSS  1.48% (10.34 mV)              1.36% (9.51 mV)
=================================  ============================  ============================

In R30 and R29 the workload ran ``clk`` at the signed-off 0.750 ns. The
largest drop in R30 is on repair buffers, at x = 75 um, y = 52 um on VDD
and x = 83 um, y = 120 um on VSS (about x = 45 to 48 um, y = 120 um on
both rails in R29). Release 2.4 drew 116.7 mW (167 mA) with 1.16% and
1.51%, release 2.3
105.7 mW (151 mA) at 0.833 ns with a drop of 0.81% and 1.10%, release 2.2
104.3 mW (149 mA) with 0.92% and 1.13%, release 2.1 105.0 mW (150 mA) with
0.93% and 1.07%, release 2.0 124.0 mW (177 mA) with 1.01% and 1.02%, and
release 1.2 109.9 mW (157 mA) at 1.0 GHz with 0.88% and 0.94%. Each SRAM's
clock runs only in cycles in which the macro is accessed, so the SRAMs'
share of the current follows the workload more than in release 2.0.

The drop was analysed with ideal supplies at the block's M9 pins, and the
limit is 2% on each rail. The top's own drop up to those pins adds to it,
so the 2% must be shared out between the top and the block. The SRAM power
is the figure of the macros' typical-only views plus the allowances of the
specification (4 mW a row-store bank, 3 mW for the prior band and 2 mW for
the seed store), so the power, the current and the drop are estimates. The
activity comes from a simulation without cell delays, so glitch power is
left out.

Clock
-----

``clk`` enters at the north edge at x = 211.88 um, over the rows
between the row store and the prior band, so that the block's port buffer
stands right under the pin and the driver outside sees a short wire. Every
pin of the tree, the SRAM clock pins and their clock gates included, stays
within 60 ps of slew at the slow and the fast corner. In R30 the worst was
47.5 ps at the slow corner and 42.6 ps at the fast corner, both at the
clock pin of row-store bank 0, set A (47.0 and 42.3 ps there in R29).
Each SRAM clock pin has a clock gate of its own, fed from the
register tree at a tap chosen by arrival through a BUFx8 at the tap and a
BUFx16f repeater halfway. The registers at the north pins take their
clock from a branch of the clock entry instead (Helmond-DRE specification,
Clock tree).

The block builds its own tree. The top must balance its clock to the
``clk`` pin against the block's insertion delay, which the Liberty model
gives as ``min_clock_tree_path`` and ``max_clock_tree_path`` against the
slew at ``clk``. ``make report-insertion`` reads the routed database with
each corner's SPEF and the constraints from which the views were written
(functional, no port drivers, so the ``clk`` slew is 0). It reports the
rising arrival at every register, clock gate and SRAM clock pin, nominal
and with the 5% derates, and compares the range with the model's clock
tree path. That path runs from the earliest to the latest nominal arrival
over the registers and the SRAM clock pins together. The clock gates are
not counted. The check fails when either end differs from the model by
more than 1 ps.

==============================  ==============  ==============
R30, ps from the edge at clk    Slow            Fast
==============================  ==============  ==============
Registers, nominal              219.6 to 258.2  152.3 to 176.4
Registers, with 5% derates      208.6 to 271.1  144.7 to 185.2
SRAM clock pins, nominal        150.3 to 208.1  107.9 to 145.3
Clock gates, nominal            93.6 to 223.2   66.3 to 154.8
Mean register arrival, derated  241.3           164.2
Model clock tree path           150.29, 258.18  107.88, 176.41
==============================  ==============  ==============

Both ends agree with the model to 0.01 ps at both corners. At both corners
the earliest sink is the clock pin of the row-store bank
``g_bank[3].u_set_b``, as in R29, and the latest register is a spare flop
at the slow corner. The register clock paths have 9.03 stages on average,
with 211.2 ps in cells (20.3 ps of it in the clock gates) and 36.5 ps in
wires at the slow corner. Every SRAM clock pin comes before the registers,
so that the registers that write an SRAM meet its 50 ps hold with little
padding (one hold buffer into an SRAM pin in R30, 12 in R29). ``make
report-sram-clocks`` gives each SRAM clock's arrival against the registers
that write and read it, with the slack of its pins. In R30 the SRAM clock
pins arrive 42 to 96 ps before the mean register arrival at the slow corner
(24 to 59 ps at the fast corner), and the least hold slack at an SRAM input
is 86.1 ps at the slow corner and 13.6 ps at the fast corner, both at the
prior band (77.1 and 10.9 ps in R29). These figures rest on the SRAMs'
typical-only views and are estimates. The register figures include the 18 spare flops (8,634
registers in all). The north port registers stand within 6.1 ps of their
aims at the slow corner and 7.6 ps at the fast one (the insertion report
lists them). The sign-off port register skew is 13.1 ps at the slow corner
(11.1 ps in R29). The arrivals of
all eleven SRAM clock pins (the seed store has two) are in
``dre_insertion.txt``. The insertion delay
grows with the slew at ``clk``, and the model's table holds that as well.
At a slew of 40 ps both ends were about 10 ps later at the slow corner and
about 6 ps later at the fast corner than at 0 (measured on S2, and not
measured since). The port register skew is the sign-off's
figure, the largest distance of the clock arrival at one of the 1,529
registers at the ports from their mean, against a limit of 37.5 ps (5% of
the period).

Reset
-----

``rst_n`` is synchronous and active low, registered at the north edge and
then distributed. Let E_a be the first rising edge at which it is sampled
low and E_b the first edge after that at which it is sampled high. A reset
must be at least four edges long (E_b >= E_a + 4), which covers the pin
register, the distribution stage and two cycles for the cleared state to
reach the handshake outputs. In every cycle from E_a to E_b + 1 the four
handshake outputs (``desc_ready``, ``prior_ready``, ``disp_valid``,
``cmap_valid``) are low, so no transfer happens at the edges E_a + 1 to
E_b + 2. A frame in progress is abandoned. The interface document
(Helmond-DRE interface, Reset) gives the rest. The reset is timed like any
other input, with a budget of 550 ps, and the scan chains and ``scan_en``
play no part in it.

Timing
------

The block was closed with every port driven by BUFx2_ASAP7_75t_R and
loaded with 10 fF, with a minimum delay of 0 in both modes and these
budgets, counted from the mean clock arrival at the registers:

===================  =====  =============  =============
Interface            Edge   func           shift
===================  =====  =============  =============
Descriptor input     West   350 ps         2.5 ns
Disparity output     East   400 ps         2.5 ns
Prior input          North  550 ps         2.5 ns
Coarse-map output    North  550 ps         2.5 ns
Reset                North  550 ps         2.5 ns
Scan                 North  350 ps         2.5 ns
===================  =====  =============  =============

===========================  =================  =================
Sign-off result              Release 2.6 (R30)  Release 2.5 (R29)
===========================  =================  =================
Setup, SS, func              +3.46 ps           +1.57 ps
Hold, FF, func               +0.40 ps           +0.94 ps
Hold, SS, func               +22.3 ps           +11.1 ps
Setup, SS, shift             +5.72 ns           +7.14 ns
Clock skew, sign-off figure  29 ps              21 ps
===========================  =================  =================

In R30 the worst setup path runs from ``prior_data[45]`` into the prior
port register ``u_prior.port_word_q[50]``, and the worst hold path at the
fast corner from ``prior_data[34]`` into ``u_prior.port_word_q[26]``. The
margins are thin at the north inputs, whose registers must take their
input within 200 ps of the cycle (Helmond-DRE specification, Speed grade).
At the fast corner 30 of the 70 ends at the north inputs have less than
7.5 ps of hold, against 57 in R29.

In shift mode ``scan_en`` is timed like every other port, with 2.5 ns
outside the block, so its worst path, to the test enable of the east
buffer's clock gates, sets the mode's setup figure. The least hold slack
at a scan enable is +64.6 ps at the fast corner (R30, timed from the
sign-off command's database and parasitics). In R29 shift mode held
``scan_en`` at 1 and timed none of its paths. In R29 the worst setup path
ran from ``cmap_ready`` into ``u_cmap.select_q[3]``, and the worst hold
path at both corners from ``cmap_ready`` into ``u_cmap.count_q[0]``.
Release 2.4 closed at 0.750 ns with +2.06 ps of setup and +2.02 ps of
hold, release 2.3 at 0.833 ns with +23.4 ps of setup and +2.7 ps of hold,
release 2.2 with +17.6 and +5.7 ps, release 2.1 with +19.9 and +7.3 ps,
and release 2.0 with +19.8 and +10.0 ps. Release 1.2 closed at 1.0 GHz
with +65.2 ps of setup.

Timing model
~~~~~~~~~~~~

``dre_slow.lib`` and ``dre_fast.lib`` each hold one cell, ``dre``, with
setup and hold arcs from ``clk`` to every input, clock-to-output arcs to
every output, and the clock tree path. The arcs count from the ``clk`` pin,
so they include the block's clock insertion delay. The views were written
from the functional constraints without port drivers, and with a false path
from ``scan_en`` in place of the case analysis that holds it at 0
(``model.sdc`` in the hand-off folder). With the case value, the model
writer read ``cmap_ready``'s hold 5.1 ps worse than the flat block (run
S4), following the value onto the scan enable of the coarse-map reset
register, which is on no path from ``cmap_ready``. The views therefore hold
no arc from ``scan_en``, and the top must still hold ``scan_en`` at 0 in
function. Two further properties of the views matter at the top:

* The clock-to-output arcs and the clock tree path are nominal. The setup
  and hold arcs already include the 5% on-chip variation of the block's
  paths. The top must therefore apply its 5% cell derate to this cell as to
  any other, and the check arcs are left alone because a cell derate does
  not touch them.
* An output pin's capacitance includes the routed wire from the block's
  output buffer to its pin (39 fF on ``desc_ready`` in S2, whose buffer
  stood about 185 um from the pin).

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
its hold. An integrator who times the block under the model does the same.
An input budget of B ps becomes an input delay of B ps plus this arrival,
counted from the edge at the block's ``clk`` pin, and an output budget of
B ps becomes an output delay of B ps less the arrival.

An output budget's capture clock lies outside the model, so the model
cannot take back the pessimism of the clock path that the output's register
shares with the reference register. The flat timing does, so the model
reads that much less slack at every output, which is safe. The check
compares the model with the flat slack without that credit and reports the
credit beside it.

The tolerance is 3 ps either way. Without port drivers the model gives
every input's flat slack to 0.01 ps and every output's to 0.5 ps on S2,
because its tables hold the slews and loads at which it was written. With
the BUFx2 drivers of the functional constraints, two assumptions of the
model come in. The driver in the wrapper sees the model's pin capacitance as one
lumped load, where in the flat block it drives the routed net with its
resistance, and the error grows with the port's wire. The rising ``clk``
slew of about 70 ps at the slow corner falls between the table points at 40
and 80 ps, where the tables are read by linear interpolation. On S2 the two
moved a port's slack by 1.5 ps at most. From run S3 on, the scan inputs
that enter over the north banks run 53 um to their first cell, and
``scan_in[2]`` differed by 2.76 ps at the fast corner in R21, so we allow
3 ps. In run R22 a timing-repair inverter straight behind ``desc_data[347]``
made that port differ by 6.5 ps, and the check failed. R30 differs by
2.27 ps at most (``scan_in[2]``, setup at the fast corner), R29 by 2.27 ps
(``scan_in[3]``, hold at the fast corner), and R28 by 2.11 ps
(``scan_in[3]``, setup at the fast corner). Run R26, the first
build of release 2.3, failed the check by
up to 4.7 ps on three ``desc_data`` ports, whose delay cells the placer had
drawn east and whose port nets its repair had rebuffered, so each port
drove a long net that the model's lumped pin capacitance does not follow.
The flow now places every input's buffer at its pin and keeps it out of
every repair (``runs/signoff_r26.rst``). In R28 setup repair had moved 70
``desc_data`` delay cells 10 to 32 um from their pins, and those ports
still differed by 1.24 ps at most. Placement now fixes the cells beside
their pins, and in R30 every ``desc_data`` port differs by 0.09 ps at most
(0.10 ps in R29).
Run S4 failed the check on
``cmap_ready``'s hold at the slow corner, as described above, and R28 reads
it within 0.02 ps. A
difference beyond that is taken as a fault of the model. Any
port of the netlist that is missing from the model, a port that is timed on
one side only, a missing report and an unreadable line fail the check as
well.

=======================================  ===========================  =============================
R30, functional, with drivers            Slow                         Fast
=======================================  ===========================  =============================
Ports timed on both sides                754                          754
Reference register arrival, early, late  232.8 ps, 277.4 ps           156.5 ps, 185.1 ps
Setup, model less flat                   -2.15 ps (``scan_in[2]``)    -2.27 ps (``scan_in[2]``)
Hold, model less flat                    +1.85 ps (``scan_in[2]``)    +1.95 ps (``scan_in[2]``)
Credit at outputs, mean (range)          17.19 ps (6.12 to 33.30)     10.15 ps (3.06 to 21.17)
Setup, model less credited flat, worst   -33.05 ps (``scan_out[4]``)  -21.24 ps (``scan_out[4]``)
Hold, model less credited flat, worst    -33.53 ps (``scan_out[4]``)  -21.42 ps (``scan_out[4]``)
Result                                   pass                         pass
=======================================  ===========================  =============================

The credit is given for most outputs, with its range. In R29 the model
differed from the flat block by -2.15 ps for setup and +2.27 ps for hold
(``scan_in[3]``), and the credit was 24.97 ps at most at the slow corner.
The flat side of R30 reads ``prior_valid``'s hold at the fast corner at
-1.52 ps and the model -1.51 ps, so the check passes on a port that misses
its budget in this timing. The sign-off command reads +1.42 ps at the same
end (``u_prior.ready_q``). We traced that path. With the same Liberty
files, the hand-off's parasitics, the same input slew of 6.4 ps and load of
2.2 fF, the layout tool's timer gives the fall from A2 to Y of the
AO33x2_ASAP7_75t_SL cell on it 11.0 ps and the sign-off command's timer
15.2 ps. The cell's Liberty holds several arcs between those pins under
``when`` conditions besides a default arc, and the two timers choose
differently among them. Which choice the kit intends was not settled. The
arc gives 4.2 ps of the difference, the reference register, which the two
sessions pick 0.4 ps of early arrival apart, adds 0.4 ps, and the sign-off
command's own extraction takes 1.6 ps back. The model is written by the layout tool and
carries its reading, the stricter one for hold. In R29 the flat side read
``cmap_ready``'s setup at the slow corner at -1.70 ps, where the sign-off
command read +1.57 ps, which was not traced.

Eight inputs are timed on neither side: ``scan_en``, which is held at 0 in
function, and ``prior_data`` bits 12 to 14 and 60 to 63, which no register
reads. The model was checked in the functional mode only, and its minimum
period and pulse width are not compared. Shift mode has no model of its
own, and its ports have budgets of 2.5 ns in a 10 ns period, which
sign-off holds in that mode, ``scan_en`` included.

Scan
----

Every register is a scan flop, in eight chains from ``scan_in[i]`` to
``scan_out[i]``. A test controller sets ``scan_en`` to 1 and shifts at
100 MHz (shift mode, 10.0 ns). In function ``scan_en`` must be held at 0.
The kit's scan flop has only an inverted output, so a chain's output is
inverted when its flops and the inverters on its scan path add up to an
odd number.

=====  =====  =================  ===============
Chain  Flops  Inverters on path  Output inverted
=====  =====  =================  ===============
0      1,077  0                  yes
1      1,077  10                 yes
2      1,077  12                 yes
3      1,077  24                 yes
4      1,077  26                 yes
5      1,077  8                  yes
6      1,077  4                  yes
7      1,077  2                  yes
=====  =====  =================  ===============

The chains hold all 8,616 scan flops of release 2.6 (R30's chain file),
1,077 a chain, so with an even number of inverters on every path every
chain's output is inverted. Release 2.5's chains held 1,062 flops each and
none was inverted. The chains also start and end at other flops and visit
them in a new order, so a test program written for release 2.5 must be
regenerated from the new chain file. The spare flops (see Layout) are
plain flops outside the chains.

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
of an L-bit load. After capture, that flop's value appears at ``scan_out``
after L - p shifts, inverted when ``unload_inverted`` is 1. Instance names
are given as the timer and the layout use them
(``u_input.tail_q[389]$_DFF_P_``). The netlist escapes them with a
backslash and the DEF escapes the brackets.

Two simulations of the routed netlist confirm the file before it is
written. The first is the shift of the scan check, which shifts a pattern
through all eight chains from an unknown start and checks every bit at
``scan_out`` against the pattern, inverted where the chain's parity says
so. The trace must give every chain the length and the inversion with which
it shifted. The second is generated from the file itself. It loads the
chains as the file says, checks the QN of every flop, and checks every bit
of the unload at the scan outputs. It does so twelve times, once with all
zeros and then once for each bit of the position number, so a flop in the
wrong place or with the wrong inversion fails in at least one load. Both pass in
R30 (8,616 flops loaded and unloaded twelve times, no error), as they did in
the release runs of releases 1.0 to 2.5. The script writes no file on a dead end, a branch or loop of the
scan path, a chain that ends at another chain's output, or a flop in two
chains or in none.

Layout
------

The kit has no layout for its SRAMs. The cells ``fakeram7_64x256`` (eight
row-store banks), ``fakeram7_2048x39`` (the prior band) and
``fakeregfile_128x64`` (the seed store) are therefore present in
``dre.gds`` but empty, and the block's own DRC and LVS took them as black
boxes with their LEF pins. Before the top's DRC and LVS, each must be
replaced by the memory compiler's GDS of the same name, outline and pins.

The block carries spare cells for metal-only changes (from run S3 on).
There are 216 RVT cells in 18 groups spread
over the floorplan, each group of two NAND2, two NOR2, two inverters, a
BUF, an AOI21, an OAI21, an AO22, a DFFHQN flop and a TIELO cell. They are
named ``spare_<group>_<cell>``, so a change can name them all as
``spare_*``. Every data input is tied low, the gates and ties are marked
dont_touch, and the flops are clocked from the tree with their inputs tied
low. The flops are not in the scan chains, so a fix that uses one must be
covered by a functional test. The specification (Helmond-DRE
specification, Spare cells) gives the groups and their places. Releases 2.0
to 2.5 are new layouts, and their use of spare cells was not counted for
these notes. Release 2.5's 8,514 registers are the 8,496 scan flops and the
18 spare flops.

What is not checked
-------------------

* The DRC deck ran on a sample of 94 of the die's 468 windows in R30, and
  the rest of the die is unchecked. The 70,587 markers in 15 rules that
  stock blocks break too were not judged.
* The sign-off command's proof of the netlist against the RTL rests 33 of
  its 28,414 compare points on 20,000 random cycles, registers of the prior
  warper (``high5_q`` among them). The equivalence checker proves the
  whole final netlist equal to the RTL, but both compare with ``scan_en``
  at 0 only.
* The SRAM views are typical only. Slack through the macros, the power and
  the drop are estimates, and the SRAM delays carry a 10% derate for it.
* Three mutants survived the testbench in R30, all three among R29's:
  ``u_cmap.reset_pin`` in the logic of ``prior_valid``, ``u_argmin.rst``
  in the logic of ``u_sequencer.step_q``, and the row store's read tracking
  held in reset (``a_kept_valid``), which only turns the read reuse off.
  One control mutant was set aside by rule without proof.
* The kit has no antenna rules and no current-density limits, so neither
  was judged, on the M9 straps or elsewhere.
* The timing model was compared with the flat block in the functional mode
  only, and it holds no arc from ``scan_en``. Under the functional
  constraints it reads ``prior_valid``'s hold at -1.51 ps at the fast
  corner, where the sign-off command reads +1.42 ps at the same end.
* Hold at the fast corner is under the layout's 7.5 ps aim on 30 ends at
  the north inputs, the least 0.40 ps (``prior_data[34]`` into
  ``u_prior.port_word_q[26]``).
* The prior loop's recovery is run on 64x16 frames at full rate with
  four-edge resets. No run resets the engine while a word waits in the
  prior input buffer, fills the list of due maps, or sends a map more than
  1,024 cycles into a first search after a reset.

Release 1.2
-----------

Releases 1.0 to 1.2 are the 1.0 GHz grade. Release 1.2 (commit bedb006) is
release 1.1 with a metal-only change that made bit 0 of the frame-start
beat the prior flag, and its figures stand in the run records
(Helmond-DRE run records, Release 1.2). It closed at 1.0 GHz with +65.2 ps
of setup, +10.5 ps of hold at the fast corner, 109.9 mW and a drop of 0.88%
on VDD and 0.94% on VSS.

Release 2.0 keeps release 1.2's function, die and pins, so a top built for
release 1.2 keeps its floorplan and its routing to the block. It must take
the new Liberty, SPEF, netlist and chain files and time again. ``make
report-views`` in R21 compared every Liberty entry with release 1.2's: the
LEF is unchanged, and of the 6,936 entries of the slow view 6,448 differ,
3,849 by more than 1 ps. The largest changes are at ``desc_ready``'s output
transition (206 ps at one table point), the setup and hold of
``desc_data[108]`` (191 and 151 ps) and ``disp_valid``'s clock-to-output
(184 ps at one table point); the largest pin capacitance change is at
``desc_ready`` (32.3 fF less). These were not traced to their causes.
