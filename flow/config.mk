FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = lichen_dseq
export DESIGN_NICKNAME = lichen_dseq
export PLATFORM = asap7

# netlist and constraints from synthesis; the stock synthesis step only copies them
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/lichen_dseq.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc

# libraries
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

# the macros have a typical view only, so it stands in both corners
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# DFFHQx4 has no scan twin; the platform's own list is repeated because it assigns, not appends.
# The platform bars every xp cell; of those, the delay cells HB1xp67 to HB4xp67 are freed for hold
# repair, which otherwise strings plain buffers (release 1.2: 4,182 hold buffers).
XP_LOGIC = A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* O2A1O1*xp* OAI*xp* XNOR2xp* XOR2xp*
# ICGx2_ASAP7_75t_R is freed for the tree builder: a gate of four flip-flops
# also clocks its branch's lockup latch, and ICGx1 then got two tree buffers
# under it (1,365 clock buffers against 816); sized up, the gate drives its
# five sinks alone (1,025).
override export DONT_USE_CELLS = *x1p*_ASAP7* $(foreach cell,$(XP_LOGIC),$(cell)_ASAP7*) SDF* ICGx1* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx2*_L ICGx2*_SL DFFHQx4*

# the register files ship without layout
export GDS_ALLOW_EMPTY = fake.*

# run
export NUM_CORES = 8
export OR_SEED = 1

# floorplan: the outline, landscape (3:2, releases 1.0 to 1.3.1) or portrait
# (2:3, the derivative), whose edges and positions flow/outline_settings.tcl
# gives; CORE_AREA and DIE_AREA fixed at RTL freeze, written by outline.tcl
export FLOW_OUTLINE ?= landscape
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# clock tree: SRAM clock pins are hung on the register tree, and timing is
# repaired after the constraints are read against the built tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the leaves drive about twenty flip-flops each, which BUFx4f to BUFx8 serve with
# a third of BUFx12's internal power
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# hold is repaired to 19 ps and setup to 35 ps at the 1.0 GHz grade, so that
# the routed block keeps margin at sign-off (at 10 and 25 ps, a first layout
# of the 1.0 GHz netlist routed to +43 ps setup and +9.6 ps hold at FF; a
# setup margin of 60 ps cost 51 um2 more of cells for 17 ps more slack).
# Release 1.3 repaired hold to 20 ps; with the branch latches and the port
# buffers kept, that took 2,140 hold buffers (R17-a), and 19 ps keeps sign-off's
# hold at FF above the plan's +13.7 ps with fewer.
export HOLD_SLACK_MARGIN = 19
export SETUP_SLACK_MARGIN = 35

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
