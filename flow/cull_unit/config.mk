# cull_unit top level: four hardened slices, hierarchical-Z banks and order queues on ASAP7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS = $(TOP_ROOT)/flow/scripts

export DESIGN_NAME = cull_unit
export DESIGN_NICKNAME = cull_unit
export PLATFORM = asap7
export NUM_CORES = 4

# Sources; every cull_slice is a hardened block read from its views
TOP_RTL ?= $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.v)) $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.v))
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_ROOT)/constraints/cull_unit_func.sdc

SLICE_VIEWS ?= $(TOP_ROOT)/build/cull_unit/slice_views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(SLICE_VIEWS)/cull_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(SLICE_VIEWS)/cull_slice_slow.lib
# The slices' layout goes into the top's GDS; the kit's memories have none.
SLICE_GDS ?= $(TOP_ROOT)/build/cull_slice/results/asap7/cull_slice/scan/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The memories have one typical view, read at both corners and derated in the
# SDC. Each slice view is written at its own corner.
export MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_VIEWS)/cull_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_VIEWS)/cull_slice_fast.lib

# Threshold flavours: LVT flops and clock buffers, SLVT left to timing repair
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis, flat, with inferred clock gates opened by test mode
export SYNTH_SCRIPT = $(TOP_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL = 0
# The slang front end reads the immediate assertions of the RTL and drops them
export SYNTH_HDL_FRONTEND = slang
# No FSM extraction: Yosys 0.69 recoded the ring scoreboard's 4-bit turn
# register as a five-state machine whose grant logic never fired (every
# gatesim run failed; the module alone with fsm_encoding set reproduces it,
# see the record of the top's synthesis).
export SYNTH_ARGS = -noabc -nofsm
# Register arrays become one register per word, named as in the RTL (the rtl
# check of the third sign-off run left 297 RTL registers without a partner).
export SYNTH_MAP_ARRAYS = 1
export ADDER_MAP_FILE =
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN = 8
export TEST_ENABLE_PORT = test_mode

# Floorplan
# Two slice columns (123.984 x 104.76 um each) either side of an 88.128 um
# spine, with 2.16 um between the north and south slices: 336.096 x 211.68 um,
# 6,224 sites by 784 rows, aspect 1.59.
export DIE_AREA = 0 0 336.096 211.68
export CORE_AREA = 0 0 336.096 211.68
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl

# Placement
# Global placement runs inside a fence on the spine. Without it the placer
# pushed cells off the spine onto the slices and diverged at every target
# density tried. The hook buffers the ports itself, so that the buffers join
# the fence.
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_place_release.tcl
export DONT_BUFFER_PORTS = 1
# The target is the routed utilization of the spine's free rows (about 6,670
# of 9,778 um2), so that the logic spreads over the whole spine and the
# crossbar channel is not packed to 0.80.
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
# The routability mode diverged as well (overflow back up to 0.8 after its
# inflation rounds), and has not been tried with the fence, so congestion is
# judged by a global route.
export GPL_ROUTABILITY_DRIVEN = 0

# Routing layers: signals stop at M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# The memories leave the clock while the tree is built and rejoin the register
# tree TOP_MEMORY_LEAD ps ahead of the registers beside them. Timing is
# repaired only once the constraints have been read again on the built tree.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_cts_macros.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export TOP_MEMORY_LEAD = 80
# A memory's clock buffer stands this far (um, one M5 strap pitch) from the
# pin, into the rows (flow/scripts/top_cts_repair.tcl)
export TOP_MEMORY_BUFFER_INSET = 5.4
# Cells that drive a clock net and stand more than this (um) beyond the last
# M5 strap pair of a row, where the rail is fed from one side only, move next
# to that pair before legalisation (flow/scripts/clock_cells_fed.tcl): a
# quarter of the 5.4 um strap pitch.
export TOP_CLOCK_CELL_REACH = 1.35
# Leaf nets whose register clock pins span more than this (um, half-perimeter)
# are split among clones of their driver (flow/scripts/clock_leaf_split.tcl):
# on the slice's routed release build no leaf under 35 um passed 37 ps of
# clock slew at TT, and 39 leaves of 45 to 70 um reached up to 107 ps.
export CLOCK_LEAF_SPAN = 35
# The top's split leaves are sized to their share of the registers
# (flow/scripts/clock_leaf_split.tcl). On a trial from the release run's
# placement the top split 8 leaves among 20 sized clones, and the port
# register 52.1 ps from the mean in the release run (a 66 um leaf of the
# hierarchical-Z entries) came within the 47.6 ps limit.
export CLOCK_LEAF_SIZED = 1
# Extra hold margin that repair sees at the core clock's data inputs (the
# flow's constraints); 30 ps filled the spine's west edge, see there. 13 ps is
# the most that a position capture register lost from the global-route
# estimate to sign-off's reading on the seventh build (131 registers, median
# 2.9 ps), measured once the tree step's hold buffers had fallen to about
# 1,100 (runs/cull_unit_hold.rst).
export TOP_PORT_HOLD_MARGIN ?= 13

# Repair
# Hold is repaired to 10 ps, the margin that the slice needed between the
# flow's estimate and sign-off.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Global route
# Clock nets without non-default rules. The flow's repair round is replaced
# by one that reports each corner and reroutes once (top_grt_repair.tcl):
# each reroute of the top took about 20 minutes.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/slice_grt.tcl
# At the platform's adjustment of 0.25 the top's global route ended with 8
# overflows on M5 to M7 after its 30 rounds: 0.20, and up to 50 rounds.
export GRT_LAYER_ADJUSTMENT = 0.20
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_grt_repair.tcl
# Slew repair at global route runs on layer values scaled to sign-off's
# extraction and aims 10% under the limit, as in the slice
# (flow/scripts/slew_rc.tcl).
export GRT_SLEW_RC_SCALE = 1.8 1.25
export GRT_SLEW_MARGIN   = 10
# Buffers and inverters whose net is still over 90% of the 320 ps limit on
# that estimate then go up a size (flow/scripts/slew_upsize.tcl).
export SLEW_UPSIZE_LIMIT  = 320
export SLEW_UPSIZE_TARGET = 90
# Logic gates with one output as well: the closure run's worst pin in
# sign-off (395.5 ps) was a synthesized gate's output.
export SLEW_UPSIZE_LOGIC  = 1
# M6 and M7 at no adjustment, and M2 to M5 closed to global routing over the
# slices' free edge strips and the channels between stacked slices, so that
# the west and east port nets keep their straight M6 tracks
# (flow/scripts/slice_grt.tcl)
export GRT_UPPER_ADJUSTMENT       = M6-M7 0.0
export TOP_GRT_CLOSE_SLICE_STRIPS = 1
# A second round on the rerouted guides, with margins for what the fifth
# build lost from there to its sign-off run (34 ps of setup, 10 ps of hold),
# is written but off: its reroute costs about 20 minutes.
export TOP_GRT_SECOND_ROUND = 0
export TOP_GRT_SETUP_MARGIN = 35
# Hold at global route is repaired to 0 ps: at 15 ps the sixth build's round
# found 1,876 endpoints under the margin and had done 520 of them in 40
# minutes, legalising after each buffer in the full spine, while one miss
# it could not mend (-119.7 ps at the control reset synchroniser's first
# stage) stayed.
export TOP_GRT_HOLD_MARGIN = 0
# The flow's metric reports take minutes a stage at the top; sign-off judges.
export SKIP_REPORT_METRICS = 1

# Detailed route
# The router runs to its end: placement converges inside the fence, and the
# chains stitched along the tree took the tree step's hold buffers from 6,018
# to 1,127 (runs/cull_unit_scan_tree.rst).

# Fill
# Rows are filled before detailed routing, since the kept fillers are even but
# one (see the slice's settings).
export FILL_CELLS =
export PRE_DETAIL_ROUTE_TCL = $(TOP_SCRIPTS)/fill_rows.tcl
export FILL_FLAVOUR = L

# Final report
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final_rc.tcl
