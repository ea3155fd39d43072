TOP := hampi_cpd
N_HYP ?= 3
BUILD ?= build/$(TOP)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
LEF_FILES := $(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram7_2048x39.lef)

FLOW_COMMON := flow/platform.tcl flow/common.tcl constraints/func.sdc
OPENROAD = openroad -no_init -exit -log $(BUILD)/logs/$(basename $(notdir $@)).log

.PHONY: synth floorplan pdn scan gplace place ci-place clean
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
gplace: $(BUILD)/5_gplace.odb
place: $(BUILD)/6_place.odb $(BUILD)/reports/place.png

# SOURCE DIGESTS
# A stage depends on a digest of its sources, not on their dates. A fresh checkout of unchanged
# sources leaves the digest file alone, so a stage whose output is still in the build folder is
# not run again.
STAMPS := $(BUILD)/stamps
SOURCES_synth := $(RTL_FILES) flow/synth.tcl flow/platform.tcl constraints/func.sdc
SOURCES_floorplan := flow/floorplan.tcl $(FLOW_COMMON)
SOURCES_pdn := flow/pdn.tcl $(FLOW_COMMON)
SOURCES_scan := flow/scan_swap.tcl $(FLOW_COMMON)
SOURCES_gplace := flow/global_place.tcl $(FLOW_COMMON)
SOURCES_place := flow/place.tcl $(FLOW_COMMON)

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@cat $(SOURCES_$*) > /dev/null
	@sum="$$(cat $(SOURCES_$*) | sha256sum) N_HYP=$(N_HYP)"; \
	  if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $@; fi

.PHONY: FORCE
FORCE:

# SYNTHESIS
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	mkdir -p $(BUILD)/logs
	N_HYP=$(N_HYP) OUT_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" \
	  yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl

# FLOORPLAN TO PLACEMENT
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan.sha
	OUT_DIR=$(BUILD) $(OPENROAD) flow/floorplan.tcl

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/pdn.sha
	OUT_DIR=$(BUILD) $(OPENROAD) flow/pdn.tcl

$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb $(STAMPS)/scan.sha
	OUT_DIR=$(BUILD) $(OPENROAD) flow/scan_swap.tcl

$(BUILD)/5_gplace.odb: $(BUILD)/4_scan.odb $(STAMPS)/gplace.sha
	OUT_DIR=$(BUILD) $(OPENROAD) flow/global_place.tcl

$(BUILD)/6_place.odb: $(BUILD)/5_gplace.odb $(STAMPS)/place.sha
	OUT_DIR=$(BUILD) $(OPENROAD) flow/place.tcl

$(BUILD)/reports/place.png: $(BUILD)/6_place.odb flow/layout_image.py
	IMAGE_DEF=$(BUILD)/6_place.def IMAGE_PNG=$@ IMAGE_LEFS="$(LEF_FILES)" klayout -zz -r flow/layout_image.py

# CI
# Global placement, then the checks that must hold at every landing
ci-place: $(BUILD)/5_gplace.odb
	OUT_DIR=$(BUILD) openroad -no_init -exit -log $(BUILD)/logs/ci_place.log flow/ci_checks.tcl

clean:
	rm -rf $(BUILD)

include flow/backend.mk
include eco/total/eco.mk
include eco/spare/eco.mk

# LANDING CHECKS
# The README's test command: bench, coverage and mutants of the release sources and of the patched
# copy of release 1.2, the flow through placement, the early sign-off of the placed database, and
# the floorplan, scan and reset checks with their fault runs.
SIGNOFF_CONFIG := signoff/hampi_cpd.toml

.PHONY: ci ci-function ci-checks signoff own-checks own-faults
ci: ci-function ci-place ci-checks

ci-function:
	python3 -m pytest -q -p no:cacheprovider model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) eco-src
	cd $(TOTAL_SRC) && python3 -m pytest -q -p no:cacheprovider model
	signoff run $(TOTAL_CONFIG) --only design,bench,coverage,mutants --out build/signoff/ci_total
	signoff run signoff/hampi_cpd_total_new_logic.toml --only mutants --out build/signoff/ci_new_logic

ci-checks: $(BUILD)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_place.odb
	ODB=$(BUILD)/6_place.odb openroad -no_init -exit -log $(BUILD)/logs/check_floorplan.log checks/floorplan.tcl
	ODB=$(BUILD)/6_place.odb openroad -no_init -exit -log $(BUILD)/logs/check_floorplan_fault.log checks/floorplan_fault.tcl
	checks/reset_x.sh
	checks/reset_x_fault.sh

