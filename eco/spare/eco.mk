# RELEASE 1.3: SPARE CELLS
# Spare gates and scan flops added to the routed database of release 1.2 in free rows, for later
# fixes that change metal alone. eco/spare/spare_plan.py plans them from a dump of the start, and
# the route, extraction, fix and finish stages are those of the functional ECO of release 1.2.
SPARE_BUILD := build/$(TOP)_spare
SPARE_LEFS := $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef

SOURCES_spare_plan := eco/spare/spare_dump.tcl eco/spare/spare_plan.py $(BACKEND_COMMON)
SOURCES_spare_place := eco/spare/spare_place.tcl $(BACKEND_COMMON)
SOURCES_spare_route := eco/total/eco_route.tcl eco/total/open_nets.py $(BACKEND_COMMON)
SOURCES_spare_extract := eco/total/eco_extract.tcl $(BACKEND_COMMON)
SOURCES_spare_fix := eco/total/eco_fix.tcl eco/total/eco_common.tcl eco/total/open_nets.py eco/total/spef_without.py \
  $(BACKEND_COMMON)
SOURCES_spare_finish := eco/total/eco_finish.tcl flow/vt_swap.tcl $(BACKEND_COMMON)

.PHONY: eco-spare
eco-spare: $(SPARE_BUILD)/final.gds

$(SPARE_BUILD)/eco/spare_plan.tsv: $(TOTAL_BUILD)/final.odb $(TOTAL_BUILD)/final_SS.spef $(STAMPS)/spare_plan.sha
	mkdir -p $(SPARE_BUILD)/logs
	START_DIR=$(TOTAL_BUILD) OUT_DIR=$(SPARE_BUILD) openroad -no_init -exit \
	  -log $(SPARE_BUILD)/logs/spare_dump.log eco/spare/spare_dump.tcl
	python3 eco/spare/spare_plan.py $(SPARE_BUILD)/eco --patch-cells $(TOTAL_BUILD)/eco/final_new_cells.tsv \
	  --lef $(SPARE_LEFS) > $(SPARE_BUILD)/logs/spare_plan.log || { cat $(SPARE_BUILD)/logs/spare_plan.log; exit 1; }
	cat $(SPARE_BUILD)/logs/spare_plan.log

$(SPARE_BUILD)/eco_place.odb: $(SPARE_BUILD)/eco/spare_plan.tsv $(STAMPS)/spare_place.sha
	START_DIR=$(TOTAL_BUILD) OUT_DIR=$(SPARE_BUILD) openroad -no_init -exit \
	  -log $(SPARE_BUILD)/logs/eco_place.log eco/spare/spare_place.tcl

$(SPARE_BUILD)/eco_route.odb: $(SPARE_BUILD)/eco_place.odb $(STAMPS)/spare_route.sha
	OUT_DIR=$(SPARE_BUILD) ROUTE_THREADS=$(ECO_ROUTE_THREADS) openroad -no_init -exit \
	  -log $(SPARE_BUILD)/logs/eco_route.log eco/total/eco_route.tcl

$(SPARE_BUILD)/eco_%_SS.spef $(SPARE_BUILD)/eco_%_FF.spef: $(SPARE_BUILD)/eco_%.odb $(STAMPS)/spare_extract.sha
	ECO_DB=eco_$* OUT_DIR=$(SPARE_BUILD) openroad -no_init -exit -log $(SPARE_BUILD)/logs/eco_extract_$*.log \
	  eco/total/eco_extract.tcl

$(SPARE_BUILD)/eco_fix_place.odb: $(SPARE_BUILD)/eco_route.odb $(SPARE_BUILD)/eco_route_SS.spef \
    $(SPARE_BUILD)/eco_route_FF.spef $(STAMPS)/spare_fix.sha
	ECO_STAGE=fix OUT_DIR=$(SPARE_BUILD) openroad -no_init -exit -log $(SPARE_BUILD)/logs/eco_fix.log \
	  eco/total/eco_fix.tcl

$(SPARE_BUILD)/eco_hold_place.odb: $(SPARE_BUILD)/eco_fix.odb $(SPARE_BUILD)/eco_fix_SS.spef \
    $(SPARE_BUILD)/eco_fix_FF.spef $(STAMPS)/spare_fix.sha
	ECO_STAGE=hold OUT_DIR=$(SPARE_BUILD) openroad -no_init -exit -log $(SPARE_BUILD)/logs/eco_hold.log \
	  eco/total/eco_fix.tcl

$(SPARE_BUILD)/eco_fix.odb $(SPARE_BUILD)/eco_hold.odb: $(SPARE_BUILD)/eco_%.odb: $(SPARE_BUILD)/eco_%_place.odb \
    $(STAMPS)/spare_route.sha
	if [ "$$(wc -l < $(SPARE_BUILD)/eco/$*_touched_nets.tsv)" -gt 1 ]; then \
	  ECO_STAGE=$* OUT_DIR=$(SPARE_BUILD) ROUTE_THREADS=$(ECO_ROUTE_THREADS) openroad -no_init -exit \
	    -log $(SPARE_BUILD)/logs/eco_$*_route.log eco/total/eco_route.tcl; \
	else \
	  printf 'net\treason\n' > $(SPARE_BUILD)/eco/$*_rerouted_nets.tsv; \
	  cp $(SPARE_BUILD)/eco_$*_place.odb $@; \
	fi

$(SPARE_BUILD)/final.odb $(SPARE_BUILD)/final.def $(SPARE_BUILD)/final.v &: $(SPARE_BUILD)/eco_hold.odb \
    $(SPARE_BUILD)/eco_hold_SS.spef $(SPARE_BUILD)/eco_hold_FF.spef $(STAMPS)/spare_finish.sha
	OUT_DIR=$(SPARE_BUILD) openroad -no_init -exit -log $(SPARE_BUILD)/logs/eco_finish.log eco/total/eco_finish.tcl

$(SPARE_BUILD)/final.gds: $(SPARE_BUILD)/final.def $(STAMPS)/gds.sha
	$(call STREAM_GDS,$(SPARE_BUILD))
