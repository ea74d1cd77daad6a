# Lichen-DSEQ build. The tool-specific targets (synthesis, layout,
# simulation, equivalence) live in tools/tools.mk.

# The core period, in ps, of the speed grade that synthesis and the layout
# close: the 1.0 GHz grade, which the 900 MHz grade then signs off with room.
# The constraints stop without it; each sign-off configuration passes its own.
CORE_PERIOD_PS ?= 1000
export CORE_PERIOD_PS

# The speed grade that a sign-off, power, IR or four-state target measures:
# lichen_dseq_1ghz (1.0 GHz) or lichen_dseq (900 MHz, the specification's
# limits), which sign off the one ECO layout of release 1.2, or
# lichen_dseq_portrait_1ghz and lichen_dseq_portrait, which sign off the
# portrait derivative.
GRADES = lichen_dseq_1ghz lichen_dseq
GRADE ?= lichen_dseq_1ghz
GRADE_CONFIG = signoff/$(GRADE).toml
GRADE_LIMITS = signoff/$(GRADE).limits.toml
GRADE_PERIOD_NS = $(if $(filter lichen_dseq_1ghz lichen_dseq_portrait_1ghz,$(GRADE)),1.0,$(if $(filter lichen_dseq lichen_dseq_portrait,$(GRADE)),1.111,$(error unknown GRADE $(GRADE))))
SIGNOFF_DIR = build/signoff/$(GRADE)
MBIST_POWER_DIR = build/signoff/$(GRADE)_mbist_power
IR_RAILS_DIR = build/ir_rails/$(GRADE)
XPROP_DIR = build/xprop/$(GRADE)

# The outline of the layout, a setting of the flow: landscape, the released
# 3:2 layout, or portrait, the 2:3 derivative (flow/outline_settings.tcl).
FLOW_OUTLINE ?= landscape
export FLOW_OUTLINE

include tools/tools.mk

SIGNOFF_CONFIG = signoff/lichen_dseq.toml
SIGNOFF_1GHZ_CONFIG = signoff/lichen_dseq_1ghz.toml
BASE_CONFIG = signoff/lichen_dseq_base.toml
SIGNOFF_JOBS = 8
SIGNOFF_FLAGS ?=

.PHONY: all model signoff signoff_early signoff_function views own_checks hold_buffers hold_causes spare_check spare_reach scan_chains scan_lockup_test test_doc vt_share mbist_power power_breakdown plan_figures drc_seeds eco_source

all: place

# protocol and pipeline models, outside CI
model:
	$(MAKE) -C model

# the lock, the design rules and the bench on the RTL
signoff_function: eco_source
	signoff run $(BASE_CONFIG) --only lock,design,bench
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	signoff run $(SIGNOFF_1GHZ_CONFIG) --only lock,design,bench

# constraints and taps on the placed design
signoff_early: place
	signoff run $(BASE_CONFIG) --early build/layout/placed.def

# macro Liberty without power tables, for power and IR at the specification's macro loads
MACRO_VIEWS = $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,build/views/$(macro).lib)

views: $(MACRO_VIEWS)

build/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_liberty.py
	mkdir -p build/views
	python3 scripts/macro_liberty.py $< $@

# scan chains of the final layout, and their description for hand-off
SCAN_DEF ?= $(FINAL_DEF)
HANDOFF_DIR ?= build/handoff
SCAN_CHAINS = $(HANDOFF_DIR)/scan_chains.txt

scan_chains:
	mkdir -p $(HANDOFF_DIR)
	LEF_FILES="$(LAYOUT_LEFS)" LIB_FILES="$(SLOW_CELL_LIBS)" SCAN_DEF=$(SCAN_DEF) SCAN_REPORT=$(SCAN_CHAINS) \
	$(OPENROAD) -no_init -threads 4 -exit scripts/scan_chains.tcl > $(HANDOFF_DIR)/scan_chains.log 2>&1; \
	status=$$?; grep '^scan' $(HANDOFF_DIR)/scan_chains.log; exit $$status

# The chain trace's own test: a copy of the final layout with one lockup latch
# between two branches of one clock bypassed must fail the trace, on that
# crossing and nothing else.
SCAN_BYPASS_DIR = build/scan_bypass

