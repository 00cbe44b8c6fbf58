# DESIGN

export DESIGN = sfb
export OVERLAP ?= 6
# The release is built at 8 threads, and every stage key holds the count.
export THREADS ?= 8

# KIT

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export TRACKS_TCL = $(PLATFORM_DIR)/make_tracks.tcl
export RC_TCL = $(PLATFORM_DIR)/setRC.tcl
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export LIB_SLOW = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_TYPICAL = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export LIB_FAST = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export CORNERS ?= slow fast
export SITE = unithd
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
export TIE_CELL = sky130_fd_sc_hd__conb_1

# Cells that the flow never uses: probes, power-domain cells, and flip-flops without a
# scan twin of the same footprint family.
export DONT_USE = sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* \
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

# SYNTHESIS

export SYNTH_TOP = $(DESIGN)
export SYNTH_PARAMETERS = OVERLAP=$(OVERLAP)
export SYNTH_SDC_DIR = /opt/signoff
SYNTH_VARS = SYNTH_TOP SYNTH_PARAMETERS DONT_USE LIB_SLOW

# FLOORPLAN

# The die was sized from the netlist until the RTL freeze; DIE_WIDTH and DIE_HEIGHT now
# hold that outline.
export DIE_WIDTH ?= 2833
export DIE_HEIGHT ?= 2179
export TARGET_UTILIZATION = 0.55
UTILIZATION_TOLERANCE = 0.03
export ASPECT_RATIO = 1.3
export CORE_MARGIN = 10
# Timing-driven placement and repair grew the cells by some 23 % over the scan netlist at
# the slow corner (slew limit, derates), all of which counts in the placed utilisation.
export REPAIR_ALLOWANCE = 0.24
export KEEPOUT_SIZE = 400
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
FLOORPLAN_VARS = DIE_WIDTH DIE_HEIGHT TARGET_UTILIZATION ASPECT_RATIO CORE_MARGIN \
  REPAIR_ALLOWANCE KEEPOUT_SIZE MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER TAP_DISTANCE

# MACROS

export MACRO_HALO = 20
export MACRO_EDGE_CHANNEL = 40
export MACRO_STREET = 60
export MACRO_TOP_PITCH = 6.9
export MACRO_TOP_OFFSET = 0.8
export PLAYOUT_X = 40
export PLAYOUT_READ_CHANNEL = 150
export PLAYOUT_WRITE_CHANNEL = 60
export HISTORY_WRITE_CHANNEL = 60
MACROS_VARS = MACRO_HALO MACRO_EDGE_CHANNEL MACRO_STREET MACRO_TOP_PITCH MACRO_TOP_OFFSET \
  PLAYOUT_X PLAYOUT_READ_CHANNEL PLAYOUT_WRITE_CHANNEL HISTORY_WRITE_CHANNEL

# BLOCKAGES

export TAP_DISTANCE = 14
export CHANNEL_NARROW = 100
export CHANNEL_WIDE = 240
export CHANNEL_MOUTH_DEPTH = 30
export KEEPOUT_ROW_MARGIN = 3
BLOCKAGES_VARS = TAP_DISTANCE CHANNEL_NARROW CHANNEL_WIDE CHANNEL_MOUTH_DEPTH KEEPOUT_SIZE KEEPOUT_ROW_MARGIN MACRO_HALO

# PINS

export PIN_LAYER_VERTICAL = met2
export PIN_LAYER_HORIZONTAL = met3
export PIN_PITCH = 6
PINS_VARS = PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL PIN_PITCH

# POWER GRID

export PDN_RAIL_WIDTH = 0.48
export PDN_MET4_WIDTH = 3.2
export PDN_MET4_PITCH = 108.8
export PDN_MET5_WIDTH = 6.4
export PDN_MET5_PITCH = 54.4
export IR_ACTIVITY = 0.2
export SRAM_POWER = 0.005
PDN_VARS = PDN_RAIL_WIDTH PDN_MET4_WIDTH PDN_MET4_PITCH PDN_MET5_WIDTH PDN_MET5_PITCH

# SCAN

export SCAN_CHAINS = 16
export SCAN_LOCKUP_CELL = sky130_fd_sc_hd__dlxtn_1
SCAN_VARS = SCAN_CHAINS SCAN_LOCKUP_CELL

# PLACEMENT

export PLACE_DENSITY = 0.62
# The placer lands in one of two mirror arrangements of the WOLA and the IFFT, and the
# netlist tips it. Seeds 1 and 3 put revision 2's WOLA in the south band, which the
# placement stage's arrangement check refuses; seed 2 gives the arrangement that routes.
export PLACE_SEED = 2
export IF_REGION_DEPTH = 60
PLACE_VARS = PLACE_DENSITY PLACE_SEED IF_REGION_DEPTH MACRO_HALO

# REPAIR

export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_MARGIN = 0.0
REPAIR_VARS = SLEW_MARGIN CAP_MARGIN SETUP_MARGIN

# CLOCK TREE

