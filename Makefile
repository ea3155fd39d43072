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

# LANDING CHECKS
# The README's test command: bench, coverage and mutants, the flow through placement, the early
# sign-off of the placed database, and the floorplan, scan and reset checks with their fault runs.
SIGNOFF_CONFIG := signoff/hampi_cpd.toml

.PHONY: ci ci-function ci-checks signoff own-checks own-faults
ci: ci-function ci-place ci-checks

ci-function:
	python3 -m pytest -q -p no:cacheprovider model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-checks: $(BUILD)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_place.odb
	ODB=$(BUILD)/6_place.odb openroad -no_init -exit -log $(BUILD)/logs/check_floorplan.log checks/floorplan.tcl
	ODB=$(BUILD)/6_place.odb openroad -no_init -exit -log $(BUILD)/logs/check_floorplan_fault.log checks/floorplan_fault.tcl
	checks/reset_x.sh
	checks/reset_x_fault.sh

# N_HYP = 2 BENCH
# Not in CI. The bench on the RTL built with N_HYP = 2, against cases that the model writes for two
# hypotheses, then twice on wrong expected words, where it must fail.
.PHONY: bench-nhyp2
bench-nhyp2:
	tests/bench_nhyp2.sh build/nhyp2

# SIGN-OFF
# Everything from a clean build to GDS, then the sign-off command, the project's own scripts and the
# hand-off views. Every step runs even after a miss, and the target fails if any of them failed.
signoff: $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG); echo $$? > $(BUILD)/signoff.status
	$(MAKE) own-checks; echo $$? > $(BUILD)/own-checks.status
	$(MAKE) own-faults; echo $$? > $(BUILD)/own-faults.status
	$(MAKE) views; echo $$? > $(BUILD)/views.status
	checks/open_misses.sh $(BUILD); test "$$(cat $(BUILD)/signoff.status)$$(cat $(BUILD)/own-checks.status)$$(cat $(BUILD)/own-faults.status)$$(cat $(BUILD)/views.status)" = 0000

own-checks: $(BUILD)/final.odb
	status=0; \
	$(MAKE) clock-tree || status=1; \
	ODB=$(BUILD)/final.odb openroad -no_init -exit -log $(BUILD)/logs/check_vt.log checks/vt_share.tcl || status=1; \
	ODB=$(BUILD)/final.odb SPEF=$(BUILD)/final_SS.spef CLOCK_TREE_BUILT=1 \
	  openroad -no_init -exit -log $(BUILD)/logs/check_loop.log checks/loop_slack.tcl || status=1; \
	ODB=$(BUILD)/final.odb openroad -no_init -exit -log $(BUILD)/logs/check_floorplan_final.log checks/floorplan.tcl || status=1; \
	checks/scan_flush.sh $(BUILD)/final.v build/checks/scan_flush_final || status=1; \
	checks/reset_x.sh || status=1; \
	exit $$status

# Each of the scripts above run once on a damaged copy of its input, where it must fail
own-faults: $(BUILD)/final.odb
	checks/own_faults.sh $(BUILD) build/checks/own_faults

# HAND-OFF VIEWS
# GDS, LEF, Liberty and SPEF at SS and FF, netlist and constraints. Each Liberty view is written in
# a session with its corner alone, since a view written with both loaded takes the slow delays.
# The top has no copy of the sign-off helper that the SDC sources, so each mode's constraints are
# handed off per corner with the port budgets resolved to numbers.
.PHONY: views
views: $(BUILD)/final.gds $(BUILD)/final.odb
	rm -rf $(BUILD)/views
	mkdir -p $(BUILD)/logs
	CORNER=SS OUT_DIR=$(BUILD) openroad -no_init -exit -log $(BUILD)/logs/views_SS.log flow/views.tcl
	CORNER=FF OUT_DIR=$(BUILD) openroad -no_init -exit -log $(BUILD)/logs/views_FF.log flow/views.tcl
	for mode in func scan_shift; do \
	  for corner in SS FF; do \
	    MODE=$$mode CORNER=$$corner OUT_DIR=$(BUILD) openroad -no_init -exit \
	      -log $(BUILD)/logs/handoff_sdc_$${mode}_$$corner.log flow/handoff_sdc.tcl || exit 1; \
	  done; \
	done
	cp $(BUILD)/final.gds $(BUILD)/views/hampi_cpd.gds
