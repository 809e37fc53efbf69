# cull_slice on OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
HOOKS       := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME     = cull_slice
export DESIGN_NICKNAME = cull_slice
export PLATFORM        = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.v)) \
                        $(PROJECT_DIR)/rtl/common/sram_128x64.v \
                        $(PROJECT_DIR)/rtl/common/clock_gate.v
export SDC_FILE       = $(PROJECT_DIR)/constraints/cull_slice_func.sdc

# Position banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Corners
# The banks have one typical view, read at both corners and derated in the SDC.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold flavours
# LVT comes first, so flops, clock buffers and ties are LVT. Synthesis maps to
# LVT and RVT only and SLVT is left to timing repair, to keep it under the cap.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# Flat, so that inferred clock gates can reach the test mode port.
export SYNTH_SCRIPT         = $(HOOKS)/synth.tcl
export SYNTH_HIERARCHICAL   = 0
export SYNTH_ARGS           = -noabc
export ADDER_MAP_FILE       =
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN       = 8
export TEST_ENABLE_PORT     = test_mode

# Floorplan
# Synthesis gives 6,498 um2 with the banks, so the core is 12,499 um2 for 52%
# utilization, 121.824 x 102.6 um in the planned proportions (2,256 sites by
# 380 rows). The die adds four rows all round.
export DIE_AREA            = 0 0 123.984 104.76
export CORE_AREA           = 1.08 1.08 122.904 103.68
export FOOTPRINT_TCL       = $(HOOKS)/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/slice_macros.tcl
export SLICE_BANK_GAP      = 0.144
export TAPCELL_TCL         = $(HOOKS)/taps.tcl
export PDN_TCL             = $(HOOKS)/slice_pdn.tcl
export SLICE_STRAP_PITCH   = 5.4
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 0.54
export TAP_DISTANCE        = 25
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5

# Placement
# The router's markers follow the cells' share of each 10 um square: squares
# under 40% had none and squares over 75% had hundreds. Global placement
# therefore aims at the lowest feasible density plus 2% of the remainder, so
# the logic spreads evenly over the whole core, and the flops are placed as
# scan flops (see slice_place.tcl). Padding is left to detailed placement,
# where one site either side keeps pin access and keeps one-site gaps out of
# the rows, which no kept filler fills; padding in global placement raised its
# lower bound from 0.57 to 0.67 and packed the flop-dense squares instead.
# The field beside the southern east pins, where the index FIFO's gated trees
# add their buffers after placement, starts at three quarters of the target.
export PLACE_DENSITY_LB_ADDON             = 0.02
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export SLICE_EAST_DENSITY                 = 75
export PRE_GLOBAL_PLACE_TCL  = $(HOOKS)/slice_place.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/slice_place_release.tcl

# Repair
# Hold is repaired to 10 ps. On the third build's routed slice, endpoints that
# the placement estimate put under 15 ps of hold slack at FF came out up to
# 7.6 ps worse with sign-off's parasitics (5.3 ps at the first percentile), so
# 10 ps leaves about 2 ps at sign-off.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT   = 100

# Clock tree
# The banks leave the clock while the tree is built and rejoin the register
# tree SLICE_BANK_LEAD ps ahead of the registers. Timing is repaired only once
# the constraints have been read again against the built tree, after the
# scan chains have been stitched again in tree order (scan_restitch.tcl).
export PRE_CTS_TCL            = $(HOOKS)/slice_cts_banks.tcl
export POST_CTS_TCL           = $(HOOKS)/slice_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SLICE_BANK_LEAD        = 80
# Leaf nets whose register clock pins span more than this (um, half-perimeter)
# are split among clones of their driver (flow/scripts/clock_leaf_split.tcl):
# on the slice's routed release build no leaf under 35 um passed 37 ps of
# clock slew at TT, and 39 leaves of 45 to 70 um reached up to 107 ps.
export CLOCK_LEAF_SPAN = 35
# Parents of split leaves under a clock gate whose clones span more than this
# (um, half-perimeter) get a buffer level between driver and clones
# (clock_parent_levels in flow/scripts/clock_leaf_split.tcl): the 64
# vertex-cache entries' parents span 100 to 130 um, and two of them read
# 357.1 and 333.6 ps of slew at SS in the run of commit 012cffe (limit 320).
export CLOCK_PARENT_SPAN = 60
# Port-register leaves are not balanced after the split. The hook
# (PORT_LEAF_EARLY and PORT_LEAF_TARGET, flow/scripts/port_leaf_balance.tcl)
# delays leaves whose port registers the flow's estimate puts ahead of their
# mean, but on a trial from the release run's placement the estimate put the
# depth wait queue record that sign-off read 62.2 ps early at SS within 10 ps
# of the mean, so it would have delayed other leaves and not that one.

# Global route
# A second round of slew and setup repair follows the flow's own, on the routes
# that hold repair and legalising left (worst setup -106.5 -> +0.9 ps).
export PRE_GLOBAL_ROUTE_TCL  = $(HOOKS)/slice_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/grt_repair_again.tcl
# Slew repair at global route runs on layer values scaled to sign-off's
# extraction (flow/scripts/slew_rc.tcl: resistance times 1.8, capacitance
# times 1.25, measured on the release build's worst net) and aims 10% under
# the limit. At 20% under on the platform's values the release run still
# left 18 pins over at SS.
export GRT_SLEW_RC_SCALE = 1.8 1.25
export GRT_SLEW_MARGIN   = 10
# Buffers and inverters whose net is still over 90% of the 320 ps limit on
# that estimate then go up a size (flow/scripts/slew_upsize.tcl).
export SLEW_UPSIZE_LIMIT  = 320
export SLEW_UPSIZE_TARGET = 90

# Detailed route
# The router runs to its end. Pass times and violation counts are recorded
# in the slice's routing record.

# Fill
# Every filler and decap that the cell list keeps is an even number of sites
# wide but TAPCELL_WITH_FILLER (three sites), and the flow's filler step can't
# combine them for an odd gap (DPL-0002 in the first sign-off run). Rows are
# filled by a hook before detailed routing instead, which also closes any
# one-site gap by moving a neighbour.
export FILL_CELLS           =
export PRE_DETAIL_ROUTE_TCL = $(HOOKS)/fill_rows.tcl
export FILL_FLAVOUR         = L