# Skew the tree may spend, well inside the specification's 0.6 ns for what routing adds.
export CTS_MAX_SKEW = 0.3
export CTS_SMALL_BUFFER = sky130_fd_sc_hd__clkbuf_4
export CTS_BRANCH_BUFFER = sky130_fd_sc_hd__clkbuf_4
# Each SRAM's capture flops are clocked in groups of this many, with the strongest clock
# buffer, which keeps the clock pins under 0.15 ns of slew at the typical corner.
export SRAM_LEAF_SIZE = 11
export SRAM_LEAF_BUFFER = sky130_fd_sc_hd__clkbuf_16
# The trunk's inverter. Each region is cut into taps along its long side. A gate gets a copy for each cluster of about this many of
# its registers at a tap; the ungated ones hang on buffers of about a gate's delay.
export CTS_TRUNK_CELL = sky130_fd_sc_hd__clkinv_16
# Longest wire from a group driver or repeater on the way to its splitter: at 1 mm a
# clkinv_16 keeps its slew near 0.3 ns at ss.
export CTS_TRUNK_SEGMENT = 1000
# The first stage, beside the core root: its input load sets the root's phases, and
# a clkinv_16 there left the high phase at 4.500 ns at ss.
export CTS_ROOT_CELL = sky130_fd_sc_hd__clkinv_8
# The early branches to the bins' gate copies: a clkinv_4 on the root feeds this many
# clkinv_16 drivers, which keeps each branch's slew under the limit.
export CTS_EARLY_ROOT_CELL = sky130_fd_sc_hd__clkinv_4
export CTS_EARLY_BRANCHES = 4
# The first stage of a branch with repeaters stands beside the root and drives only its
# first segment, so a smaller inverter keeps the clkinv_4's load and slew down, where
# that segment is no longer than a branch segment.
export CTS_EARLY_FEED_CELL = sky130_fd_sc_hd__clkinv_8
# Longest wire of an early branch stage. On the trunk's double-width rule a clkinv_8
# first stage reached 0.62 ns of slew at ss over a 1 mm segment (run R2-7); at 600 um it
# stays under 0.4 ns, and the shorter stages of the branch arrive sooner.
export CTS_EARLY_SEGMENT = 600
# Taps per region. With three in the middle column one tap drove 20 loads at 0.48 ns of
# slew at ss (R26), too close to the limit, so the column has four. The north-west block
# has four, since its middle tap reached 0.509 ns with three (R2-14).
export CTS_TAP_SPLITS = north 4 middle 4 bands 1 upper 2 lower 3
export CTS_COPY_SINKS = 200
# Registers behind each copy on the early branches. A bins copy of 200 drove seven bin
# gates in 0.67 ns (R2-14); at 100 it drives three or four.
export CTS_EARLY_COPY_SINKS = 100
export CTS_COPY_MIN = 40
# How far a tap may lie from the latest one before it is delayed, and how far ahead
# the branch for the second gates (the bins') is held.
export CTS_TAP_TOLERANCE = 0.08
export CTS_SECOND_GATE_LEAD = 0.25
# Clock delay cells for early taps: none, since the clusters below the taps are balanced
# after the builder, by their registers' arrivals.
export CTS_TAP_DELAYS =
export CTS_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
# Clock delay cells behind the gates and balance buffers of early clusters, each with its
# nominal delay at ss in ns, largest first, and how far a cluster's latest register may
# stay before the latest core register.
export CTS_CLUSTER_DELAYS = sky130_fd_sc_hd__clkdlybuf4s18_2 0.6 sky130_fd_sc_hd__clkbuf_4 0.4 \
  sky130_fd_sc_hd__clkbuf_8 0.3 sky130_fd_sc_hd__clkbuf_16 0.2
# At 0.2 ns a cluster up to 0.4 ns early took no cell, since none is shorter than
# 0.2 ns, and the builder's own spread in the early upper clusters (0.28 ns) came on top.
export CTS_CLUSTER_TOLERANCE = 0.1
export CTS_BALANCE_BUFFER = sky130_fd_sc_hd__clkbuf_4
export CTS_SMALL_BALANCE_BUFFER = sky130_fd_sc_hd__clkdlybuf4s18_2
# The builder's cells behind the gates: inverters, which take about half a buffer's
# delay at the same drive. No clkinv_2: chains of them padding a west band cluster
# came out 0.22 ns later routed than estimated and set the core's insertion (R2-17).
export CTS_TREE_CELLS = sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
CTS_VARS = CTS_MAX_SKEW CTS_SMALL_BUFFER CTS_BRANCH_BUFFER SRAM_LEAF_SIZE SRAM_LEAF_BUFFER TIE_CELL MACRO_HALO \
  CTS_TRUNK_CELL CTS_TRUNK_SEGMENT CTS_ROOT_CELL CTS_EARLY_ROOT_CELL CTS_EARLY_BRANCHES CTS_EARLY_FEED_CELL CTS_EARLY_SEGMENT CTS_SMALL_BALANCE_BUFFER CTS_TAP_SPLITS CTS_COPY_SINKS CTS_EARLY_COPY_SINKS CTS_COPY_MIN CTS_TAP_TOLERANCE CTS_SECOND_GATE_LEAD CTS_TAP_DELAYS CTS_CLUSTER_DELAYS CTS_CLUSTER_TOLERANCE CTS_GATE_CELL CTS_BALANCE_BUFFER CTS_TREE_CELLS SCAN_LOCKUP_CELL

