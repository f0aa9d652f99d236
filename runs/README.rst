Layout runs
===========

Each row is one run of the layout stages on a netlist of the full design.
Slack is setup slack at the slow corner in the functional mode, with ideal
clocks, estimated wires, 5% OCV and 30 ps uncertainty. Hold, routing
violations and DRC come with the clock tree and the router, so placement runs
show none. Overflow is that of the trial global route. Area is every cell,
tap and macro, and utilization is that area over the core.

From the clock tree on, clocks are propagated and the runs repair at the
slow and the fast corner. WNS and TNS are then the slow corner's, Hold is the
worst hold slack at the fast corner, Overflow is that of the stage's global
route, and DRC is the count of the router's markers. Clock tree rows use
wires estimated from the placement, and routed rows extracted wires.

.. image:: place.png
   :width: 600

====  ====================  =========  ========  =========  =====  ========  ===  ==============  =========================
Run   RTL                   Stage      WNS (ps)  TNS (ps)   Hold   Overflow  DRC  Area (um2)      Record
====  ====================  =========  ========  =========  =====  ========  ===  ==============  =========================
P1    e978549 and 07422fc   placement  -65.0     -99.5      n/a    failed    n/a  23,715 (57.1%)  `<place_pin_overlap.rst>`_
P2    e978549 and 07422fc   placement  -65.0     -99.5      n/a    0         n/a  23,715 (57.1%)  `<place_west_strip.rst>`_
P3    e978549 and 07422fc   placement  -76.1     -131.0     n/a    0         n/a  23,738 (57.1%)  `<place_channel_rows.rst>`_
P4    e978549 and 07422fc   placement  -83.8     -83.8      n/a    0         n/a  23,743 (57.1%)  `<place_channel_rows.rst>`_
P5    20522e3               placement  -32.4     -183.0     n/a    0         n/a  23,643 (57.1%)  `<place_first_full.rst>`_
P6    eedc4e4               placement  -10.3     -47.2      n/a    0         n/a  23,563 (57.1%)  `<place_timing_driven.rst>`_
P7    eedc4e4, no timing    placement  -541.4    -111,222   n/a    0         n/a  23,438 (56.8%)  `<place_timing_driven.rst>`_
P8    e909833 work tree     placement  -41.4     -116.2     n/a    0         n/a  23,523 (57.1%)  this page
P9    b543309               placement  -21.4     -53.1      n/a    0         n/a  23,800 (57.0%)  `<place_subpixel_stage.rst>`_
P10   b543309, 90 ps synth  placement  +47.1     0.0        n/a    0         n/a  23,800 (57.0%)  `<place_subpixel_stage.rst>`_
C1    e909833               tree       n/a       n/a        -205   n/a       n/a  n/a             `<cts_sram_clocks.rst>`_
C2    e909833               tree       +18.6     0.0        +9.6   n/a       n/a  23,919 (57.9%)  `<cts_sram_clocks.rst>`_
C4    e909833               tree       +19.9     0.0        +10    n/a       n/a  n/a             `<cts_sram_clocks.rst>`_
R1    e909833               routing    n/a       n/a        n/a    0         n/a  n/a             `<route_macro_pins.rst>`_
R2    e909833               routing    n/a       n/a        n/a    0         0    24,105 (58.4%)  `<route_macro_pins.rst>`_
R3    b543309               routing    n/a       n/a        n/a    0         279  n/a             `<route_macro_pins.rst>`_
R4    b543309               routing    n/a       n/a        n/a    0         278  n/a             `<route_macro_pins.rst>`_
R5    b543309               routing    +34.4     0.0        +9.1   0         0    24,419 (58.5%)  `<route_macro_pins.rst>`_
F1    2b75f6e               final      +37.4     0.0        +8.6   0         0    24,464 (58.5%)  this page
F2    2b75f6e               final      +39.3     0.0        +8.9   0         0    24,422 (58.4%)  this page
S1    b543309, F2 layout    sign-off   +46.4     0.0        +8.6   0         68   24,422 (58.4%)  `<signoff_s1.rst>`_
G1    b543309, grid G1      final      +53.4     0.0        +7.3   0         0    24,384 (58.4%)  `<pdn_mesh.rst>`_
S2    b543309, 71952a2      sign-off   +60.7     0.0        +6.6   0         0    24,385 (58.4%)  `<signoff_s2.rst>`_
E1    b543309, F2 layout    ECO        n/a       0.0        +12.9  n/a       0    n/a             `<eco_stage.rst>`_
E2    b543309, F2 layout    ECO        n/a       0.0        +8.9   n/a       n/a  n/a             `<eco_stage.rst>`_
E3    b543309, F2 layout    ECO        n/a       0.0        +10.6  n/a       0    n/a             `<eco_stage.rst>`_
E4    F2, 39 buffers less   ECO        n/a       0.0        +12.9  n/a       0    n/a             `<eco_stage.rst>`_
E5    b543309, S2 layout    ECO        n/a       0.0        +13.6  n/a       0    n/a             `<eco_stage.rst>`_
H1    b543309               tree       n/a       n/a        n/a    n/a       n/a  n/a             `<hold_causes.rst>`_
H2    b543309               tree       n/a       n/a        n/a    n/a       n/a  n/a             `<hold_causes.rst>`_
H3    b543309               routing    +53.2     0.0        +10.4  0         0    n/a             `<hold_causes.rst>`_
H4    b543309, 98cb0c5      ECO        +50.7     0.0        +12.4  0         0    n/a             `<hold_causes.rst>`_
H5    b543309               ECO        n/a       n/a        n/a    0         0    n/a             `<hold_causes.rst>`_
H6    b543309               ECO        +58.3     0.0        +10.7  0         0    n/a             `<hold_causes.rst>`_
H7    b543309               ECO        +56.9     0.0        +11.5  0         0    n/a             `<hold_causes.rst>`_
H8    b543309               ECO        +56.6     0.0        +11.5  0         0    n/a             `<hold_causes.rst>`_
H9    b543309               ECO        +56.6     0.0        +11.5  0         0    n/a             `<hold_causes.rst>`_
S3    b543309, 17b9ee0      sign-off   +62.7     0.0        +11.1  0         0    24,294 (58.1%)  `<signoff_s3.rst>`_
1.0   b543309, 9bebad3      release    +62.7     0.0        +11.1  0         0    24,294 (58.1%)  `<release_1_0.rst>`_
H10   b543309               ECO        +69.2     0.0        +8.6   0         0    n/a             `<hold_causes.rst>`_
S5    b543309, 8e9ebfb      sign-off   +64.3     0.0        +7.8   0         0    24,089 (57.6%)  `<signoff_s5.rst>`_
K1    b543309               ECO        +76.7     0.0        +10.6  0         0    n/a             `<signoff_s5.rst>`_
K2    b543309               ECO        +63.5     0.0        +10.9  0         0    n/a             `<signoff_s5.rst>`_
K3    b543309               ECO        +76.7     0.0        +10.6  0         0    n/a             `<signoff_s5.rst>`_
S6    b543309, 284c056      sign-off   +64.1     0.0        +10.5  0         0    24,095 (57.7%)  `<signoff_s6.rst>`_
1.1   b543309, 31f4a8a      release    +64.1     0.0        +10.5  0         0    24,095 (57.7%)  `<release_1_1.rst>`_
X1    eco, 39262c9          ECO        +63.5     0.0        +10.9  0         0    n/a             `<eco_prior_flag.rst>`_
R12   eco, 39262c9          sign-off   +65.2     0.0        +10.5  0         0    24,095 (57.7%)  `<signoff_r12.rst>`_
1.2   eco, bedb006          release    +65.2     0.0        +10.5  0         0    24,095 (57.7%)  `<release_1_2.rst>`_
R13   eco, b2d0927          sign-off   +65.2     0.0        +10.5  0         0    24,095 (57.7%)  `<signoff_r13.rst>`_
T1    9f076fb               placement  -51.3     -949.9     n/a    n/a       n/a  23,837 (57.0%)  `<grade_trials.rst>`_
T2    9f076fb, counters     placement  -105.6    -2,140.1   n/a    0         n/a  n/a             `<grade_trials.rst>`_
B1    a77e9c4               ECO        -53.7     -173.0     +10.5  0         0    n/a             `<grade_trials.rst>`_
B2    a77e9c4, new flow     ECO        -25.4     -195.1     +10.3  0         0    24,166 (58.0%)  `<grade_trials.rst>`_
D1    b39b0c0               ECO        +20.6     0.0        +9.9   0         0    24,353 (58.3%)  `<grade_trials.rst>`_
R20   b39b0c0               sign-off   +20.3     0.0        +10.0  0         0    n/a             `<grade_trials.rst>`_
D2    03ce01e               ECO        +19.5     0.0        +10.1  0         0    24,249 (58.0%)  `<grade_trials.rst>`_
R21   03ce01e               sign-off   +19.8     0.0        +10.0  0         0    24,249 (58.0%)  `<signoff_r21.rst>`_
2.0   36eb30b               release    +19.8     0.0        +10.0  0         0    24,249 (58.0%)  `<release_2_0.rst>`_
P1e   586ad7b, no reuse     ECO        +5.7      0.0        +10.3  0         0    n/a             `<power_trials.rst>`_
P1a   586ad7b, tap 3, no    ECO        +2.4      0.0        +9.8   0         0    n/a             `<power_trials.rst>`_
      seed reuse
