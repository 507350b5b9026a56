# ORFS configuration of the top level, read from the repository root

export DESIGN_NAME = gsu
export DESIGN_NICKNAME = gsu
export PLATFORM = asap7

# partition views, written by the bank-views target
BANK_VIEWS ?= build/gsu_bank/views
export BANK_LEF = $(BANK_VIEWS)/gsu_bank.lef
QUEUE_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
QUEUE_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# synthesis
# The partitions are hard blocks: their own RTL stays out, and gsu_bank is the black box of its
# Liberty model. The package and the clock gate wrapper serve both levels.
TOP_FILES = import json; \
	top = json.load(open('designs/gsu.json'))['files']; \
	bank = json.load(open('designs/gsu_bank.json'))['files']; \
	print(' '.join(f for f in top if f not in bank or f in ('rtl/gsu_pkg.sv', 'rtl/gsu_clock_gate.sv')))
export VERILOG_FILES = $(shell python3 -c "$(TOP_FILES)")
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = gsu_bank
export SDC_FILE = flow/gsu/func.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The flow reads the hand-off abstract of the partition, the one that sign-off reads, and the
# partition's functional model. The shift-mode check after placement sets BANK_MODE = shift_, for
# the model that has the checks at scan_en.
BANK_MODE ?=
export ADDITIONAL_LEFS = $(QUEUE_LEF) $(BANK_LEF)
export ADDITIONAL_LIBS = $(QUEUE_LIB) $(BANK_VIEWS)/gsu_bank_$(BANK_MODE)ss.lib
export GDS_ALLOW_EMPTY = fake.*

# timing corners, with each macro's view of the corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(QUEUE_LIB) $(BANK_VIEWS)/gsu_bank_$(BANK_MODE)ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(QUEUE_LIB) $(BANK_VIEWS)/gsu_bank_$(BANK_MODE)ff.lib

# floorplan
# The partitions fill the core's corners, so the die follows from their size (the abstract's, or
# the planned 130.896 x 77.76 um before there is one), the spine, a 168-site column channel and a
# 40-site margin that holds the port pins clear of the straps. The spine has 187 rows, which puts
# the synthesized top with scan flops and the queue SRAMs at 48% of its area, the die at 1.31 to 1
# and its area under the 58,000 um2 goal.
BANK_SIZE := $(or $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(BANK_LEF) 2>/dev/null),130.896 77.76)
export SPINE_HEIGHT = 50.49
export COLUMN_CHANNEL = 9.072
export EDGE_MARGIN = 2.16
DIE_SIZE := $(shell echo $(BANK_SIZE) | awk '{printf "%.3f %.3f", 2 * $$1 + $(COLUMN_CHANNEL) + 2 * $(EDGE_MARGIN), 2 * $$2 + $(SPINE_HEIGHT) + 2 * $(EDGE_MARGIN)}')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = $(EDGE_MARGIN) $(EDGE_MARGIN) $(shell echo $(DIE_SIZE) | awk '{printf "%.3f %.3f", $$1 - $(EDGE_MARGIN), $$2 - $(EDGE_MARGIN)}')
export FOOTPRINT_TCL = flow/gsu/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/lib/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MAX_ROUTING_LAYER = M7

# The macro placer's fit check would count a blockage over a partition on top of the partition
# itself, so the blockages go in once it has passed (it moves no macro, all being fixed).
export POST_MACRO_PLACE_TCL = flow/gsu/blockages.tcl

# One tie cell drives every constant macro pin (the queue's write masks); a tie per pin would put
# 320 cells into the SRAM pin channels.
export SKIP_REPAIR_TIE_FANOUT = 1

# power grid
export PDN_TCL = flow/gsu/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/gsu/scan_stitch.tcl
# Global placement leaves some cells in the plain column channel and beside the queue SRAMs,
# where legalization must carry them up to 40 um into free rows.
export DETAIL_PLACEMENT_ARGS = -max_displacement {80 40}
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/lib/connect_supplies.tcl

# clock tree
# The H-tree goes in first, and the tree builder makes only the quarter trees below its spine
# taps. Afterwards the spine's registers are matched to the partitions' own insertion, read from
# the partition's slow model. The tree builder reads 3_place.odb, so top.mk copies the repaired
# placement over it first.
export PRE_CTS_TCL = flow/gsu/clock.tcl
export POST_CTS_TCL = flow/lib/post_cts.tcl
export GSU_CLOCK_BALANCE_TCL = flow/lib/clock_balance.tcl
export GSU_BANK_LIB = $(BANK_VIEWS)/gsu_bank_ss.lib
export GSU_CLOCK_INPUTS = req_valid req_store req_tag* req_base* req_mask* req_index* st_valid st_data*
export GSU_CLOCK_OUTPUTS = res_valid res_tag* res_lanes* res_fault res_data*
export GSU_SDC = flow/gsu/func.sdc
# r14's scan_en reached the store buffer gates' test enables at 6.42 ns of slew, unrepaired while scan_en is held at
# 0, and its shift-mode hold missed by 85.4 ps. The repair after the tree also runs under these constraints.
export GSU_SHIFT_SDC = flow/gsu/shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# Clock buffers and gates are LVT, as in the partition. On r15's placement they brought the taps
# from 227 to 234 ps down to 180 to 187 ps and the spine's registers from 417 to 510 ps down to 328
# to 398 ps, with 1,419 hold cells against 2,094.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export GSU_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export GSU_CLOCK_GATE = ICGx4_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -buf_list {$(CTS_BUF_LIST)}
export HOLD_SLACK_MARGIN = 5
# Hold repair after the tree needed more than the resizer's default fifth of the instances
# (RSZ-0060 at 7,874 buffers): the shift paths between the store buffer's gated lanes and the
# request inputs into late registers.
export GSU_MAX_BUFFER_PERCENT = 40
# Hold repair may use the delay cells, which the platform's list bars. With BUFx2 alone it put
# 6,046 buffers (441 um2) on the store data and request inputs, in the rows of the congested
# west edge.
export GSU_HOLD_CELLS = */HB*xp67_ASAP7_75t_*

# routing
# Five rounds of rip-up left r14's global route over by 4,829 gcell edges, mostly in the spine,
# while M6 and M7 over the partitions stayed half empty. On r14's tree database ten rounds cut the
# overflow to about a fifth, so the route takes the flow's stock thirty. The incremental global
# route after repair refuses any overflow, so repair at this stage is left out and the last timing
# repair is the one after the clock tree.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = flow/gsu/global_route.tcl
# The H-tree is routed and held as special nets ahead of the global route (htree_route.tcl), and
# made ordinary nets again after the detailed route.
export POST_DETAIL_ROUTE_TCL = flow/gsu/detail_route_post.tcl
# The kit has no antenna rules and no diode cell, and on a congested route the repair's own
# incremental route dropped every route (EST-0005 in run r6).
export SKIP_ANTENNA_REPAIR = 1
# Detailed routing is bounded at six rounds so that a full run ends within a working day; the
# release run takes the bound off.
export DETAILED_ROUTE_ARGS = -droute_end_iter 5 -drc_report_iter_step 1 -verbose 1

# finishing
export PRE_FINAL_REPORT_TCL = flow/gsu/final_report.tcl
export ADDITIONAL_GDS = build/gsu_bank/results/asap7/gsu_bank/base/6_final.gds