scan_lockup_test: scan_chains
	rm -rf $(SCAN_BYPASS_DIR) && mkdir -p $(SCAN_BYPASS_DIR)
	python3 tests/scan/bypass_lockup.py $(SCAN_CHAINS) $(SCAN_DEF) $(SCAN_BYPASS_DIR)/bypassed.def
	if $(MAKE) --no-print-directory scan_chains SCAN_DEF=$(SCAN_BYPASS_DIR)/bypassed.def HANDOFF_DIR=$(SCAN_BYPASS_DIR) \
		> $(SCAN_BYPASS_DIR)/trace.log 2>&1; then echo "scan lockup test: the trace passed a bypassed lockup latch"; exit 1; fi
	grep '^scan: FAIL' $(SCAN_BYPASS_DIR)/trace.log
	[ "$$(grep -c '^scan: FAIL' $(SCAN_BYPASS_DIR)/trace.log)" = 1 ] && grep -q '^scan: FAIL chain .* without a lockup latch$$' $(SCAN_BYPASS_DIR)/trace.log \
		&& echo "scan lockup test: the trace fails on the bypassed lockup latch alone"

# the chain table and figures of the test document against the chains traced from the final layout
# (a derived layout's chains against its own section, TEST_DOC_SECTION)
TEST_DOC_SECTION ?=

test_doc: scan_chains
	python3 scripts/test_doc_check.py doc/test.rst $(SCAN_CHAINS) $(if $(TEST_DOC_SECTION),"$(TEST_DOC_SECTION)")

# SLVT share of the cells and utilization of the final layout
VT_DEF ?= $(FINAL_DEF)

vt_share:
	mkdir -p $(HANDOFF_DIR)
	LEF_FILES="$(LAYOUT_LEFS)" VT_DEF=$(VT_DEF) $(OPENROAD) -no_init -threads 4 -exit scripts/vt_share.tcl \
		> $(HANDOFF_DIR)/vt_share.log 2>&1; status=$$?; grep '^vt\|^FIGURE' $(HANDOFF_DIR)/vt_share.log; exit $$status

# the project's own checks: clock insertion and skew at both corners of the
# base and of the ECO, the spare cells of both and their reach, the ECO
# stage's refusal and its stale-name test, the scan chains with shift and
# capture, the test document, the chain trace's failure on a bypassed lockup, Vt share and utilization of the ECO, the
# hold buffers, the timing of every path through a lockup latch in shift, and the
# tester's window for scan_en and the reset pins with its failing test
own_checks: eco
	$(MAKE) layout_report REPORT_STAGE=final
	$(MAKE) layout_report REPORT_STAGE=eco
	$(MAKE) spare_check
	$(MAKE) spare_reach
	$(MAKE) eco_refusal
	$(MAKE) eco_stale
	$(MAKE) scan_sim
	$(MAKE) capture_sim
	$(MAKE) test_doc
	$(MAKE) scan_lockup_test
	$(MAKE) vt_share
	$(MAKE) hold_buffers
	$(MAKE) latch_paths
	$(MAKE) test_window
	$(MAKE) test_window_test