P1b   586ad7b, no seed      ECO        +9.7      0.0        +9.9   0         0    n/a             `<power_trials.rst>`_
      reuse
P1c   586ad7b, tap 3        ECO        +17.2     0.0        +8.5   0         0    n/a             `<power_trials.rst>`_
R22   586ad7b               sign-off   +18.7     0.0        +7.4   0         0    24,373 (58.3%)  `<power_trials.rst>`_
R24   2e3b919               sign-off   +19.9     0.0        +7.3   0         0    23,842 (57.1%)  `<signoff_r24.rst>`_
A1    40c2aa1 RTL           ECO        +5.5      0.0        +10.0  0         0    n/a             `<clock_hold_trials.rst>`_
A2    40c2aa1 RTL           tree       n/a       n/a        n/a    n/a       n/a  n/a             `<clock_hold_trials.rst>`_
A3    40c2aa1 RTL           ECO        -0.1      -0.1       +4.1   0         0    n/a             `<clock_hold_trials.rst>`_
A4    40c2aa1 RTL           ECO        +4.1      0.0        +8.8   0         0    n/a             `<clock_hold_trials.rst>`_
A5    40c2aa1 RTL           ECO        +10.5     0.0        +8.4   0         0    n/a             `<clock_hold_trials.rst>`_
A6    40c2aa1 RTL           ECO        +14.6     0.0        +9.2   0         0    n/a             `<clock_hold_trials.rst>`_
A7    40c2aa1 RTL           ECO        +13.2     0.0        +8.1   0         0    n/a             `<clock_hold_trials.rst>`_
A8    40c2aa1 RTL           routing    n/a       n/a        n/a    0         0    n/a             `<clock_hold_trials.rst>`_
A9    40c2aa1 RTL           ECO        +14.8     0.0        +7.7   0         0    n/a             `<clock_hold_trials.rst>`_
A10   40c2aa1 RTL           ECO        +14.0     0.0        +7.6   0         0    n/a             `<clock_hold_trials.rst>`_
A11   40c2aa1 RTL           ECO        +12.7     0.0        +7.6   0         0    n/a             `<clock_hold_trials.rst>`_
A12   40c2aa1 RTL           ECO        +8.2      0.0        +7.7   0         0    n/a             `<clock_hold_trials.rst>`_
A13   40c2aa1 RTL           ECO        +12.9     0.0        +7.6   0         0    n/a             `<clock_hold_trials.rst>`_
R25   d4c3a11               sign-off   +17.6     0.0        +5.7   0         0    23,712 (56.7%)  `<signoff_r25.rst>`_
2.2   599c915               release    +17.6     0.0        +5.7   0         0    23,712 (56.7%)  `<release_2_2.rst>`_
M1    3525176               placement  -52.5     -236.7     n/a    0         n/a  23,585 (56.4%)  `<weak_marks_layout.rst>`_
L1    3525176, hold 9.4     timing     +13.6     0.0        +7.3   0         0    n/a             `<weak_marks_layout.rst>`_
L2    3525176, hold 10.6    timing     +13.8     0.0        +8.8   0         0    n/a             `<weak_marks_layout.rst>`_
R26   6327aa8               sign-off   +13.8     0.0        +8.8   0         0    n/a (57.2%)     `<signoff_r26.rst>`_
F6    3525176, port cells   timing     +23.4     0.0        +2.7   0         0    n/a             `<weak_marks_layout.rst>`_
R27   d8e04c9               sign-off   +23.4     0.0        +2.7   0         0    23,794 (56.9%)  `<signoff_r27.rst>`_
2.3   637a865               release    +23.4     0.0        +2.7   0         0    23,794 (56.9%)  `<release_2_3.rst>`_
V1    94b270a at 0.750 ns   placement  -158.0    -5,976     n/a    n/a       n/a  n/a             `<grade_133_trials.rst>`_
V2    d49c5e7               placement  -79.4     -6,015     n/a    n/a       n/a  n/a             `<grade_133_trials.rst>`_
V3    d49c5e7, port pins    placement  -59.1     -4,781     n/a    n/a       n/a  n/a             `<grade_133_trials.rst>`_
V4    ef923ca               placement  -7.2      -9.8       n/a    n/a       n/a  23,650 (57%)    `<grade_133_trials.rst>`_
V4    ef923ca               ECO        -50.4     -3,793     -5.3   0         0    n/a             `<grade_133_trials.rst>`_
V5    8aa4470               tree       -17.4     -927       n/a    n/a       n/a  n/a             `<grade_133_trials.rst>`_
V6    047c595               ECO        -3.0      -23.1      -17.3  0         0    n/a             `<grade_133_trials.rst>`_
V7    047c595, retapped     ECO        -27.3     -547       -8.4   0         0    n/a             `<grade_133_trials.rst>`_
V8    beef71a               ECO        -17.3     -365       -2.3   0         0    23,774 (57%)    `<grade_133_trials.rst>`_
S2    beef71a               sign-off   -13.3     n/a        n/a    0         0    n/a             `<grade_133_trials.rst>`_
V9    beef71a, SLVT tree    ECO        -14.9     -66.0      +0.4   0         0    n/a             `<grade_133_trials.rst>`_
V10   beef71a, lead 12      ECO        -34.8     -370.5     -0.1   0         0    n/a             `<grade_133_trials.rst>`_
V11   beef71a, no feeds     ECO        +6.1      0.0        -15.8  0         0    n/a             `<grade_133_trials.rst>`_
V12   beef71a, 30 um feeds  ECO        -10.1     -36.7      -0.3   0         0    n/a             `<grade_133_trials.rst>`_
V13   beef71a, aim +8       ECO        +7.0      0.0        -13.8  0         0    n/a             `<grade_133_trials.rst>`_
V14   beef71a, aim +14      ECO        +7.7      0.0        -14.6  0         0    n/a             `<grade_133_trials.rst>`_
V15   68fb9fb work tree     ECO        +4.9      0.0        -9.8   0         0    n/a             `<grade_133_trials.rst>`_
V16   68fb9fb, LVT tree     ECO        -38.0     -2,156     -5.5   0         0    n/a             `<grade_133_trials.rst>`_
V17   68fb9fb work tree     ECO        +0.9      0.0        -7.0   0         0    n/a             `<grade_133_trials.rst>`_
V18   4ab7988               ECO        +6.0      0.0        -2.9   0         0    23,941 (57%)    `<grade_133_trials.rst>`_
V19   4ab7988, one feed a   ECO        -12.7     -507.7     -5.5   0         0    n/a             `<grade_133_trials.rst>`_
      group
