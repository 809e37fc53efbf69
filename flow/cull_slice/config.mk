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
# Synthesis gives about 6,320 um2 with the banks, so the core is 12,170 um2 for 52%
# utilization, 119.88 x 101.52 um in the planned proportions (2,220 sites by
# 376 rows). The die adds four rows all round.
export DIE_AREA            = 0 0 122.04 103.68
export CORE_AREA           = 1.08 1.08 120.96 102.6
export FOOTPRINT_TCL       = $(HOOKS)/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/slice_macros.tcl
export TAPCELL_TCL         = $(HOOKS)/taps.tcl
export PDN_TCL             = $(HOOKS)/slice_pdn.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 0.54
export TAP_DISTANCE        = 25
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5

# Placement
# At a density of 0.62 the placer packed the logic into 63% of the core and left
# the rest empty; after scan, the tree and hold repair, 10 um squares beside the
# east pins were 95% full and detailed routing did not converge there. The
# target is now the lowest feasible density plus a tenth of the remainder, so
# the logic spreads over the whole core, and each cell keeps a site free on
# either side in global and detailed placement for pin access. The detailed
# padding also keeps one-site gaps out of the rows, which no kept filler fills.
export PLACE_DENSITY_LB_ADDON             = 0.10
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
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

# Global route
# A second round of slew and setup repair follows the flow's own, on the routes
# that hold repair and legalising left (worst setup -106.5 -> +0.9 ps).
export PRE_GLOBAL_ROUTE_TCL  = $(HOOKS)/slice_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/grt_repair_again.tcl

# Detailed route
# The router does not converge on this slice yet. On the spread placement it
# left 42,022, 18,473, 17,346, 10,589 and 9,013 violations after its first five
# passes, about 20 minutes each on eight threads. For the sign-off run it stops
# after its second pass, so that the rest of the flow and sign-off can run.
export DETAILED_ROUTE_END_ITERATION = 1

# Fill
# Every filler and decap that the cell list keeps is an even number of sites
# wide but TAPCELL_WITH_FILLER (three sites), and the flow's filler step can't
# combine them for an odd gap (DPL-0002 in the first sign-off run). Rows are
# filled by a hook before detailed routing instead, which also closes any
# one-site gap by moving a neighbour.
export FILL_CELLS           =
export PRE_DETAIL_ROUTE_TCL = $(HOOKS)/fill_rows.tcl
export FILL_FLAVOUR         = L