# The specification's targets: skew and insertion in ns for each clock, and the
# narrowest pulse at the core root.
export CLOCK_TARGETS = core 0.6 4.5 pkt_clk 0.8 4.0 ring_clk 0.8 4.0 samp_a 0.8 4.0 samp_b 0.8 4.0
export CLOCK_PULSE_MIN = 4.5
# The plan's insertion budget by segment of the core tree, at ss in ns.
export CLOCK_BUDGET = root 1.20 trunk 1.06 distribution 0.82 gate 0.56 leaves 0.85

# POST-TREE REPAIR

export HOLD_MARGIN = 0.12
# Setup is repaired with a margin once the tree is built: the ECO on the routed layout
# lost 0.05 to 0.2 ns of setup on the paths between late and early copies (runs R13,
# R14), and its repair on the extracted layout does not win it back.
export TREE_SETUP_MARGIN = 0.15
CTS_REPAIR_VARS = SLEW_MARGIN CAP_MARGIN TREE_SETUP_MARGIN HOLD_MARGIN TIE_CELL

# GLOBAL ROUTE

# The read channels between the history SRAMs are full of multiplier logic and SRAM pin
# escapes, and overflow there with any cut of capacity (0.05 on met1 and met2 left 19
# edges over), so the tracks are left whole.
export GRT_LAYER_ADJUSTMENTS = met1 0 met2 0 met3 0 met4 0
GLOBAL_ROUTE_VARS = GRT_LAYER_ADJUSTMENTS SLEW_MARGIN CAP_MARGIN TREE_SETUP_MARGIN HOLD_MARGIN TIE_CELL

# ANTENNAS

export ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN = 30
ANTENNA_VARS = ANTENNA_DIODE ANTENNA_MARGIN TIE_CELL

# DETAILED ROUTE

export ROUTE_SEED = 0
DETAIL_ROUTE_VARS = ROUTE_SEED

# FILL

export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
FILL_VARS = FILL_CELLS

# ECO

export ECO_HOLD_MARGIN = 0.05
# Rounds of repair and reroute on the extracted layout, at most. Further rounds were
# seen to lengthen a long net's buffer chain on each pass (run R6).
export ECO_ROUNDS = 1
# Whether a round runs the design repair where limits fail (before_timing) or not
# (none, the shift round).
export ECO_DESIGN_REPAIR = before_timing
ECO_VARS = ECO_HOLD_MARGIN ECO_ROUNDS ECO_DESIGN_REPAIR ROUTE_SEED FILL_CELLS TIE_CELL

# The last ECO judges slew and load by the extraction of all three corners and mends
# each net over a limit by sizing its driver or buffering halfway along its route.
# R22 took three rounds.
export ECO_SLEW_CORNERS = slow typical fast
export ECO_SLEW_ROUNDS = 4
# Slew limit of the stage, 0.5 ns less 6 %, by which sign-off's extraction read the
# worst net of R22 above the flow's (1.859 against 1.744 ns at ss).
export ECO_SLEW_LIMIT = 0.47
# The specification's limit, which the held nets of the trunk are judged against.
export SPEC_MAX_SLEW = 0.5
# A held clock net over the limit stops the slew stage unless an item of the row
# held-slew in signoff/pending names it and the measured figure is no worse than the
# item's. The items come as a Tcl dict of names and figures, and the stage key holds them.
export HELD_SLEW_ITEMS := $(shell $(PYTHON) flow/check_misses.py --items signoff/pending held-slew)
ifneq ($(.SHELLSTATUS),0)
$(error the items of the row held-slew in signoff/pending can't be read)
endif
export ECO_SLEW_BUFFER = sky130_fd_sc_hd__buf_8
export ECO_SLEW_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_8
ECO_SLEW_VARS = ECO_SLEW_CORNERS ECO_SLEW_ROUNDS ECO_SLEW_LIMIT SPEC_MAX_SLEW ECO_SLEW_BUFFER ECO_SLEW_CLOCK_BUFFER DONT_USE ROUTE_SEED FILL_CELLS

# PARASITICS

# The kit's extraction rules at maximum, nominal and minimum RC, for the slow, typical
# and fast corners.
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_RULES_SLOW = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_RULES_TYPICAL = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
export RCX_RULES_FAST = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
VIEW_CORNERS = slow typical fast

# GDS

CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(SRAM_MASTERS:%=$(SRAM_DIR)/gds/%.gds)
GDS_TECH = $(PLATFORM_DIR)/sky130hd.lyt