V20   4ab7988, gate feed    ECO        -12.9     -505.9     -2.6   0         0    n/a             `<grade_133_trials.rst>`_
      60 um
V21   V20, no keep          ECO        -31.2     -1,408     -18.4  0         0    n/a             `<grade_133_trials.rst>`_
V22   V20, transfer term    ECO        -35.8     -1,003     -0.2   0         0    n/a             `<grade_133_trials.rst>`_
V23   4ab7988, transfer     ECO        -41.3     -839.9     +0.7   0         0    n/a             `<grade_133_trials.rst>`_
      term
S3    4ab7988               sign-off   +5.9      0.0        -2.9   0         0    n/a (57.3%)     `<grade_133_trials.rst>`_
V24   a45215e               ECO        +1.4      0.0        +1.8   0         0    n/a             `<grade_133_trials.rst>`_
S4    a45215e               sign-off   +2.1      0.0        +2.0   0         0    n/a (57.3%)     `<grade_133_trials.rst>`_
V25   7b39ea3, transfer     ECO        -15.0     -1,041     -24.7  0         0    n/a             `<grade_133_trials.rst>`_
      term, 60 um feeds
R28   cd1c383               sign-off   +2.1      0.0        +2.0   0         0    23,943 (57.3%)  `<signoff_r28.rst>`_
N2    b3f2bef RTL           ECO        -24.8     -750.7     -6.5   5         0    23,802 (57.0%)  `<north_clock_trials.rst>`_
N22   ba4581c RTL           ECO        -10.0     n/a        n/a    n/a       n/a  n/a             `<north_clock_trials.rst>`_
N30   ba4581c RTL           ECO        n/a       n/a        n/a    n/a       n/a  n/a             `<north_clock_trials.rst>`_
N32   ba4581c RTL, 57b29ed  ECO        -0.0      -0.0       +2.4   6         0    23,855 (57.1%)  `<north_clock_trials.rst>`_
N33   b3f2bef RTL, 2 feeds  ECO        -1.6      -2.7       +2.1   3         0    23,788 (56.9%)  `<north_clock_trials.rst>`_
N34   ba4581c RTL, 2 feeds  tree       n/a       n/a        n/a    n/a       n/a  n/a             `<north_clock_trials.rst>`_
N35   b3f2bef RTL, 3 feeds  tree       n/a       n/a        n/a    n/a       n/a  n/a             `<north_clock_trials.rst>`_
N36   ba4581c RTL, 3 feeds  ECO        -11.7     -192.8     -4.2   n/a       0    n/a             `<north_clock_trials.rst>`_
N37   b3f2bef RTL, ce06fde  ECO        -3.2      -6.3       +1.1   3         0    23,879 (57.1%)  `<north_clock_trials.rst>`_
N38   ba4581c RTL, ce06fde  ECO        -1.0      -1.0       +4.1   5         0    23,887 (57.2%)  `<north_clock_trials.rst>`_
S7    ce06fde               sign-off   +1.6      0.0        +0.9   5         0    23,887 (57.2%)  `<signoff_r29.rst>`_
R29   ce06fde               sign-off   +1.6      0.0        +0.9   5         0    23,887 (57.2%)  `<signoff_r29.rst>`_
Q1    ad393f1               ECO        +0.9      0.0        -1.5   4         0    23,845 (57.1%)  `<signoff_r30.rst>`_
R30   d9fba3a               sign-off   +3.5      0.0        +0.4   4         0    23,845 (57.1%)  `<signoff_r30.rst>`_
====  ====================  =========  ========  =========  =====  ========  ===  ==============  =========================