# N_HYP = 2 BENCH
# Not in CI. The bench on the RTL built with N_HYP = 2, against cases that the model writes for two
# hypotheses, then twice on wrong expected words, where it must fail. The second target does the
# same on the patched copy of release 1.2.
.PHONY: bench-nhyp2 bench-nhyp2-total
bench-nhyp2:
	tests/bench_nhyp2.sh build/nhyp2

bench-nhyp2-total: eco-src
	$(TOTAL_SRC)/tests/bench_nhyp2.sh $(CURDIR)/build/nhyp2_total

# SIGN-OFF
# Everything from a clean build to GDS, the leakage ECO of release 1.1, the functional ECO of
# release 1.2 on it and the spare cells of release 1.3 on that, the hand-off views of release 1.3
# and their read-back, then the sign-off command on release 1.0.1 and on release 1.3, each with its
# own configuration, and the project's own scripts on release 1.3: those of every release, and those
# of the spare cells (make spare-checks, make spare-faults). Releases 1.1 and 1.2 were signed off
# with their own configurations at their release commits, and each is the start of the next. The
# views come before the sign-off command, which compares the committed views with the ones just
# built. Every step runs even after a miss, and the target fails if any of them failed.
VT_CONFIG := signoff/hampi_cpd_vt.toml
TOTAL_CONFIG := signoff/hampi_cpd_total.toml
SPARE_CONFIG := signoff/hampi_cpd_spare.toml
ECO_CONFIG := $(SPARE_CONFIG)
SIGNOFF_STAGES := views views-check signoff-start signoff own-checks own-faults spare-checks spare-faults

# The sign-off of release 1.0.1 runs beside the rest, with its output in a log that is printed at
# the end.
signoff: $(BUILD)/final.gds $(VT_BUILD)/final.gds $(TOTAL_BUILD)/final.gds $(RELEASE)/final.gds
	mkdir -p $(RELEASE)/logs
	{ signoff run $(SIGNOFF_CONFIG) > $(RELEASE)/logs/signoff_start.log 2>&1; \
	  echo $$? > $(RELEASE)/signoff-start.status; } & \
	$(MAKE) views; echo $$? > $(RELEASE)/views.status; \
	$(MAKE) views-check; echo $$? > $(RELEASE)/views-check.status; \
	signoff run $(ECO_CONFIG); echo $$? > $(RELEASE)/signoff.status; \
	$(MAKE) own-checks; echo $$? > $(RELEASE)/own-checks.status; \
	$(MAKE) own-faults; echo $$? > $(RELEASE)/own-faults.status; \
	$(MAKE) spare-checks; echo $$? > $(RELEASE)/spare-checks.status; \
	$(MAKE) spare-faults; echo $$? > $(RELEASE)/spare-faults.status; \
	wait; \
	cat $(RELEASE)/logs/signoff_start.log
	STAGES="$(SIGNOFF_STAGES)" checks/open_misses.sh $(RELEASE)

# The floorplan is that of release 1.0.1, and the leakage at SS is measured on both databases
own-checks: $(RELEASE)/final.odb
	status=0; \
	$(MAKE) clock-tree || status=1; \
	ODB=$(RELEASE)/final.odb openroad -no_init -exit -log $(RELEASE)/logs/check_vt.log checks/vt_share.tcl || status=1; \
	ODB=$(RELEASE)/final.odb SPEF=$(RELEASE)/final_SS.spef CLOCK_TREE_BUILT=1 \
	  openroad -no_init -exit -log $(RELEASE)/logs/check_loop.log checks/loop_slack.tcl || status=1; \
	ODB=$(RELEASE)/final.odb FLOORPLAN_ODB=$(BUILD)/3_pdn.odb \
	  openroad -no_init -exit -log $(RELEASE)/logs/check_floorplan_final.log checks/floorplan.tcl || status=1; \
	checks/scan_flush.sh $(RELEASE)/final.v build/checks/scan_flush_final || status=1; \
	checks/reset_x.sh || status=1; \
	START_ODB=$(BUILD)/final.odb ECO_ODB=$(RELEASE)/final.odb SHARE='spare_*' \
	  openroad -no_init -exit -log $(RELEASE)/logs/check_leakage.log checks/leakage.tcl || status=1; \
	exit $$status