# spare cells from placement to the base's final layout, and to the ECO's
SPARE_LEF = $(LAYOUT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

# (a layout without ECO: placement to the final layout alone)
SPARE_ECO_REPORT = $(if $(filter eco,$(FINAL_STAGE)),$(LAYOUT_DIR)/eco_report.txt)

spare_check:
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/spare_check.py $(SPARE_LEF) $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/final.def > $(HANDOFF_DIR)/spare_check.log; \
		status=$$?; tail -2 $(HANDOFF_DIR)/spare_check.log; exit $$status
	$(if $(SPARE_ECO_REPORT),python3 scripts/spare_check.py $(SPARE_LEF) $(LAYOUT_DIR)/placed.def $(FINAL_DEF) $(SPARE_ECO_REPORT) \
		> $(HANDOFF_DIR)/spare_check_eco.log; status=$$?; tail -2 $(HANDOFF_DIR)/spare_check_eco.log; exit $$status)
	python3 scripts/spare_list.py $(FINAL_DEF) $(SPARE_ECO_REPORT) > $(HANDOFF_DIR)/spare_cells.txt

# how far the standard-cell rows lie from the nearest spare group, against the
# plan's reach of about 15 um
SPARE_REACH_UM = 15

spare_reach:
	python3 scripts/spare_reach.py $(SPARE_LEF) $(FINAL_DEF) $(SPARE_REACH_UM)

# the hold buffers of the base's final layout: count, cells, the units and
# pins they serve, and where they sit
hold_buffers:
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/hold_buffer_map.py $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v | tee $(HANDOFF_DIR)/hold_buffers.txt

# power and cell area by group, unit and clock gate, from the grade's sign-off
# power run of the workload and from its MBIST run
POWER_BREAKDOWN = build/signoff/$(GRADE)_power.txt

power_breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_DIR) $(FINAL_NETLIST) $(GRADE_LIMITS) > $(POWER_BREAKDOWN)
	python3 scripts/power_breakdown.py $(MBIST_POWER_DIR) $(FINAL_NETLIST) $(GRADE_LIMITS) > build/signoff/$(GRADE)_mbist_power.txt
	grep -h '^cell power\|^clock gating' $(POWER_BREAKDOWN) build/signoff/$(GRADE)_mbist_power.txt

# why the hold buffers of the base's final layout are there: every endpoint
# below the hold repair margin with the buffers taken out, for each mode at
# both corners, joined with the endpoint that each buffer serves
HOLD_CAUSE_DIR = build/hold_causes
HOLD_CAUSE_MODES = func mbist tap shift capture flow
HOLD_CAUSE_SLICES = 0 1 2 3
HOLD_CAUSE_MARGIN_PS = 20
HOLD_CAUSE_ENV = LEF_FILES="$(LAYOUT_LEFS)" CAUSE_DEF=$(abspath $(LAYOUT_DIR))/final.def CAUSE_MARGIN_PS=$(HOLD_CAUSE_MARGIN_PS)
HOLD_CAUSE_RUN = $(OPENROAD) -no_init -threads 1 -exit $(CURDIR)/scripts/hold_causes.tcl