P8 was the content of ``build/dre/place``, from ``make place`` on the
RTL in the work tree at e909833, with edits to the row store and window
alignment still in progress. It passes the floorplan check and the early
sign-off run (SIGNOFF PARTIAL, lock, placement, exceptions, constrained and
sdc passing, 39,722 endpoints). As in P5 and P6, every failing path ends in
the subpixel fitter, whose worst path is some 30 cells of adder logic with
short wires. The picture above is P8.

F1 was the first route of the main build at 2b75f6e, from ``make handoff``
with synthesis included (44,221 cells, 9,034 flops, 2.5% SLVT in the
synthesized netlist). The clock tree stage added 4,524 hold buffers and the
route stage 1,880 more, and the route left no marker and no wiring fault.
Its repairs had used clock inverters (CKINVDCx20) in the scan enable tree,
which the floorplan check of the routed DEF does not follow, so 64 scan
flops and clock gates seemed cut off from ``scan_en``. The repairs after the
tree now leave clock inverters to the tree.

F2 was the content of ``build/dre/final`` and ``build/dre/handoff`` before
the grid was rebuilt. It passes the floorplan check of the routed DEF, all eight chains shift on
its netlist, and 4.2% of its cells are SLVT. The hand-off sessions, one
corner each, read a setup slack of 39.3 ps and a hold slack of 21.8 ps at
the slow corner, and 238.6 and 4.3 ps at the fast one. The sign-off slack,
electrical and clocks checks pass on it, with 46.4 ps of setup slack, 8.6 ps
of hold slack at the fast corner, 41 ps of clock skew, 14 ps of port skew and
35 ps of clock pin slew at the typical corner. A rebuild from the scripts at
4e0186c gave the same routed database, byte for byte.