# Each of the scripts above run once on a damaged copy of its input, where it must fail
own-faults: $(RELEASE)/final.odb
	status=0; \
	checks/own_faults.sh $(RELEASE) build/checks/own_faults || status=1; \
	checks/leakage_fault.sh $(BUILD)/final.odb build/checks/leakage_fault || status=1; \
	exit $$status

# RELEASE 1.2 SIGN-OFF
# The functional ECO with its own configuration, then the project's scripts on it: the clock gates
# that gained registers on release 1.1 and on the ECO, the new cells' placement and power (from the
# sign-off run's report of each instance), the loop slack, the scan flush on the ECO's netlist, the
# four-state reset run on the patched RTL and the leakage at SS against release 1.0.1, each with its
# fault run. make signoff-total runs them with the sign-off command of release 1.2, which needs its
# database alone.
ECO_GATES := u_regs/u_results_gate.u_icg g_hypothesis[0].u_peak/u_clock_gate.u_icg \
  g_hypothesis[1].u_peak/u_clock_gate.u_icg g_hypothesis[2].u_peak/u_clock_gate.u_icg

.PHONY: signoff-total eco-checks eco-faults
signoff-total: $(TOTAL_BUILD)/final.gds
	signoff run $(TOTAL_CONFIG); echo $$? > $(TOTAL_BUILD)/signoff.status
	$(MAKE) eco-checks; echo $$? > $(TOTAL_BUILD)/eco-checks.status
	$(MAKE) eco-faults; echo $$? > $(TOTAL_BUILD)/eco-faults.status
	! grep -v '^0$$' $(TOTAL_BUILD)/signoff.status $(TOTAL_BUILD)/eco-checks.status $(TOTAL_BUILD)/eco-faults.status

eco-checks: $(TOTAL_BUILD)/final.odb
	status=0; \
	for corner in SS FF; do \
	  for build in $(VT_BUILD) $(TOTAL_BUILD); do \
	    GATES="$(ECO_GATES)" CORNER=$$corner ODB=$$build/final.odb SPEF=$$build/final_$$corner.spef \
	      openroad -no_init -exit -log $(TOTAL_BUILD)/logs/check_gates_$$(basename $$build)_$$corner.log \
	      checks/clock_tree.tcl || status=1; \
	  done; \
	done; \
	ODB=$(TOTAL_BUILD)/final.odb openroad -no_init -exit -log $(TOTAL_BUILD)/logs/check_vt.log checks/vt_share.tcl || status=1; \
	ODB=$(TOTAL_BUILD)/final.odb SPEF=$(TOTAL_BUILD)/final_SS.spef CLOCK_TREE_BUILT=1 \
	  openroad -no_init -exit -log $(TOTAL_BUILD)/logs/check_loop.log checks/loop_slack.tcl || status=1; \
	checks/scan_flush.sh $(TOTAL_BUILD)/final.v build/checks/scan_flush_total || status=1; \
	checks/reset_x.sh $(TOTAL_SRC) build/checks/reset_x_total || status=1; \
	START_ODB=$(BUILD)/final.odb ECO_ODB=$(TOTAL_BUILD)/final.odb \
	  openroad -no_init -exit -log $(TOTAL_BUILD)/logs/check_leakage.log checks/leakage.tcl || status=1; \
	ODB=$(TOTAL_BUILD)/final.odb NEW_CELLS=$(TOTAL_BUILD)/eco/final_new_cells.tsv NEW_NETS=$(TOTAL_BUILD)/eco/final_new_nets.tsv \
	  OUT=$(TOTAL_BUILD)/reports/eco_placement openroad -no_init -exit -log $(TOTAL_BUILD)/logs/check_eco_placement.log \
	  checks/eco_placement.tcl || status=1; \
	python3 checks/eco_power.py build/signoff/hampi_cpd_total/power/instances.tsv $(TOTAL_BUILD)/eco/final_new_cells.tsv \
	  > $(TOTAL_BUILD)/logs/check_eco_power.log 2>&1 || status=1; \
	cat $(TOTAL_BUILD)/logs/check_eco_power.log; \
	python3 eco/total/frozen_except.py $(TOTAL_BUILD)/eco $(TOTAL_CONFIG) --check || status=1; \
	exit $$status

eco-faults: $(TOTAL_BUILD)/final.odb
	status=0; \
	checks/eco_faults.sh $(TOTAL_BUILD) build/signoff/hampi_cpd_total/power/instances.tsv build/checks/eco_faults || status=1; \
	eco/total/hold_assertion_fault.sh $(TOTAL_SRC) build/checks/hold_assertion_fault || status=1; \
	exit $$status

