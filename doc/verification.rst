Helmond-DRE verification
========================

The engine is checked bit for bit against the reference model in
``model/``. The model reads a case (a list of frames), builds the same input
streams as the testbench, and writes the east and north output streams that
the engine must produce. The testbench in ``tb/`` builds the input streams
itself from the same case, drives them with the handshake pattern of its
run, and compares every output beat and word with the model's files. Both
sides build descriptors and prior maps with the generator below, so no
stream of descriptor data is stored.

Generator
---------

All arithmetic is on unsigned 32-bit words, modulo 2^32.

``hash32(x)``: ``x ^= x >> 16; x *= 0x7FEB352D; x ^= x >> 15;
x *= 0x846CA68B; x ^= x >> 16``.

``key(kind, L, y, n) = (kind << 24) | (L << 22) | (y << 11) | n``

``H(seed, kind, L, y, n) = hash32(hash32(key(kind, L, y, n)) ^ seed)``

A frame's case gives a 32-bit ``gen_seed``, a disparity ramp ``dbase``
(0 to 255), ``dx`` and ``dy`` (signed, in 1/16 of a disparity per level-2
pixel) and a 32-bit ``noise`` mask. For level L and pixel (x, y) of that
level, with ``X = x << (2 - L)`` and ``Y = y << (2 - L)``:

``d2 = min(max((16 dbase + dx X + dy Y) >> 4, 0), 255)`` (arithmetic shift)

``d = d2 >> (2 - L)``

``right(n) = H(gen_seed, 0, L, y, n)``

``left(x) = (x >= d ? right(x - d) : 0) XOR (H(gen_seed, 1, L, y, x) AND
H(gen_seed, 2, L, y, x) AND H(gen_seed, 3, L, y, x) AND noise)``

The descriptor beat for group g of a row carries left(8g+i) and
right(8g+i), i = 0 to 7, as the interface describes. Every pass of a row
sends the same beats.

A generated prior map (prior mode 1) for a map of ``prior_w/4 x prior_h/4``
entries uses the same ramp at level 0 and the case's ``prior_seed``:

``p(u, v) = min(16 d(0, u, v) + (H(prior_seed, 4, 0, v, u) AND 15), 4095)``

with word 0 carrying the flag and the tag of case word 21, as the
interface describes. The map's size is the header's prior_w and prior_h,
which must then be legal even where prior_en is 0.

Directed patterns
-----------------

A frame's pattern number replaces the descriptors above:

* Pattern 1: every left and right descriptor is zero, so every cost is zero
  and every argmin is a tie that goes to j = 0.
* Pattern 2: every left descriptor is zero, and right(n) has its
  ``c(n) = H(gen_seed, 5, L, y, n) mod 33`` low bits set (all 32 for
  c = 32). Each cost is then c at the scored position, from 0 to 32, so
  ties in the argmin and exact halves in the subpixel step, negative ones
  included, occur often. Positions left of the row start still read zero.

Case files
----------

``tests/cases/NAME.case`` is written by ``tests/cases/make_cases.py`` and read by
the testbench with ``$readmemh``. It holds 32-bit hex words, one a line
(``//`` comments allowed). Word 0 is the number of frames F; then each frame
takes 24 words:

======  =====================================================================
Word    Content
======  =====================================================================
0-15    the header beat's sixteen words, exactly as sent
16      gen_seed
17      dbase in bits 7:0, dx in bits 15:8 and dy in bits 23:16 (signed)
18      noise mask
19      prior mode: 0 none, 1 generated, 2 the previous frame's coarse map
20      prior_seed
21      prior tag written into word 0 of a generated map
22      directed pattern number (0 for the generator above)
23      reserved, 0
======  =====================================================================

A frame whose header is illegal is sent as that header beat alone. It
gives no output, takes prior mode 0, and the frame after it takes no mode 2.

The prior stream of a run is the concatenation, in frame order, of the maps
of every frame whose prior mode is 1 or 2, whatever its prior_en. The
engine takes from it by the rules of the interface, so a frame whose map
carries another tag than its header's prior_tag tests the older and newer
cases. A mode-2 map is the engine's own coarse map of the frame before,
which the testbench captures and sends back.

``NAME.disp`` lists the expected east beats of all frames in order (the
frame-start beat included), 24 hex digits a line. ``NAME.cmap`` lists the
expected coarse-map words, 16 hex digits a line. Each begins with a comment
line naming the generator. The testbench derives the beat and word counts
from the frame sizes.