S2 was the first signed-off build: ``make signoff`` from a clean checkout
of 71952a2, with the grid of G1. S3 rebuilt it with the clock tree of H9,
the ECO stage and the spare cells, from a clean checkout of 17b9ee0, and
gives SIGNOFF PASS with every own check passing. Release 1.0 is commit
9bebad3, whose run with the release bars rebuilt the same layout and passed.
S6 moved the input port buffers to delay cells and the SRAM clock feeds to
BUFx24 after the release, from a clean checkout of 284c056, and passes as
well; releases 1.1 and 1.2 keep its cells and places. The T, B, D and R2x
rows are the 1.2 GHz grade (``grade_trials.rst``): R21 is its first
signed-off layout, with release 1.2's pins. The P1 and R22 to R24 rows are
the power trials of release 2.1 (``power_trials.rst``), whose ECO rows give
the layout flow's own slack after its ECO stage; R24 is release 2.1's
recording sign-off.

M1, L1 and L2 are release 2.3's RTL with the weak-match marking
(``weak_marks_layout.rst``). L1 and L2 are whole layouts timed by the
sign-off command's timing group alone, with the ECO stage's hold margin at
9.4 and 10.6 ps. R26, the first recording run of release 2.3, failed on
the timing model check; trials F1 to F6 found the fix, and R27 is release
2.3's recording sign-off. The picture below is R27's routed layout.