# RELEASE 1.3 SIGN-OFF
# The spare cells with their own configuration, then the project's scripts on them: insertion and
# skew under each clock gate that gained a spare flop, before and after, the clock leaves that
# gained a pin or were routed again, at TT, before and after, the coverage radius of each spare type
# and of the spare flops of each gate, the placement of the new cells with a picture, their power
# from the sign-off run's report of each instance, the except list of the [frozen] table, the
# four-state reset run on the patched RTL and a four-state run of the netlist that looks for
# unknowns from the spares, each with its fault run. The scan flush, loop slack, threshold share and
# leakage run in make own-checks on the release.
SPARE_GATES := u_regs/u_results_gate.u_icg u_sequencer/u_clock_gate.u_icg \
  g_hypothesis[0].u_peak/u_clock_gate.u_icg g_hypothesis[1].u_peak/u_clock_gate.u_icg \
  g_hypothesis[2].u_peak/u_clock_gate.u_icg g_hypothesis[0].u_offset_accum/u_clock_gate.u_icg \
  g_hypothesis[1].u_offset_accum/u_clock_gate.u_icg g_hypothesis[2].u_offset_accum/u_clock_gate.u_icg

.PHONY: signoff-spare spare-checks spare-faults
signoff-spare: $(SPARE_BUILD)/final.gds
	signoff run $(SPARE_CONFIG); echo $$? > $(SPARE_BUILD)/signoff.status
	$(MAKE) spare-checks; echo $$? > $(SPARE_BUILD)/spare-checks.status
	$(MAKE) spare-faults; echo $$? > $(SPARE_BUILD)/spare-faults.status
	! grep -v '^0$$' $(SPARE_BUILD)/signoff.status $(SPARE_BUILD)/spare-checks.status $(SPARE_BUILD)/spare-faults.status

spare-checks: $(SPARE_BUILD)/final.odb
	status=0; \
	for corner in SS FF; do \
	  for build in $(TOTAL_BUILD) $(SPARE_BUILD); do \
	    GATES="$(SPARE_GATES)" CORNER=$$corner ODB=$$build/final.odb SPEF=$$build/final_$$corner.spef \
	      openroad -no_init -exit -log $(SPARE_BUILD)/logs/check_gates_$$(basename $$build)_$$corner.log \
	      checks/clock_tree.tcl || status=1; \
	  done; \
	done; \
	python3 eco/spare/changed_nets.py $(SPARE_BUILD) $(SPARE_BUILD)/eco/changed_nets.tsv || status=1; \
	for build in $(TOTAL_BUILD) $(SPARE_BUILD); do \
	  CORNER=TT LEAVES=$(SPARE_BUILD)/eco/changed_nets.tsv LEAVES_OUT=$(SPARE_BUILD)/reports/leaves_$$(basename $$build).tsv \
	    ODB=$$build/final.odb SPEF=$$build/final_SS.spef openroad -no_init -exit \
	    -log $(SPARE_BUILD)/logs/check_leaves_$$(basename $$build).log checks/clock_tree.tcl || status=1; \
	done; \
	ODB=$(SPARE_BUILD)/final.odb MAP=$(SPARE_BUILD)/views/$(TOP)_spares.tsv NEW_CELLS=$(SPARE_BUILD)/eco/final_new_cells.tsv \
	  OUT=$(SPARE_BUILD)/reports/spare_coverage.tsv openroad -no_init -exit -log $(SPARE_BUILD)/logs/check_coverage.log \
	  checks/spare_coverage.tcl || status=1; \
	ODB=$(SPARE_BUILD)/final.odb NEW_CELLS=$(SPARE_BUILD)/eco/final_new_cells.tsv NEW_NETS=$(SPARE_BUILD)/eco/final_new_nets.tsv \
	  OUT=$(SPARE_BUILD)/reports/eco_placement openroad -no_init -exit -log $(SPARE_BUILD)/logs/check_eco_placement.log \
	  checks/eco_placement.tcl || status=1; \
	python3 checks/eco_power.py build/signoff/hampi_cpd_spare/power/instances.tsv $(SPARE_BUILD)/eco/final_new_cells.tsv \
	  > $(SPARE_BUILD)/logs/check_eco_power.log 2>&1 || status=1; \
	cat $(SPARE_BUILD)/logs/check_eco_power.log; \
	checks/reset_x.sh $(TOTAL_SRC) build/checks/reset_x_total || status=1; \
	checks/spare_x.sh $(SPARE_BUILD)/final.v build/checks/spare_x || status=1; \
	python3 eco/spare/frozen_except.py $(SPARE_BUILD)/eco $(SPARE_CONFIG) --check || status=1; \
	exit $$status

