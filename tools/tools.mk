# ---- synthesis, equivalence and simulation ----

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
LAYPNR ?= laypnr
TOP = lichen_dseq

SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/flow.sdc
RTL_FILES = $(wildcard rtl/*.v rtl/*.vh)
UNITS = $(filter-out $(TOP),$(basename $(notdir $(wildcard rtl/*.v))))

NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS = $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(NLDM)/$(macro).lib)
CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(foreach group,AO OA SIMPLE,$(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz))
SLOW_CELL_LIBS = $(call CELL_LIBS,SS)
FAST_CELL_LIBS = $(call CELL_LIBS,FF)

.PHONY: synth synth_units equiv sim sim_netlist

synth: $(SYNTH_DIR)/$(TOP).v

# A build folder can outlive a checkout, so synthesis reruns when its inputs'
# content changes, whatever their dates.
SYNTH_INPUTS = $(sort $(RTL_FILES) $(wildcard constraints/*.sdc)) tools/synth.tcl
SYNTH_STAMP = $(SYNTH_DIR)/inputs.sha256

$(SYNTH_STAMP): FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ cat $(SYNTH_INPUTS); echo "core period $(CORE_PERIOD_PS) ps"; } | sha256sum > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(TOP) $(SYNTH_DIR) $(SYNTH_SDC) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells_by_unit.txt

# the ECO's patched RTL, synthesized afresh as the netlist that the ECO's layout is compared with
ECO_SYNTH_DIR ?= build/eco/synth
ECO_SYNTH_STAMP = $(ECO_SYNTH_DIR)/inputs.sha256

$(ECO_SYNTH_STAMP): FORCE
	@mkdir -p $(ECO_SYNTH_DIR)
	@{ cat $(sort $(wildcard build/eco/src/rtl/*)) $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl; \
		echo "core period $(CORE_PERIOD_PS) ps"; } | sha256sum > $@.new; \
		if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_STAMP)
	SYNTH_RTL=build/eco/src/rtl $(GATESYN) tools/synth.tcl $(TOP) $(ECO_SYNTH_DIR) $(SYNTH_SDC) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(ECO_SYNTH_DIR)/synth.log

.PHONY: eco_synth
eco_synth: eco_source
	$(MAKE) $(ECO_SYNTH_DIR)/$(TOP).v

# each unit alone, at the core period, for an early look at its long paths
synth_units:
	mkdir -p $(SYNTH_DIR)/units
	for unit in $(UNITS); do \
		$(GATESYN) tools/synth.tcl $$unit $(SYNTH_DIR)/units/$$unit > $(SYNTH_DIR)/units/$$unit.log 2>&1 || exit 1; \
		grep -h "\\[FLOW-040\\]" $(SYNTH_DIR)/units/$$unit.log | sed "s/^/$$unit: /"; \
	done

# The last netlist of the layout flow, or the synthesized one, against the RTL. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with its inputs one level down.
EQ_DIR ?= build/equiv
EQ_LAYOUT_DB ?= $(lastword $(wildcard $(foreach stage,2_floorplan 3_3_place_gp 3_place,build/layout/results/asap7/$(TOP)/base/$(stage).odb)))
EQ_NETLIST ?= $(if $(EQ_LAYOUT_DB),$(EQ_DIR)/layout.v,$(SYNTH_DIR)/$(TOP).v)
EQ_BUDGET_S ?= 3600

equiv:
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(if $(EQ_LAYOUT_DB),NETLIST_DB=$(EQ_LAYOUT_DB) NETLIST_FILE=$(EQ_NETLIST) $(LAYPNR) -exit tools/write_netlist.tcl > $(EQ_DIR)/layout.log)
	$(GATESYN) ref --top $(TOP) -I rtl $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v rtl/*.v > $(EQ_DIR)/ref.log 2>&1
	tclsh tools/drop_ports.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages; fi
	tclsh tools/equiv_job.tcl $(EQ_DIR)/job.yaml $(EQ_BUDGET_S) $(SLOW_CELL_LIBS) $(MACRO_LIBS)
	cd $$(readlink -f $(EQ_DIR)) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

# the testbench on the RTL
SIM_TEST ?= workload
SIM_SEED ?= 1
BENCH_FILES = tb/models/dseq_sram_fault_pkg.sv tb/models/asap7_cells.sv \
	tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv tb/models/fakeram_256x64.sv \
	$(filter-out tb/lichen_dseq_tb.sv,$(wildcard tb/*.sv)) tb/lichen_dseq_tb.sv

# the simulator exits 0 on a run that prints BENCH FAIL, so the verdict is read from the log
SIM_DIR ?= build/sim
SIM_VERDICT = grep -q '^BENCH PASS' $(SIM_DIR)/$@.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$@.log

# SIM_SRC names another tree that holds rtl/ and tb/, such as a patched copy
SIM_SRC ?= .

sim:
	mkdir -p $(SIM_DIR)
	$(POPPY) sim --threads 4 --build-threads 4 -I $(SIM_SRC)/rtl -I $(SIM_SRC)/tb \
		$(addprefix $(SIM_SRC)/,$(BENCH_FILES) $(filter %.v,$(RTL_FILES))) --top lichen_dseq_tb --seed $(SIM_SEED) \
		+test=$(SIM_TEST) > $(SIM_DIR)/$@.log 2>&1; status=$$?; tail -20 $(SIM_DIR)/$@.log; \
		[ $$status -eq 0 ] && $(SIM_VERDICT)

# the same testbench on the synthesized netlist, with cell models made from the slow Liberty
sim_netlist: $(SYNTH_DIR)/$(TOP).v
	$(GATESYN) models $(foreach lib,$(SLOW_CELL_LIBS),--lib $(lib)) -o $(SYNTH_DIR)/cell_models.v
	mkdir -p $(SIM_DIR)
	$(POPPY) sim -nospecify -I rtl -I tb $(BENCH_FILES) $(SYNTH_DIR)/cell_models.v $(SYNTH_DIR)/$(TOP).v \
		--top lichen_dseq_tb --seed $(SIM_SEED) +test=$(SIM_TEST) > $(SIM_DIR)/$@.log 2>&1; status=$$?; \
		tail -20 $(SIM_DIR)/$@.log; [ $$status -eq 0 ] && $(SIM_VERDICT)

# The revision 2 bench on the base's routed netlist, which is revision 1: the
# IDCODE and STATUS revision checks must fail there. Verdict per test in the log.
ECO_BASE_SIM_DIR ?= build/eco/base_sim
ECO_BASE_TESTS ?= tap ring

.PHONY: eco_bench_on_base

eco_bench_on_base: eco_source
	mkdir -p $(ECO_BASE_SIM_DIR)
	$(GATESYN) models $(foreach lib,$(SLOW_CELL_LIBS),--lib $(lib)) -o $(ECO_BASE_SIM_DIR)/cell_models.v > $(ECO_BASE_SIM_DIR)/models.log 2>&1
	tclsh tests/scan/kit_models.tcl $(LAYOUT_DIR)/final.v $(ECO_BASE_SIM_DIR)/cell_models.v $(ECO_BASE_SIM_DIR)/kit_models.v $(SLOW_CELL_LIBS)
	for test in $(ECO_BASE_TESTS); do \
		$(POPPY) sim -nospecify --threads 4 --build-threads 4 -I build/eco/src/tb \
			$(addprefix build/eco/src/,$(filter-out tb/models/asap7_cells.sv,$(BENCH_FILES))) \
			$(ECO_BASE_SIM_DIR)/cell_models.v $(ECO_BASE_SIM_DIR)/kit_models.v $(LAYOUT_DIR)/final.v \
			--top lichen_dseq_tb --seed 1 +test=$$test > $(ECO_BASE_SIM_DIR)/$$test.log 2>&1; \
		grep -m3 -E 'IDCODE|STATUS revision|ring read of 0x01' $(ECO_BASE_SIM_DIR)/$$test.log; \
		if grep -q 'BENCH FAIL' $(ECO_BASE_SIM_DIR)/$$test.log && grep -q -E 'expected 2d5e0001|expected 2$$' $(ECO_BASE_SIM_DIR)/$$test.log; then \
			echo "eco bench on base, $$test: fails on the revision as it must"; \
		else \
			echo "eco bench on base, $$test: no revision failure"; exit 1; \
		fi; \
	done

# ---- layout: floorplan to GDS ----

LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/lichen_dseq.v
LAYOUT_SDC ?= constraints/flow.sdc
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/lichen_dseq/base
# The layout that the own checks and the hand-off read: eco, the landscape
# layout of metal revision 2 made by the ECO on the base, or final, a layout
# built from revision 2's RTL itself (the portrait derivative).
FINAL_STAGE ?= eco
FINAL_DEF = $(LAYOUT_DIR)/$(FINAL_STAGE).def
FINAL_NETLIST = $(LAYOUT_DIR)/$(FINAL_STAGE).v
FINAL_RESULTS = $(if $(filter eco,$(FINAL_STAGE)),$(ECO_RESULTS),$(LAYOUT_RESULTS))
LAYOUT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS = $(LAYOUT_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(LAYOUT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(LAYOUT_LEF_DIR)/$(macro).lef)
LAYOUT_TYPICAL_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
LAYOUT_SLOW_LIBS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)

# The stages are run by their do- targets, which look at no file dates; the
# stage rule below decides what is redone.
LAYOUT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(LAYOUT_DIR)) FLOW_OUTLINE=$(FLOW_OUTLINE) OPENROAD_EXE=$(shell command -v $(LAYPNR)) \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	LAYOUT_SDC_FILE=$(abspath $(LAYOUT_SDC)) POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_repair.tcl

# OpenROAD can't read the router's databases, so DEF and Verilog carry the layout onwards
layout_export = DEF_SOURCE=$(LAYOUT_RESULTS)/$(1).odb DEF_TARGET=$(LAYOUT_DIR)/$(2).def \
	VERILOG_TARGET=$(LAYOUT_DIR)/$(2).v $(LAYPNR) -exit flow/export_def.tcl > $(LAYOUT_DIR)/$(2).export.log

# A stage is redone when the hash of what it reads differs from the one kept
# beside its database, whatever the files' dates. Each hash takes in the one of
# the stage before, so a change reaches every later stage.
# $(1) database, $(2) files read, $(3) commands, $(4) DEF name
layout_stage = mkdir -p $(LAYOUT_RESULTS); \
	hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(LAYOUT_RESULTS)/$(1).odb ] && [ "$$(cat $(LAYOUT_RESULTS)/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(LAYOUT_RESULTS)/$(1).sha256 $(LAYOUT_DIR)/$(4).def; \
		$(3) || exit 1; \
		echo $$hash > $(LAYOUT_RESULTS)/$(1).sha256; \
	fi; \
	[ -z "$(4)" ] || [ -f $(LAYOUT_DIR)/$(4).def ] || $(call layout_export,$(1),$(4))

LAYOUT_SDC_FILES = $(LAYOUT_SDC) $(filter-out $(LAYOUT_SDC),$(wildcard constraints/*.sdc))
LAYOUT_CTS_TCL = flow/cts_pre.tcl flow/cts_post.tcl $(LAYOUT_SDC_FILES)
LAYOUT_ROUTE_TCL = flow/route_pre.tcl flow/route_post.tcl
LAYOUT_FINAL_TCL = flow/final_pre.tcl

.PHONY: layout_netlist floorplan place cts grt route final floorplan_ir ir_rails floorplan_check floorplan_pin_test placed_check budgets test_window test_window_test \
	layout_picture layout_report latch_paths

# the netlist and constraints read into the database; synthesis is run by its own target, never from here
# the core period that the layout closes, kept beside the databases so that a
# change of grade redoes every stage
LAYOUT_PERIOD_STAMP = $(LAYOUT_DIR)/core_period.txt

layout_netlist:
	@mkdir -p $(LAYOUT_DIR); echo "core period $(CORE_PERIOD_PS) ps, outline $(FLOW_OUTLINE)" > $(LAYOUT_PERIOD_STAMP).new; \
		if cmp -s $(LAYOUT_PERIOD_STAMP).new $(LAYOUT_PERIOD_STAMP); then rm $(LAYOUT_PERIOD_STAMP).new; \
		else mv $(LAYOUT_PERIOD_STAMP).new $(LAYOUT_PERIOD_STAMP); fi
	@$(call layout_stage,1_synth,$(LAYOUT_NETLIST) $(LAYOUT_SDC_FILES) flow/config.mk $(LAYOUT_PERIOD_STAMP),\
		cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v && cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc \
		&& $(LAYOUT_ORFS) do-1_synth,)

floorplan: layout_netlist
	@$(call layout_stage,2_floorplan,$(LAYOUT_RESULTS)/1_synth.sha256 flow/outline_settings.tcl flow/outline.tcl flow/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl,\
		OUTLINE_LEFS="$(LAYOUT_LEFS)" OUTLINE_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v OUTLINE_TOP=lichen_dseq \
		OUTLINE_FILE=$(LAYOUT_DIR)/outline.mk $(LAYPNR) -exit flow/outline.tcl > $(LAYOUT_DIR)/outline.log \
		&& grep '^outline' $(LAYOUT_DIR)/outline.log && $(LAYOUT_ORFS) do-floorplan,floorplan)

place: floorplan
	@$(call layout_stage,3_place,$(LAYOUT_RESULTS)/2_floorplan.sha256 flow/global_place_post.tcl flow/scan_stitch.tcl flow/spare_cells.tcl,\
		$(LAYOUT_ORFS) do-place,placed)

cts: place
	@$(call layout_stage,4_cts,$(LAYOUT_RESULTS)/3_place.sha256 $(LAYOUT_CTS_TCL),\
		$(LAYOUT_ORFS) do-cts,cts)

grt: cts
	@$(call layout_stage,5_1_grt,$(LAYOUT_RESULTS)/4_cts.sha256 $(LAYOUT_ROUTE_TCL),\
		$(LAYOUT_ORFS) do-5_1_grt,grt)

route: grt
	@$(call layout_stage,5_route,$(LAYOUT_RESULTS)/5_1_grt.sha256 tools/route_repair.tcl,\
		$(LAYOUT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,routed)

final: route
	@$(call layout_stage,6_final,$(LAYOUT_RESULTS)/5_route.sha256 $(LAYOUT_FINAL_TCL),\
		$(LAYOUT_ORFS) do-finish do-gds,final)

# Static IR on the floorplan's grid. Both IR scripts run in laypnr: OpenROAD's
# drop analysis of the final layout read 34% where laypnr's read 1.6%.
floorplan_ir: floorplan
	LEF_FILES="$(LAYOUT_LEFS)" LIB_FILES="$(LAYOUT_TYPICAL_LIB)" IR_DEF=$(LAYOUT_DIR)/floorplan.def \
	IR_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl IR_DIR=$(LAYOUT_DIR)/ir IR_LIMITS=$(GRADE_LIMITS) \
	$(LAYPNR) -threads 4 -exit flow/ir_floorplan.tcl | tee $(LAYOUT_DIR)/ir_floorplan.log | grep '^ir'

# static IR of each rail on the final layout at 1.25 times the heavier of the
# sustained workload and the MBIST run, from the power tables of the grade's
# sign-off runs, with the macro loads of the grade's locked limits

ir_rails:
	mkdir -p $(IR_RAILS_DIR)
	LEF_FILES="$(LAYOUT_LEFS)" LIB_FILES="$(LAYOUT_TYPICAL_LIB)" IR_DEF=$(FINAL_DEF) \
	IR_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl IR_DIR=$(IR_RAILS_DIR) IR_LIMITS=$(GRADE_LIMITS) \
	IR_LOADS="workload $(SIGNOFF_DIR)/power/instances.tsv mbist $(MBIST_POWER_DIR)/power/instances.tsv" \
	$(LAYPNR) -threads 4 -exit scripts/ir_rails.tcl > $(IR_RAILS_DIR)/ir_rails.log 2>&1; \
	status=$$?; grep '^ir\|^FIGURE' $(IR_RAILS_DIR)/ir_rails.log; exit $$status

# the floorplan's outline and the placed design against the floorplan and scan targets
floorplan_check:
	for stage in floorplan placed; do \
		CHECK_STAGE=$$stage CHECK_DEF=$(LAYOUT_DIR)/$$stage.def LEF_FILES="$(LAYOUT_LEFS)" \
		LIB_FILES="$(LAYOUT_TYPICAL_LIB)" FLOW_CONFIG=flow/config.mk \
		$(OPENROAD) -no_init -threads 4 -exit flow/check_floorplan.tcl > $(LAYOUT_DIR)/check_$$stage.log 2>&1; \
		status=$$?; grep '^check' $(LAYOUT_DIR)/check_$$stage.log; [ $$status -eq 0 ] || exit 1; \
	done

# The floorplan check's own test: a copy of the floorplan with tdo moved to
# the middle of the west edge must fail the check, on that pin alone.
PIN_TEST_DIR = $(LAYOUT_DIR)/pin_test

floorplan_pin_test:
	rm -rf $(PIN_TEST_DIR) && mkdir -p $(PIN_TEST_DIR)
	python3 tests/floorplan/move_pin.py $(LAYOUT_DIR)/floorplan.def $(PIN_TEST_DIR)/floorplan.def tdo west
	CHECK_STAGE=floorplan CHECK_DEF=$(PIN_TEST_DIR)/floorplan.def LEF_FILES="$(LAYOUT_LEFS)" \
		LIB_FILES="$(LAYOUT_TYPICAL_LIB)" FLOW_CONFIG=flow/config.mk \
		$(OPENROAD) -no_init -threads 4 -exit flow/check_floorplan.tcl > $(PIN_TEST_DIR)/check.log 2>&1; \
	status=$$?; grep '^check: FAIL' $(PIN_TEST_DIR)/check.log; \
	if [ $$status -ne 0 ] && [ "$$(grep -c '^check: FAIL' $(PIN_TEST_DIR)/check.log)" = 1 ] \
		&& grep -q '^check: FAIL port tdo is on the west edge, not ' $(PIN_TEST_DIR)/check.log; then \
		echo "floorplan pin test: the check fails on tdo on the wrong edge alone"; \
	else \
		echo "floorplan pin test: FAIL, the check did not fail on tdo alone (exit $$status)"; exit 1; \
	fi

# constraints, macros and supplies of the placed design
PLACED_CHECK_DEF ?= $(LAYOUT_DIR)/placed.def
placed_check:
	CHECK_DEF=$(PLACED_CHECK_DEF) CHECK_SDC=$(LAYOUT_SDC) LEF_FILES="$(LAYOUT_LEFS)" LIB_FILES="$(LAYOUT_SLOW_LIBS)" \
	$(OPENROAD) -no_init -threads 4 -exit flow/check_placed.tcl > $(LAYOUT_DIR)/check_placed.log 2>&1; \
	status=$$?; grep '^placed' $(LAYOUT_DIR)/check_placed.log; exit $$status

PICTURE_STAGE ?= placed
PICTURE_DOC ?= doc/layout.png
PICTURE_WIDTH ?= 600

layout_picture:
	LEF_FILES="$(LAYOUT_LEFS)" LIB_FILES="$(LAYOUT_TYPICAL_LIB)" PICTURE_DEF=$(LAYOUT_DIR)/$(PICTURE_STAGE).def \
	PICTURE_FILE=$(LAYOUT_DIR)/layout.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl
	convert $(LAYOUT_DIR)/layout.png -resize $(PICTURE_WIDTH)x -colors 32 $(PICTURE_DOC)

# slack and the worst paths, and insertion delay and skew of the trees, of a
# stage at each corner, with that corner alone loaded
REPORT_STAGE ?= placed
REPORT_CORNERS ?= slow fast
FAST_CELL_LIBS = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
layout_stage_db = $(LAYOUT_RESULTS)/$(word 2,$(subst :, ,$(filter $(REPORT_STAGE):%,floorplan:2_floorplan \
	placed:3_place cts:4_cts grt:5_1_grt routed:5_route final:6_final eco:../eco/6_final))).odb

layout_report:
	for corner in $(REPORT_CORNERS); do \
		libs="$(SLOW_CELL_LIBS) $(MACRO_LIBS)"; [ $$corner = fast ] && libs="$(FAST_CELL_LIBS) $(MACRO_LIBS)"; \
		for script in report_stage report_clock; do \
			[ $$script = report_clock ] && [ $(REPORT_STAGE) = placed ] && continue; \
			log=$(LAYOUT_DIR)/$${script}_$(REPORT_STAGE)_$$corner.log; \
			REPORT_DB=$(layout_stage_db) REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=$$corner REPORT_SDC=$(LAYOUT_SDC) \
			LIB_FILES="$$libs" REPORT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
			REPORT_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
			$(LAYPNR) -threads 8 -exit flow/$$script.tcl > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
			grep '^report: \|^clock: ' $$log; \
		done; \
	done

# every path into and out of the lockup latches of the final layout, in the
# shift mode at each corner, with that corner alone loaded
LATCH_SDC ?= constraints/shift.sdc

latch_paths:
	for corner in $(REPORT_CORNERS); do \
		libs="$(SLOW_CELL_LIBS) $(MACRO_LIBS)"; [ $$corner = fast ] && libs="$(FAST_CELL_LIBS) $(MACRO_LIBS)"; \
		REPORT_DB=$(FINAL_RESULTS)/6_final.odb REPORT_STAGE=$(FINAL_STAGE) REPORT_CORNER=$$corner REPORT_SDC=$(abspath $(LATCH_SDC)) \
		LIB_FILES="$$libs" REPORT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
		REPORT_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		$(LAYPNR) -threads 4 -exit scripts/latch_paths.tcl > $(LAYOUT_DIR)/latch_paths_$$corner.log 2>&1 \
			|| { tail -3 $(LAYOUT_DIR)/latch_paths_$$corner.log; exit 1; }; \
		grep '^latch' $(LAYOUT_DIR)/latch_paths_$$corner.log; \
	done

# scan_en and the reset pins timed against the tester's window of 1 to 4 ns
# after a rising edge, on the final layout at each corner; the failing test
# lets the tester change them up to 2 ns before the edge
test_window:
	for corner in $(REPORT_CORNERS); do \
		libs="$(SLOW_CELL_LIBS) $(MACRO_LIBS)"; [ $$corner = fast ] && libs="$(FAST_CELL_LIBS) $(MACRO_LIBS)"; \
		REPORT_DB=$(FINAL_RESULTS)/6_final.odb REPORT_STAGE=$(FINAL_STAGE) REPORT_CORNER=$$corner \
		REPORT_SDC=$(abspath constraints/test_window.sdc) LIB_FILES="$$libs" REPORT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
		REPORT_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		$(LAYPNR) -threads 4 -exit scripts/test_window.tcl > $(LAYOUT_DIR)/test_window_$$corner.log 2>&1; \
		status=$$?; grep '^window' $(LAYOUT_DIR)/test_window_$$corner.log; \
		[ $$status -eq 0 ] || { tail -3 $(LAYOUT_DIR)/test_window_$$corner.log; exit 1; }; \
	done

test_window_test:
	libs="$(FAST_CELL_LIBS) $(MACRO_LIBS)"; \
	TEST_WINDOW_FROM_PS=-2000 REPORT_DB=$(FINAL_RESULTS)/6_final.odb REPORT_STAGE=$(FINAL_STAGE) REPORT_CORNER=fast \
	REPORT_SDC=$(abspath constraints/test_window.sdc) LIB_FILES="$$libs" REPORT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	REPORT_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	$(LAYPNR) -threads 4 -exit scripts/test_window.tcl > $(LAYOUT_DIR)/test_window_early.log 2>&1; \
	status=$$?; grep '^window' $(LAYOUT_DIR)/test_window_early.log; \
	if [ $$status -eq 0 ]; then echo "test window test: the check passed a change 2 ns before the edge"; exit 1; fi; \
	for port in scan_en core_rst_n ring_rst_n; do \
		grep -q "^window: FAIL $$port misses hold" $(LAYOUT_DIR)/test_window_early.log || exit 1; \
	done; \
	! grep -q '^window: FAIL .* setup' $(LAYOUT_DIR)/test_window_early.log \
		&& echo "test window test: the check fails on the hold of the three pins alone"

# the budgets that the outline's wire lengths move, on the final layout at
# each corner under the func constraints at the core period
budgets:
	for corner in $(REPORT_CORNERS); do \
		libs="$(SLOW_CELL_LIBS) $(MACRO_LIBS)"; [ $$corner = fast ] && libs="$(FAST_CELL_LIBS) $(MACRO_LIBS)"; \
		REPORT_DB=$(FINAL_RESULTS)/6_final.odb REPORT_STAGE=$(FINAL_STAGE) REPORT_CORNER=$$corner \
		REPORT_SDC=$(abspath constraints/func.sdc) LIB_FILES="$$libs" REPORT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
		REPORT_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		$(LAYPNR) -threads 4 -exit scripts/budgets.tcl > $(LAYOUT_DIR)/budgets_$$corner.log 2>&1 \
			|| { tail -3 $(LAYOUT_DIR)/budgets_$$corner.log; exit 1; }; \
		grep '^budget' $(LAYOUT_DIR)/budgets_$$corner.log; \
	done

# ---- metal-only ECO on the routed base ----

# The change script rewires the base database with its spare cells and routes
# the touched nets; the flow's final report and GDS merge then run on the
# result as the layout variant eco.
ECO_RESULTS = $(LAYOUT_DIR)/results/asap7/lichen_dseq/eco
ECO_CHANGE ?= eco/revision2.tcl
ECO_TOP_LAYER ?= M5
ECO_RADIUS_UM ?= 15
ECO_LOG ?= $(LAYOUT_DIR)/eco.log
ECO_STAGE = ECO_DB=$(LAYOUT_RESULTS)/6_final.odb ECO_ROUTING_HOOK=tools/eco_net_layers.tcl ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_RADIUS_UM=$(ECO_RADIUS_UM) OR_SEED=1

.PHONY: eco eco_stage eco_refusal eco_stale

ECO_INPUTS = $(LAYOUT_RESULTS)/6_final.sha256 flow/eco.tcl $(ECO_CHANGE) tools/eco_net_layers.tcl scripts/eco_report.py

eco: final
	@hash=$$(cat $(ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(LAYOUT_DIR)/eco.def ] && [ "$$(cat $(ECO_RESULTS)/eco.sha256 2>/dev/null)" = "$$hash" ]; then \
		echo "eco: inputs unchanged"; \
	else \
		$(MAKE) --no-print-directory eco_stage && echo $$hash > $(ECO_RESULTS)/eco.sha256; \
	fi

eco_stage:
	rm -rf $(ECO_RESULTS) $(LAYOUT_DIR)/eco.def && mkdir -p $(ECO_RESULTS)
	$(ECO_STAGE) ECO_CHANGE=$(ECO_CHANGE) ECO_RESULT=$(ECO_RESULTS)/6_1_fill.odb ECO_DRC_REPORT=$(ECO_RESULTS)/eco_drc.rpt \
		$(LAYPNR) -threads 4 -exit flow/eco.tcl > $(ECO_LOG) 2>&1 || { tail -5 $(ECO_LOG); exit 1; }
	grep 'FLW-095[89]' $(ECO_LOG)
	cp $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(LAYOUT_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds > $(LAYOUT_DIR)/eco_final.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/eco_final.log; exit 1; }
	$(call layout_export,../eco/6_final,eco)
	python3 scripts/eco_report.py $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/eco.def $(ECO_LOG) $(ECO_TOP_LAYER) \
		$(LAYOUT_DIR)/eco_report.txt

# A copy of the change whose second gate asks for an XNOR2, which no spare
# group holds, must stop with its reason after the first gate was wired, and
# write no database.
ECO_REFUSAL_DIR = build/eco/refusal

eco_refusal: final
	rm -rf $(ECO_REFUSAL_DIR) && mkdir -p $(ECO_REFUSAL_DIR)
	sed 's/^eco_spare AO22x1_ASAP7_75t_R /eco_spare XNOR2x1_ASAP7_75t_R /' $(ECO_CHANGE) > $(ECO_REFUSAL_DIR)/change.tcl
	grep -q '^eco_spare XNOR2x1' $(ECO_REFUSAL_DIR)/change.tcl
	$(ECO_STAGE) ECO_CHANGE=$(ECO_REFUSAL_DIR)/change.tcl ECO_RESULT=$(ECO_REFUSAL_DIR)/6_1_fill.odb \
		ECO_DRC_REPORT=$(ECO_REFUSAL_DIR)/eco_drc.rpt $(LAYPNR) -threads 4 -exit flow/eco.tcl > $(ECO_REFUSAL_DIR)/eco.log 2>&1; \
	status=$$?; grep 'ECO refused' $(ECO_REFUSAL_DIR)/eco.log; \
	if [ $$status -ne 0 ] && grep -q 'ECO refused: no unused' $(ECO_REFUSAL_DIR)/eco.log && [ ! -e $(ECO_REFUSAL_DIR)/6_1_fill.odb ]; then \
		echo "eco refusal PASS: the stage stopped and wrote no database"; \
	else \
		echo "eco refusal FAIL: exit $$status"; exit 1; \
	fi

# Release 1.1's change script names the nets of its own base. On this base
# the master checks must stop it before it changes anything, and it must
# write no database.
ECO_STALE_DIR = build/eco/stale

eco_stale: final
	rm -rf $(ECO_STALE_DIR) && mkdir -p $(ECO_STALE_DIR)
	$(ECO_STAGE) ECO_CHANGE=tests/eco/stale_names.tcl ECO_RESULT=$(ECO_STALE_DIR)/6_1_fill.odb \
		ECO_DRC_REPORT=$(ECO_STALE_DIR)/eco_drc.rpt $(LAYPNR) -threads 4 -exit flow/eco.tcl > $(ECO_STALE_DIR)/eco.log 2>&1; \
	status=$$?; grep -E 'FLW-095[0-3]' $(ECO_STALE_DIR)/eco.log; \
	if [ $$status -ne 0 ] && grep -q -E 'FLW-095[0-3]' $(ECO_STALE_DIR)/eco.log && ! grep -q 'FLW-0958' $(ECO_STALE_DIR)/eco.log \
		&& [ ! -e $(ECO_STALE_DIR)/6_1_fill.odb ]; then \
		echo "eco stale names PASS: the master checks stopped the old change and no database was written"; \
	else \
		echo "eco stale names FAIL: exit $$status"; exit 1; \
	fi

# ---- scan shift simulation ----

# every chain of the final netlist in shift mode, against the chain description
# The models made from Liberty leave out the clock gates and the fill, decap and
# tap cells, so tests/scan/kit_models.tcl writes those.
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_SIM_DIR ?= build/scan
SCAN_SIM_SEED ?= 1
SCAN_MACRO_MODELS = tb/models/dseq_sram_fault_pkg.sv tb/models/fakeregfile_128x64.sv \
	tb/models/fakeregfile_64x64.sv tb/models/fakeram_256x64.sv

.PHONY: scan_sim

scan_sim: scan_chains
	mkdir -p $(SCAN_SIM_DIR)
	$(GATESYN) models $(foreach lib,$(SLOW_CELL_LIBS),--lib $(lib)) -o $(SCAN_SIM_DIR)/cell_models.v > $(SCAN_SIM_DIR)/models.log 2>&1
	tclsh tests/scan/kit_models.tcl $(SCAN_NETLIST) $(SCAN_SIM_DIR)/cell_models.v $(SCAN_SIM_DIR)/kit_models.v $(SLOW_CELL_LIBS)
	$(POPPY) sim -nospecify --threads 4 --build-threads 4 $(SCAN_MACRO_MODELS) $(SCAN_SIM_DIR)/cell_models.v \
		$(SCAN_SIM_DIR)/kit_models.v $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
		--top scan_shift_tb --seed $(SCAN_SIM_SEED) +chains=$(abspath $(SCAN_CHAINS)) > $(SCAN_SIM_DIR)/scan_sim.log 2>&1; \
	status=$$?; grep -E '^chain|scan shift|rror|atal' $(SCAN_SIM_DIR)/scan_sim.log | head -40; exit $$status

# ---- four-state simulation from reset ----

# the final netlist from an unknown state through every reset at its minimum
# length, failing on X or Z at any valid or ready output, ring_out_valid or tdo
XPROP_NETLIST ?= $(FINAL_NETLIST)
XPROP_DIR ?= build/xprop

.PHONY: xprop

xprop:
	mkdir -p $(XPROP_DIR)
	$(GATESYN) models $(foreach lib,$(SLOW_CELL_LIBS),--lib $(lib)) -o $(XPROP_DIR)/cell_models.v > $(XPROP_DIR)/models.log 2>&1
	tclsh tests/scan/kit_models.tcl $(XPROP_NETLIST) $(XPROP_DIR)/cell_models.v $(XPROP_DIR)/kit_models.v $(SLOW_CELL_LIBS)
	$(POPPY) sim -nospecify --threads 4 --build-threads 4 $(SCAN_MACRO_MODELS) $(XPROP_DIR)/cell_models.v \
		$(XPROP_DIR)/kit_models.v $(XPROP_NETLIST) tests/xprop/xprop_tb.sv \
		--top xprop_tb +period_ns=$(GRADE_PERIOD_NS) > $(XPROP_DIR)/xprop.log 2>&1; \
	status=$$?; grep -q '^xprop PASS' $(XPROP_DIR)/xprop.log || status=1; \
	grep -iE 'xprop|error|fatal' $(XPROP_DIR)/xprop.log | head -60; exit $$status

# ---- hand-off views of the final layout ----

HANDOFF_DIR ?= build/handoff
HANDOFF_MODES = func mbist tap shift capture
# constraints and timing views for each speed grade: core period in ps and folder
HANDOFF_GRADES = 1000:grade_1ghz 1111:grade_900mhz
HANDOFF_RESULTS ?= $(FINAL_RESULTS)
HANDOFF_DEF ?= $(FINAL_DEF)
HANDOFF_VIEW = LEF_FILES="$(LAYOUT_LEFS)" VIEW_DEF=$(HANDOFF_DEF) $(LAYPNR) -threads 4 -exit \
	scripts/handoff_views.tcl

.PHONY: handoff

# GDS, netlist and parasitics as the layout wrote them; LEF, constraints and
# timing views from the final DEF, a corner or a mode a session
handoff: $(FINAL_STAGE)
	rm -rf $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/lib && mkdir -p $(HANDOFF_DIR)/spef
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/lichen_dseq.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/lichen_dseq.v
	cp $(HANDOFF_RESULTS)/report_slow.spef $(HANDOFF_DIR)/spef/lichen_dseq_slow.spef
	cp $(HANDOFF_RESULTS)/report_fast.spef $(HANDOFF_DIR)/spef/lichen_dseq_fast.spef
	VIEW=abstract VIEW_FILE=$(HANDOFF_DIR)/lichen_dseq.lef LIB_FILES="$(LAYOUT_SLOW_LIBS)" \
		$(HANDOFF_VIEW) > $(HANDOFF_DIR)/abstract.log 2>&1
	for grade in $(HANDOFF_GRADES); do \
		period=$${grade%%:*}; name=$${grade#*:}; sdc=$(HANDOFF_DIR)/sdc/$$name; lib=$(HANDOFF_DIR)/lib/$$name; \
		mkdir -p $$sdc $$lib; \
		for mode in $(HANDOFF_MODES); do \
			CORE_PERIOD_PS=$$period VIEW=sdc VIEW_SDC=constraints/$$mode.sdc VIEW_SPEF=$(HANDOFF_DIR)/spef/lichen_dseq_slow.spef \
			VIEW_FILE=$$sdc/lichen_dseq_$$mode.sdc LIB_FILES="$(LAYOUT_SLOW_LIBS)" \
			$(HANDOFF_VIEW) > $$sdc/$$mode.log 2>&1 || exit 1; \
		done; \
		VIEW=liberty VIEW_SDC=$$sdc/lichen_dseq_func.sdc VIEW_SPEF=$(HANDOFF_DIR)/spef/lichen_dseq_slow.spef \
			VIEW_FILE=$$lib/lichen_dseq_slow.lib LIB_FILES="$(LAYOUT_SLOW_LIBS)" \
			$(HANDOFF_VIEW) > $$lib/slow.log 2>&1 || exit 1; \
		VIEW=liberty VIEW_SDC=$$sdc/lichen_dseq_func.sdc VIEW_SPEF=$(HANDOFF_DIR)/spef/lichen_dseq_fast.spef \
			VIEW_FILE=$$lib/lichen_dseq_fast.lib LIB_FILES="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
			$(HANDOFF_VIEW) > $$lib/fast.log 2>&1 || exit 1; \
	done
	grep -h '^view' $(HANDOFF_DIR)/abstract.log $(HANDOFF_DIR)/sdc/*/*.log $(HANDOFF_DIR)/lib/*/*.log


# ---- capture simulation ----

# Each chain of the final netlist is loaded with a seeded pattern, one clock
# gives one capture pulse, and the unloaded state is compared with the next
# state that tests/capture/capture.py computes from the synthesized netlist,
# once for each of the three clocks.
CAPTURE_NETLIST ?= $(FINAL_NETLIST)
CAPTURE_REFERENCE ?= $(ECO_SYNTH_DIR)/$(TOP).v
CAPTURE_CHAINS ?= $(SCAN_CHAINS)
CAPTURE_SIM_DIR ?= build/capture
CAPTURE_SEED ?= 1
CAPTURE_TIMEOUT_S ?= 1200

.PHONY: capture_sim

capture_sim:
	$(if $(filter $(SCAN_CHAINS),$(CAPTURE_CHAINS)),$(MAKE) --no-print-directory scan_chains)
	for file in $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE) $(CAPTURE_CHAINS); do \
		[ -f $$file ] || { echo "capture FAIL: no file $$file"; exit 1; }; \
	done
	rm -rf $(CAPTURE_SIM_DIR) && mkdir -p $(CAPTURE_SIM_DIR)
	$(GATESYN) models $(foreach lib,$(SLOW_CELL_LIBS),--lib $(lib)) -o $(CAPTURE_SIM_DIR)/cell_models.v > $(CAPTURE_SIM_DIR)/models.log 2>&1
	tclsh tests/scan/kit_models.tcl $(CAPTURE_NETLIST) $(CAPTURE_SIM_DIR)/cell_models.v $(CAPTURE_SIM_DIR)/kit_models.v $(SLOW_CELL_LIBS)
	python3 -B tests/capture/capture.py load --netlist $(CAPTURE_NETLIST) --chains $(CAPTURE_CHAINS) --seed $(CAPTURE_SEED) \
		--dir $(CAPTURE_SIM_DIR) --liberty $(SLOW_CELL_LIBS) $(MACRO_LIBS)
	timeout $(CAPTURE_TIMEOUT_S) $(POPPY) sim -nospecify --threads 4 --build-threads 4 -I $(CAPTURE_SIM_DIR) \
		$(SCAN_MACRO_MODELS) $(CAPTURE_SIM_DIR)/cell_models.v $(CAPTURE_SIM_DIR)/kit_models.v $(CAPTURE_NETLIST) \
		tests/capture/capture_tb.sv --top capture_tb --seed $(CAPTURE_SEED) +stimulus=$(abspath $(CAPTURE_SIM_DIR))/stimulus.txt \
		+response=$(abspath $(CAPTURE_SIM_DIR))/response.txt > $(CAPTURE_SIM_DIR)/capture_sim.log 2>&1; \
	status=$$?; grep -E '^capture simulation|rror|atal' $(CAPTURE_SIM_DIR)/capture_sim.log | head -20; \
	[ $$status -eq 0 ] || { echo "capture FAIL: the simulation exited with $$status"; exit 1; }; \
	grep -q '^capture simulation: ' $(CAPTURE_SIM_DIR)/capture_sim.log
	python3 -B tests/capture/capture.py compare --reference $(CAPTURE_REFERENCE) --dir $(CAPTURE_SIM_DIR) \
		--response $(CAPTURE_SIM_DIR)/response.txt --liberty $(SLOW_CELL_LIBS) $(MACRO_LIBS) > $(CAPTURE_SIM_DIR)/compare.log; \
	status=$$?; cat $(CAPTURE_SIM_DIR)/compare.log; [ $$status -eq 0 ] && grep -q '^capture PASS' $(CAPTURE_SIM_DIR)/compare.log
