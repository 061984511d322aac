export DESIGN_NAME = conc_core
export DESIGN_NICKNAME = conc_core
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/conc_core.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
# SDC_FILE is gone from the environment by the clock tree step, so the hooks read this copy.
export FLOW_SDC_FILE = $(SDC_FILE)

# libraries
# The platform folder lacks the 512x32 macro, so all three views come from the PDK.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Timing is repaired at both sign-off corners instead of the platform's typical one. The macros
# have no -40 C view, so their fast corner is the -55 C one.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
# The typical corner serves the hand-off views only.
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
# Steps that read a single library set take the slow corner, which sets the clock.
export LIB_FILES = $(SLOW_LIB_FILES)

# outline
# Core size in um, the one place where the outline is set. The die margins put the core
# origin on the site and row grids (0.48 and 3.78 um), which the track grids share.
# The core holds the placed cells of run r06 at 51% of the area that the macros leave free:
# 0.5685 / 0.51 + 1.4245 = 2.539 mm2. At 1952 by 1300 um (1.50:1) the spine is 323.52 um and
# global routing left 48 to 172 gcell edges short of tracks at the stub channel mouths. At
# 1984 by 1280 um (1.55:1) the spine is 32 um wider and the north band, at 36% to 39%, still
# far under its limit, and global routing finished with none short.
export CORE_WIDTH ?= 1984
export CORE_HEIGHT ?= 1280
export DIE_MARGIN_X = 10.08
export DIE_MARGIN_Y = 11.34
export DIE_AREA = 0 0 $(shell awk 'BEGIN { print $(CORE_WIDTH) + 2 * $(DIE_MARGIN_X), $(CORE_HEIGHT) + 2 * $(DIE_MARGIN_Y) }')
export CORE_AREA = $(DIE_MARGIN_X) $(DIE_MARGIN_Y) $(shell awk 'BEGIN { print $(DIE_MARGIN_X) + $(CORE_WIDTH), $(DIE_MARGIN_Y) + $(CORE_HEIGHT) }')

# tracks and routing layers
# Signals stay on Metal5 and below; TopMetal1 carries the grid and TopMetal2 is the chip's.
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# floorplan regions, in um from the core origin
# The hit block stands on a south band that carries only the clock trunk, and the stub block on
# the core's south edge, so the channels take the 60 um that a full band would hold. The
# fast-command, control, reset and scan pins all lie under the spine.
export FLOORPLAN_SOUTH_BAND ?= 15
export FLOORPLAN_STUB_SOUTH_BAND ?= 0
# Hit channel height. A hit channel's mouth takes about 179 wires on Metal3 and Metal5 and a
# stub channel's about 189 (doc/plan.rst, wire budget), which need 69 and 73 um at 85% of the
# tracks. The channels come out at 88.38 um (hit) and 95.94 um (stub, up to the hit block's top).
export FLOORPLAN_CHANNEL ?= 88.2
export FLOORPLAN_COLUMN_GAP = 9.72
# Halo x and y in um. Vertically it clears only the row at each pin edge, because the channels
# hold the macros' own registers. Sideways it is half the gap between the hit columns, so no
# row is left stranded there.
export MACRO_HALO = 5.04 2.0
# The macro placer runs on the fixed macros all the same, and with a halo of its own it lays
# soft blockages over the channels and the south band.
export MACRO_PLACE_HALO = 0 0
# Depth in um of the thinned area in front of each channel mouth, where the channel's wires
# fan out, and the highest cell density there in percent.
export FLOORPLAN_MOUTH_DEPTH = 20
export FLOORPLAN_MOUTH_DENSITY = 30
# Depth in um of the rows along each pin edge of a channel in which the macro's own registers
# are fixed at their pins, and the highest cell density in percent over the channels while the
# other cells spread.
export FLOORPLAN_PIN_STRIP ?= 20
export FLOORPLAN_CHANNEL_DENSITY ?= 10
# Highest cell density in the north band in percent, as the floorplan check holds it. The final
# drop adds its logic there. Placement aims 2 points lower, because the repairs that follow it
# took one tile of the two-class revision from 50% to 50.7% (run r17).
export FLOORPLAN_NORTH_DENSITY = 50
export FLOORPLAN_NORTH_PLACE_DENSITY = 48
# Depth in um of the band above each derandomizer macro that holds the registers at its pins.
# The band is left out of the north band's density limit, so its rows can be filled.
export FLOORPLAN_DERAND_BAND ?= 19