spare-faults: $(SPARE_BUILD)/final.odb
	status=0; \
	checks/spare_coverage_fault.sh $(SPARE_BUILD)/views/$(TOP)_spares.tsv $(SPARE_BUILD)/final.odb \
	  $(SPARE_BUILD)/eco/final_new_cells.tsv build/checks/spare_coverage_fault || status=1; \
	checks/clock_leaves_fault.sh $(SPARE_BUILD) build/checks/clock_leaves_fault || status=1; \
	checks/eco_faults.sh $(SPARE_BUILD) build/signoff/hampi_cpd_spare/power/instances.tsv build/checks/eco_faults_spare || status=1; \
	eco/total/hold_assertion_fault.sh $(TOTAL_SRC) build/checks/hold_assertion_fault || status=1; \
	checks/spare_x_fault.sh $(SPARE_BUILD)/final.v build/checks/spare_x_fault || status=1; \
	exit $$status

# HAND-OFF VIEWS
# GDS, LEF, Liberty of both modes at SS and FF, SPEF at SS and FF, netlist, constraints and the
# map of the spare cells. Each Liberty view is written in a session with its mode and corner alone,
# since a view written with both corners loaded takes the slow delays. The top has no copy of the sign-off helper that the
# SDC sources, so each mode's constraints are handed off per corner with the port budgets resolved
# to numbers. The views are written from the release's database, and the small ones are committed
# in views/.
VIEW_MODES := func scan_shift
VIEW_CORNERS := SS FF
CELL_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: views views-check
views: $(RELEASE)/final.gds $(RELEASE)/final.odb
	rm -rf $(RELEASE)/views
	mkdir -p $(RELEASE)/logs
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    MODE=$$mode CORNER=$$corner OUT_DIR=$(RELEASE) openroad -no_init -exit \
	      -log $(RELEASE)/logs/views_$${mode}_$$corner.log flow/views.tcl || exit 1; \
	  done; \
	done
	python3 flow/views_lef.py $(RELEASE)/views/$(TOP).lef $(RELEASE)/views/$(TOP).lef \
	  --tech $(PLATFORM_LEF)/asap7_tech_1x_201209.lef
	for corner in $(VIEW_CORNERS); do \
	  for view in $(TOP)_$$corner $(TOP)_scan_shift_$$corner; do \
	    python3 flow/views_liberty.py $(RELEASE)/views/$$view.lib --lef $(RELEASE)/views/$(TOP).lef \
	      --cells $(CELL_LIBERTY_DIR)/asap7sc7p5t_SEQ_LVT_$${corner}_nldm_220123.lib || exit 1; \
	  done; \
	done
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    MODE=$$mode CORNER=$$corner OUT_DIR=$(RELEASE) openroad -no_init -exit \
	      -log $(RELEASE)/logs/handoff_sdc_$${mode}_$$corner.log flow/handoff_sdc.tcl || exit 1; \
	  done; \
	done
	ODB=$(RELEASE)/final.odb MAP=$(RELEASE)/views/$(TOP)_spares.tsv openroad -no_init -exit \
	  -log $(RELEASE)/logs/spare_map.log eco/spare/spare_map.tcl
	cp $(RELEASE)/final.gds $(RELEASE)/views/$(TOP).gds

# Read-back of the views: abstract, Liberty and constraints against the specification and the
# netlist, and every port's slack through each Liberty view against flat timing. Each check is run
# once more on a damaged copy, where it must fail.
views-check:
	status=0; \
	python3 checks/views_readback.py $(RELEASE)/views --def $(RELEASE)/final.def --require-shift --require-spares || status=1; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    MODE=$$mode CORNER=$$corner VIEWS=$(RELEASE)/views NETLIST=$(RELEASE)/final.v \
	      SPEF=$(RELEASE)/final_$$corner.spef OUT=build/checks/views_timing \
	      sta -no_init -exit checks/views_timing.tcl || status=1; \
	  done; \
	done; \
	checks/views_readback_fault.sh $(RELEASE)/views $(RELEASE)/final.def build/checks/views_readback_fault || status=1; \
	MODE=func CORNER=SS VIEWS=$(RELEASE)/views NETLIST=$(RELEASE)/final.v SPEF=$(RELEASE)/final_SS.spef \
	  checks/views_timing_fault.sh || status=1; \
	exit $$status
