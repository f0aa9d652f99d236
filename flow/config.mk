# Layout settings of the dre level, by stage

# Kit
export PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR        ?= $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS         = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_NAMES     = fakeram7_64x256 fakeram7_2048x39 fakeregfile_128x64
export MACRO_LEFS      = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export SLOW_LIB_FILES  = $(foreach vt,RVT LVT SLVT,\
                           $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
                         $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export FAST_LIB_FILES  = $(foreach vt,RVT LVT SLVT,\
                           $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
                           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
                         $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export RCX_RULES       = $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH    = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS        = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export SITE            = asap7sc7p5t
export TRACKS_TCL      = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL          = $(PLATFORM_DIR)/setRC.tcl
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL*

# Inputs
export DESIGN_NAME    ?= dre
export SYNTH_NETLIST  ?= build/dre/synth/dre.v
export SDC_FILE       ?= constraints/dre_flow.sdc
export CLOCK_PORT      = clk
export REPORT_SDC_FILE ?= constraints/dre_func.sdc

# Floorplan: outline from the cell area at 56 % over the core
export CORE_UTILIZATION    = 56
export ASPECT_RATIO        = 1.6
export CORE_MARGIN         = 2.16
export MACRO_HALO          = 2.0
export BAND_MACRO_HALO_Y   = 1.0
# Outline fixed at RTL freeze (RTL b543309); empty derives it from the netlist
export OUTLINE_ROWS       ?= 621
export OUTLINE_SITES      ?= 4615

# Floorplan: macro columns, west to east
export WEST_STRIP          = 12.0
export BANK_CHANNEL        = 12.0
export EAST_STRIP          = 15.0
# Macro pins on M4 are entered from this layer, whose tracks they are aligned to
export MACRO_ACCESS_LAYER  = M5
export ROW_SET_A_PATTERN   = set_a
export ROW_SET_B_PATTERN   = set_b

# Pins: release 1.2's, as its final DEF has them; empty lets the pin placer place them
export PIN_LIST            = flow/pins_release_1_2.txt
export PIN_LAYER_HOR       = M4
export PIN_LAYER_VER       = M5
export PIN_CORNER_AVOID    = 4.0

# Taps: the kit allows 30 um from a tap along each well
export TAP_CELL            = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE        = 25
# Row pieces under 9 um go, such as the slivers beside the seed store; the west strip keeps its rows
export ROW_MIN_WIDTH       = 9

# Power grid: M5 straps every 5.4 um a net, M8 every 10.8 um, M9 every 21.6 um
export PDN_RAIL_WIDTH      = 0.018
export PDN_M5_WIDTH        = 0.216
export PDN_M5_PITCH        = 5.4
export PDN_M8_WIDTH        = 1.6
export PDN_M8_PITCH        = 10.8
export PDN_M9_WIDTH        = 1.6
export PDN_M9_PITCH        = 21.6
# Core straps end this far above and below the seed store, so that the first rail beside it gets its vias
export PDN_MACRO_HALO_Y    = 0.5
# The seed store draws about 10 mA from 8.4 um of width
export PDN_SEED_M5_WIDTH   = 0.312
export PDN_SEED_M5_PITCH   = 2.16

# Scan
export SCAN_CHAINS         = 8
export SCAN_BAND_HEIGHT    = 2.7
# Clock leaves within this many ps of each other are one step of the chain order
export SCAN_ARRIVAL_STEP   = 5

# Routing layers: signals on M1 to M7, the router starts at M2 above the rails
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Placement
export PLACE_DENSITY       = 0.62
# The west edge's data inputs are buffered by a delay cell, which the platform otherwise keeps
# from use, and the other inputs by a plain buffer
export PORT_INPUT_BUFFER   = HB4xp67_ASAP7_75t_R
export PORT_DELAY_INPUTS   = desc_data*
export PORT_PLAIN_BUFFER   = BUFx2_ASAP7_75t_R
export TIMING_DRIVEN       = 1
# Registers that stand at the pins of the ports they take or drive
export PORT_REGISTERS      = u_prior.port_word_q* u_prior.ready_q* u_prior.ready_out_q* \
                             u_cmap.count_q* u_cmap.read_pointer_q* u_cmap.high_half_q* \
                             u_cmap.word_valid_q* u_cmap.select_q* \
                             u_east.count_q* u_east.valid_q* u_east.read_q* u_reset.pin_q*

# Placed reports: cells that mark the planned critical paths
export REPORT_SPAN_CELLS       = *u_row_store.span_data*
export REPORT_WINDOW_CELLS     = *u_window_align.window_data*
export REPORT_LEFT_CELLS       = *u_window_align.window_left*
export REPORT_COMPARATOR_CELLS = *u_hamming*
export REPORT_STALL_CELLS      = *stall_q*

# Clock tree: slew aimed 10 ps under the kit's 60 ps clock-pin limit at the slow corner, since
# setup repair later upsizes flops on the leaves (a leaf built to 60 ps reached 55.1 ps)
export CTS_WIRE_LAYER      = M5
export CTS_MAX_SLEW        = 50
export CTS_MAX_SKEW        = 30
export CTS_BUFFERS         = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER     = BUFx16f_ASAP7_75t_SL
export CTS_MACRO_BUFFER    = BUFx24_ASAP7_75t_SL
# Each SRAM clock pin has a clock gate of its own (the SRAM wrappers), moved beside the pin and
# made this cell, with a BUFx24 behind it
export CTS_MACRO_GATE_PATTERN = ICG*
export CTS_MACRO_GATE      = ICGx3_ASAP7_75t_SL
export CTS_MACRO_CLOCK_PINS = 11
# Each gate is fed from the register tree by a buffer of its own, at the tap that brings the SRAM
# clock this far ahead of the mean arrival at the registers that write it (ps, fast corner). The
# tap is chosen from an estimate of the delay through feed, a repeater halfway, gate and buffer and
# of the feed wire (ps per um), within a reach in um, and checked over a number of passes.
export CTS_MACRO_LEAD      = 30
export CTS_MACRO_FEED      = BUFx8_ASAP7_75t_SL
export CTS_MACRO_REPEATER  = BUFx16f_ASAP7_75t_SL
export CTS_MACRO_FEED_DELAY = 75
export CTS_MACRO_FEED_WIRE = 0.25
export CTS_MACRO_FEED_REACH = 160
export CTS_MACRO_FEEDS_PER_NET = 4
export CTS_MACRO_FEED_PASSES = 7
export CTS_MACRO_FEED_TOLERANCE = 3
export CTS_MACRO_WIDTH     = M2:M7 *2
export CTS_MACRO_SPACING   = M2:M7 *2

# North port registers, and the clock gate of the prior port register, each fed by a buffer of its
# own from a branch of the clock entry: a chain of at most NORTH_BRANCH_STAGES of the tree's root
# buffer, zigzagging as far from stage to stage as a register tree stage's nets reach on average.
# Each feed takes the stage that brings its register nearest its aim at the fast corner, and then
# the master among PORT_CLOCK_FEEDS that brings it nearest its aims at the worse corner. Each
# pattern is aimed this many ps after the mean register arrival at the fast and at the slow
# corner: in general the positions at which release 2.4 signed off (run R28, nominal arrivals on
# extracted wires), with the prior port register's gate 3.5 ps earlier at the fast corner, where
# its hold is short, and the two ready registers 3 ps later, since the setup from prior_valid
# into them has the least room (-11 ps at release 2.4's positions in run N22). The branch keeps
# a register's offset from the mean about the same at both corners, so an aim that asks for two
# offsets far apart is met at neither (run N30). The hand-off's insertion report fails where a
# register misses an aim by more than the tolerance.
export PORT_CLOCK_AIMS     = u_prior.u_port_gate.u_icg -12 -2 u_reset.pin_q* -8 -6 \
                             u_prior.ready_q* -5 -3 u_prior.ready_out_q* -5 -3 u_cmap.count_q* -8 -6 \
                             u_cmap.read_pointer_q* -8 -6 u_cmap.high_half_q* -8 -6 \
                             u_cmap.word_valid_q* -8 -6 u_cmap.select_q* -8 -6
export PORT_CLOCK_FEED     = BUFx3_ASAP7_75t_L
export PORT_CLOCK_FEEDS    = $(foreach vt,SL L R,$(foreach size,2 3 4 5,BUFx$(size)_ASAP7_75t_$(vt)))
export PORT_CLOCK_FEED_DELAY = 25
export NORTH_BRANCH_BUFFER = $(CTS_ROOT_BUFFER)
export NORTH_BRANCH_STAGES = 24
# The tolerance (ps): the stages stand some 18 ps apart at the fast corner, and the ECO stage
# judges a move to another stage from the stages' arrivals, which missed by up to 11 ps (runs N24
# and N28)
export NORTH_BRANCH_TOLERANCE = 12
# How much later the branch reads against the mean register arrival at the fast corner on
# estimated wires than on extracted ones (ps; runs N3 and N4)
export NORTH_BRANCH_ESTIMATE_LEAD = 10
# How much nearer its aims another stage must bring a register before the ECO stage moves its feed
export NORTH_BRANCH_MOVE_MARGIN = 3

# Timing repair after the tree, both corners (times in ps). Clock inverters are kept for the
# clock tree, so that data nets and the scan enable tree use plain buffers and inverters.
export REPAIR_DONT_USE     = CKINVDC*
export SETUP_MARGIN        = 5

# Post-route ECO on extracted wires (ps), the one place where hold is repaired. The stage's setup
# reads within 0.7 ps of sign-off's. Hold repair keeps the setup margin, which its buffers would
# otherwise take. At the fast corner the stage reads hold up to 3.1 ps better than sign-off does
# (run L1, over the 1,297 ends that sign-off put below 20 ps; make report-hold-ends), so the hold
# margin is the 7.5 ps aim plus that difference.
export ECO_SETUP_MARGIN    = 10
export ECO_HOLD_MARGIN     = 10.6
# Second hold repair, for ends where the aim does not fit: the stage's lead over sign-off at the fast
# corner, and the stage's difference from sign-off on setup with a little to spare
export ECO_HOLD_FLOOR      = 3.1
export ECO_SETUP_FLOOR     = 1.5
# Last hold mends: the buffer, and the setup slack an end needs to take it (ps)
export ECO_MEND_BUFFER     = BUFx2_ASAP7_75t_SL
export ECO_MEND_SETUP      = 18
# Port input tuning: the masters that a buffer between a port and its register may take
export ECO_TUNE_CELLS      = $(foreach vt,R L SL,$(foreach size,2 3 4 5,BUFx$(size)_ASAP7_75t_$(vt)))

# Global route
export GRT_ADJUSTMENT      = 0.1

# Fill: decaps where they fit, then plain fillers, in each threshold voltage so that every gap
# gets the implant of its neighbours
export FILL_CELLS          = $(foreach vt,R L SL,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)) \
                               FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Final views: the SRAMs have no layout in the kit, so their cells stay empty in the GDS
export GDS_ALLOW_EMPTY     = fakeram7_* fakeregfile_*

# Hand-off views: the platform gives M8 and M9 no resistance, so we take the extraction rules' values
export M8_RESISTANCE       = 8.4e-3
export M9_RESISTANCE       = 8.9e-3