# floorplan stage
# Flops are swapped for scan flops before the grid is built, since the swap crashes on a
# database with a grid.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
# The pins were frozen with the outline. Release 1.0 placed them by the floorplan's rules, the
# table keeps that placement, and every layout since takes its pins from the table.
export IO_CONSTRAINTS = $(FLOW_DIR)/pins_frozen.tcl
export FLOORPLAN_PIN_TABLE = $(FLOW_DIR)/pins_release_1_0.csv
# Pins go on Metal4 on the north and south edges and on Metal3 on the east edge, both over
# the cells' rails, with the platform's Metal2 left to pin access.
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement stage
# Global placement aims at 55%, just over the 51% utilization that the outline is sized for,
# so cells spread almost evenly and the channels keep room for the tree and repair buffers.
export PLACE_DENSITY = 0.55
# Timing-driven placement strips buffers, the scan-enable tree among them.
export GPL_TIMING_DRIVEN = 0
# Routability-driven placement stays on for the channel mouths, where the macro pins crowd.
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
# Clocks whose flops get a chain of their own, the last chains in this order.
export SCAN_OWN_CLOCKS = clk_ctl
export SCAN_BUFFER = sg13g2_buf_4
# Liberty's fanout limit, which the scan-enable tree keeps.
export SCAN_MAX_FANOUT = 8

# clock tree stage
# clk_main runs from its pin at the southwest corner along the south band and up the spine
# to a root at mid-height, and the tree is built from there. The trunk is one buffer every
# CLOCK_TRUNK_PITCH um of its path (the wire adds little next to the buffers' own delay).
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_PORT = clk_main
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_PITCH = 800
# Clock gates whose registers spread wider than CLOCK_GATE_SPAN um get one copy for each
# square of that size, which keeps every gated tree under about 0.4 ns.
export CLOCK_GATE_CELLS = sg13g2_slgcp_1
export CLOCK_GATE_SPAN = 200
export CLOCK_GATE_TREE_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# CTS_ARGS replaces the flow's own options, so the fanout limit of 8 is repeated here. A set
# distance between buffers (100 um asked, 151 um taken) made the tree 1.4 ns later, and
# timing-driven padding 0.8 ns, so neither is used. The hook adds -clk_nets, and the tools'
# make include adds the options of the place-and-route program.
export CTS_ARGS = -sink_clustering_size 8 $(CTS_TOOL_ARGS)
# Port budgets count from the built tree, so repair waits until the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# Hold into the SRAMs needs margin.
export HOLD_SLACK_MARGIN = 0.1

# routing stage
# The layer settings are read again before global routing, so a changed script counts
# without a new floorplan.
export PRE_GLOBAL_ROUTE_TCL = $(FASTROUTE_TCL)

# ECO stage
# The ECO after detailed routing extracts as sign-off does. The technology LEF gives Via3 no
# resistance, and sign-off counts 20 ohm a cut as on the other vias.
export ECO_RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export ECO_CUT_OHMS = Via3 20
# Sign-off times the slow corner with 1.12 times the extracted capacitance and the fast one with
# 0.88 times.
export ECO_CAP_SCALE = slow 1.12 fast 0.88
export ECO_SETUP_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.03
# Useful skew on the routed layout: the buffer that delays a register's clock, and the delay of
# one such buffer at the slow corner in ns, by which the chain is counted.
export ECO_SKEW_CELL = sg13g2_buf_1
export ECO_SKEW_STEP = 0.08

# finishing stage
# Decap cells break Metal1 spacing on this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# floorplan check
# Most distance in um of clk_main from the die's southwest corner.
export CLOCK_PIN_CORNER = 40
# Highest cell utilization of the area that macros leave free, in percent: the 55% of the
# final drop with room for the tree and repair.
export CHECK_MAX_UTILIZATION = 60