.. image:: route.png
   :width: 600

The V and S rows from V1 on are the 1.33 GHz grade (``grade_133_trials.rst``).
R28 is its recording sign-off, S4's layout with the timing models written
with a false path from ``scan_en``; its routed layout is below.

.. image:: route_r28.png
   :width: 600

The N rows are the north clock trials (``north_clock_trials.rst``), each
taken from the clock tree stage to the hand-off views. WNS, TNS and Hold are
the ECO stage's own on extracted wires, Overflow is the route stage's last
global route in tracks, and DRC counts the ECO route's markers. N2 ran in
the main build on release 2.4's RTL, and N22 to N38 on this release's RTL
(ba4581c) or on release 2.4's (b3f2bef). N32 is the flow of 57b29ed, N33
and N34 limit the SRAM feeds to two a tap net and N35 and N36 to three, and
N37 and N38 are the final flow of ce06fde, whose layout the sign-off runs S7
and R29 and release 2.5's release run rebuilt. Of N22 only the setup figure
was kept, and of N30 none. N34 and N35 stopped at the clock tree stage.
Q1 is release 2.6's RTL through release 2.5's flow in a work tree of its
own, and R30 the recording sign-off of the same layout.

The SRAM views are typical only, so every figure that passes through a
macro is an estimate.