hold_causes:
	rm -rf $(HOLD_CAUSE_DIR) && mkdir -p $(HOLD_CAUSE_DIR)
	cd constraints && for mode in $(HOLD_CAUSE_MODES); do \
		( $(HOLD_CAUSE_ENV) LIB_FILES="$(FAST_CELL_LIBS) $(MACRO_LIBS)" CAUSE_SDC=$(CURDIR)/constraints/$$mode.sdc \
			CAUSE_REPORT=$(abspath $(HOLD_CAUSE_DIR))/$${mode}_fast.tsv $(HOLD_CAUSE_RUN) > $(abspath $(HOLD_CAUSE_DIR))/$${mode}_fast.log 2>&1; \
		$(HOLD_CAUSE_ENV) LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" CAUSE_SDC=$(CURDIR)/constraints/$$mode.sdc \
			CAUSE_REPORT=$(abspath $(HOLD_CAUSE_DIR))/$${mode}_slow.tsv $(HOLD_CAUSE_RUN) > $(abspath $(HOLD_CAUSE_DIR))/$${mode}_slow.log 2>&1 ) & \
	done; \
	for slice in $(HOLD_CAUSE_SLICES); do \
		$(HOLD_CAUSE_ENV) LIB_FILES="$(FAST_CELL_LIBS) $(MACRO_LIBS)" CAUSE_SDC=$(CURDIR)/constraints/flow.sdc CAUSE_REPORT=- \
			CAUSE_BUFFER_MAP=$(abspath $(HOLD_CAUSE_DIR))/buffers_$$slice.tsv CAUSE_BUFFER_SLICE=$$slice/$(words $(HOLD_CAUSE_SLICES)) \
			$(HOLD_CAUSE_RUN) > $(abspath $(HOLD_CAUSE_DIR))/buffers_$$slice.log 2>&1 & \
	done; wait
	cat $(foreach slice,$(HOLD_CAUSE_SLICES),$(HOLD_CAUSE_DIR)/buffers_$(slice).tsv) > $(HOLD_CAUSE_DIR)/buffers.tsv
	python3 scripts/hold_causes.py $(HOLD_CAUSE_DIR) $(HOLD_CAUSE_MARGIN_PS) | tee $(HOLD_CAUSE_DIR)/hold_causes.txt

# power and IR of the all-macro MBIST run at the grade's clock, beside the
# grade's sign-off run of the sustained workload
mbist_power:
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only power,ir --out $(MBIST_POWER_DIR) -D power_mode=mbist \
		-D power_run=test=mbist -D power_from=mbist_from_ns -D power_to=mbist_to_ns

# the DRC deck on further samples of the die's windows, beside the sign-off run's own
# (the configuration, the die's grid of 10 um windows, columns by rows, the
# sign-off run's own drc folder and the seeds' folder follow the layout)
DRC_SEEDS = 1 2 3 4 5 6 7 8 9 10
DRC_CONFIG ?= $(SIGNOFF_CONFIG)
DRC_GRID ?= 19 13
DRC_SIGNOFF_DIR ?= build/signoff/lichen_dseq/drc
DRC_SEED_ROOT ?= build/drc
DRC_SEED_DIRS = $(foreach seed,$(DRC_SEEDS),$(DRC_SEED_ROOT)/seed_$(seed))

drc_seeds: $(DRC_SEED_DIRS)
	$(PYTHON_EXE) scripts/drc_windows.py $(LAYOUT_RESULTS)/6_final.gds $(DRC_GRID) 80 \
		$(DRC_SIGNOFF_DIR) $(foreach dir,$(DRC_SEED_DIRS),$(dir)/drc)

$(DRC_SEED_ROOT)/seed_%:
	mkdir -p $(DRC_SEED_ROOT)
	signoff run $(DRC_CONFIG) -j 4 --only drc --seed $* --out $@ > $@.log 2>&1; status=$$?; \
		tail -4 $@.log; grep -q '^PASS  drc' $@.log && [ $$status -eq 0 ] || { rm -rf $@; exit 1; }

# release 1.1: the metal revision change, a patch in eco/ applied to a copy of
# the RTL and bench, with its own design description
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/revision2.patch

.PHONY: eco_source

eco_source:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_design.py design.json $(ECO_SRC) $(ECO_DIR)/design.json
	python3 scripts/eco_design.py design.json $(ECO_SRC) $(ECO_DIR)/design_1ghz.json 1.0

# Every level from a clean checkout to GDS: the landscape base and the ECO on
# it, the portrait derivative, their own checks and hand-off views; the
# sign-off runs of the four configurations, the landscape pair side by side
# and then the portrait pair (four side by side outgrew the machine's 47 GB
# and one was killed for memory); then each grade's four-state run, MBIST
# power, IR and power breakdown, two grades side by side; and the plan's
# figures of both layouts. make fails on any configuration.
SIGNOFF_PAIRS = $(SIGNOFF_1GHZ_CONFIG):$(SIGNOFF_CONFIG) \
	signoff/lichen_dseq_portrait_1ghz.toml:signoff/lichen_dseq_portrait.toml

signoff: synth eco_synth final eco views own_checks handoff portrait
	mkdir -p build/signoff
	for pair in $(SIGNOFF_PAIRS); do \
		fast=$${pair%%:*}; slow=$${pair#*:}; fast_name=$$(basename $$fast .toml); slow_name=$$(basename $$slow .toml); \
		signoff run $$fast -j 8 $(SIGNOFF_FLAGS) > build/signoff/$$fast_name.log 2>&1 & fast_job=$$!; \
		signoff run $$slow -j 6 $(SIGNOFF_FLAGS) > build/signoff/$$slow_name.log 2>&1; slow_status=$$?; \
		wait $$fast_job; fast_status=$$?; cat build/signoff/$$fast_name.log build/signoff/$$slow_name.log; \
		[ $$fast_status -eq 0 ] && [ $$slow_status -eq 0 ] || exit 1; \
	done
	failed=0; \
	pids=; for grade in $(GRADES); do \
		$(MAKE) --no-print-directory GRADE=$$grade xprop mbist_power ir_rails power_breakdown > build/signoff/$$grade.extra.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	pids=; for grade in $(PORTRAIT_GRADES); do \
		$(MAKE) --no-print-directory $(PORTRAIT_VARS) GRADE=$$grade xprop mbist_power ir_rails power_breakdown > build/signoff/$$grade.extra.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for grade in $(GRADES) $(PORTRAIT_GRADES); do echo "== $$grade"; grep -h '^xprop\|^ir\|^FIGURE\|^cell power\|^clock gating\|rror' build/signoff/$$grade.extra.log; done; \
	[ $$failed -eq 0 ]
	$(MAKE) --no-print-directory plan_figures
	$(MAKE) --no-print-directory portrait_plan_figures

# the release's power, area and hold figures of the design plan against their targets
plan_figures:
	python3 scripts/plan_figures.py build/signoff $(HANDOFF_DIR)/hold_buffers.txt signoff/pending

# ---- the portrait derivative ----

# Release 1.4's derivative: revision 2's netlist, synthesized from the patched
# copy, laid out from scratch in the portrait outline in a build folder of its
# own, with no ECO stage. Any layout or check target runs on it as
# portrait_<target>, e.g. make portrait_final, make portrait_floorplan_check.
PORTRAIT_DIR = build/portrait
PORTRAIT_GRADES = lichen_dseq_portrait_1ghz lichen_dseq_portrait
PORTRAIT_VARS = FLOW_OUTLINE=portrait LAYOUT_DIR=$(PORTRAIT_DIR) LAYOUT_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v \
	FINAL_STAGE=final HANDOFF_DIR=$(PORTRAIT_DIR)/handoff SCAN_SIM_DIR=$(PORTRAIT_DIR)/scan \
	SCAN_BYPASS_DIR=$(PORTRAIT_DIR)/scan_bypass CAPTURE_SIM_DIR=$(PORTRAIT_DIR)/capture \
	HOLD_CAUSE_DIR=$(PORTRAIT_DIR)/hold_causes TEST_DOC_SECTION="Portrait derivative" \
	DRC_CONFIG=signoff/lichen_dseq_portrait.toml DRC_GRID="13 19" \
	DRC_SIGNOFF_DIR=build/signoff/lichen_dseq_portrait/drc DRC_SEED_ROOT=$(PORTRAIT_DIR)/drc

portrait_%:
	$(MAKE) --no-print-directory $(PORTRAIT_VARS) $*

.PHONY: portrait portrait_checks portrait_plan_figures

# the derivative's layout, its own checks and its hand-off views
portrait: eco_synth views
	$(MAKE) --no-print-directory portrait_final
	$(MAKE) --no-print-directory portrait_checks
	$(MAKE) --no-print-directory portrait_handoff

# The project's own checks on the derivative: floorplan and its failing copy,
# clock insertion and skew at both corners, the spare cells and their reach,
# the chain trace with its failing copy, shift and capture simulation, the
# test document's section, Vt share, the hold buffers, the lockup latches'
# paths and the tester's window with its failing test, all on its final layout.
portrait_checks:
	$(MAKE) --no-print-directory portrait_floorplan_check
	$(MAKE) --no-print-directory portrait_floorplan_pin_test
	$(MAKE) --no-print-directory portrait_layout_report REPORT_STAGE=final
	$(MAKE) --no-print-directory portrait_spare_check
	$(MAKE) --no-print-directory portrait_spare_reach
	$(MAKE) --no-print-directory portrait_scan_sim
	$(MAKE) --no-print-directory portrait_capture_sim
	$(MAKE) --no-print-directory portrait_test_doc
	$(MAKE) --no-print-directory portrait_scan_lockup_test
	$(MAKE) --no-print-directory portrait_vt_share
	$(MAKE) --no-print-directory portrait_hold_buffers
	$(MAKE) --no-print-directory portrait_latch_paths
	$(MAKE) --no-print-directory portrait_test_window
	$(MAKE) --no-print-directory portrait_test_window_test

# the derivative's figures of review item PD-2 beside the landscape layout's
portrait_plan_figures:
	python3 scripts/plan_figures.py build/signoff $(PORTRAIT_DIR)/handoff/hold_buffers.txt signoff/pending portrait
