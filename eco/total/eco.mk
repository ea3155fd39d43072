# RELEASE 1.2: TOTAL BIN SUMS
# A functional ECO on the routed database of release 1.1. The release sources stay as they are, so
# that 1.0.1 and 1.1 still rebuild; the patches of eco/total are applied to a copy in the build
# folder, which the unchanged synthesis script resynthesises. The fan-in cones of the new and
# changed registers are copied from that netlist into the database, placed next to what they
# connect to with every start cell locked, and routed incrementally.
TOTAL_BUILD := build/$(TOP)_total
TOTAL_SRC := $(TOTAL_BUILD)/src
TOTAL_RTL = $(addprefix $(TOTAL_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOTAL_SRC)/design.json))

SOURCES_total_synth = $(TOTAL_RTL) flow/synth.tcl flow/platform.tcl constraints/func.sdc
SOURCES_total_cones := eco/total/cones.py eco/total/flatten.tcl eco/total/start_cells.tcl flow/platform.tcl
SOURCES_total_place := eco/total/eco_place.tcl eco/total/eco_common.tcl eco/total/spef_without.py $(BACKEND_COMMON)
SOURCES_total_route := eco/total/eco_route.tcl eco/total/open_nets.py $(BACKEND_COMMON)
SOURCES_total_extract := eco/total/eco_extract.tcl $(BACKEND_COMMON)
SOURCES_total_fix := eco/total/eco_fix.tcl eco/total/eco_common.tcl eco/total/open_nets.py eco/total/spef_without.py $(BACKEND_COMMON)
SOURCES_total_finish := eco/total/eco_finish.tcl flow/vt_swap.tcl $(BACKEND_COMMON)

.PHONY: eco-total eco-src
eco-total: $(TOTAL_BUILD)/final.gds
eco-src: $(TOTAL_SRC)/design.json

# The copy is written again only when its content changes
$(TOTAL_SRC)/design.json $(TOTAL_BUILD)/design.json &: FORCE
	eco/total/make_copy.sh $(TOTAL_BUILD)

$(STAMPS)/total_synth.sha: $(TOTAL_SRC)/design.json

$(TOTAL_BUILD)/1_synth.v: $(STAMPS)/total_synth.sha
	mkdir -p $(TOTAL_BUILD)/logs
	N_HYP=$(N_HYP) OUT_DIR=$(TOTAL_BUILD) RTL_FILES="$(TOTAL_RTL)" \
	  yosys -q -l $(TOTAL_BUILD)/logs/1_synth.log -c flow/synth.tcl

# Cones of the totals, their copies on aclk and the read data flops. They stop at registers, macros,
# ports and the gates of units whose netlist the patch leaves as it was, which the database holds
# under their synthesis names.
$(TOTAL_BUILD)/patch.tcl: $(TOTAL_BUILD)/1_synth.v $(BUILD)/1_synth.v $(VT_BUILD)/final.odb $(STAMPS)/total_cones.sha
	NETLIST=$(TOTAL_BUILD)/1_synth.v JSON=$(TOTAL_BUILD)/1_synth_flat.json yosys -q -c eco/total/flatten.tcl
	NETLIST=$(BUILD)/1_synth.v JSON=$(TOTAL_BUILD)/start_synth_flat.json yosys -q -c eco/total/flatten.tcl
	ODB=$(VT_BUILD)/final.odb OUT=$(TOTAL_BUILD)/start_cells.tsv openroad -no_init -exit \
	  -log $(TOTAL_BUILD)/logs/start_cells.log eco/total/start_cells.tcl
	python3 eco/total/cones.py $(TOTAL_BUILD)/1_synth_flat.json $(TOTAL_BUILD)/start_cells.tsv $@ \
	  --changed 'u_regs/axi_rdata\[\d+\]\$$.*' --flow-made 'clone_.*' --start-netlist $(TOTAL_BUILD)/start_synth_flat.json \
	  > $(TOTAL_BUILD)/logs/cones.log || { cat $(TOTAL_BUILD)/logs/cones.log; rm -f $@; exit 1; }
	cat $(TOTAL_BUILD)/logs/cones.log

$(TOTAL_BUILD)/eco_place.odb: $(TOTAL_BUILD)/patch.tcl $(STAMPS)/total_place.sha
	START_DIR=$(VT_BUILD) OUT_DIR=$(TOTAL_BUILD) PATCH=$(TOTAL_BUILD)/patch.tcl openroad -no_init -exit \
	  -log $(TOTAL_BUILD)/logs/eco_place.log eco/total/eco_place.tcl

# The ECO's detailed route is pinned at eight threads, for the same reason as the flow's at four
ECO_ROUTE_THREADS ?= 8

$(TOTAL_BUILD)/eco_route.odb: $(TOTAL_BUILD)/eco_place.odb $(STAMPS)/total_route.sha
	OUT_DIR=$(TOTAL_BUILD) ROUTE_THREADS=$(ECO_ROUTE_THREADS) openroad -no_init -exit \
	  -log $(TOTAL_BUILD)/logs/eco_route.log eco/total/eco_route.tcl

# Extraction in a session that writes no database, since extraction drops the router's patches: of
# the route, and of the two passes of the fix
$(TOTAL_BUILD)/eco_%_SS.spef $(TOTAL_BUILD)/eco_%_FF.spef: $(TOTAL_BUILD)/eco_%.odb $(STAMPS)/total_extract.sha
	ECO_DB=eco_$* OUT_DIR=$(TOTAL_BUILD) openroad -no_init -exit -log $(TOTAL_BUILD)/logs/eco_extract_$*.log \
	  eco/total/eco_extract.tcl

# The last slew, clock slew and hold misses of the routed ECO, in two passes (eco/total/eco_fix.tcl):
# fix on the route, hold on the fix. Each pass's changed nets are routed by the route script again,
# and with nothing to mend the database passes through.
$(TOTAL_BUILD)/eco_fix_place.odb: $(TOTAL_BUILD)/eco_route.odb $(TOTAL_BUILD)/eco_route_SS.spef \
    $(TOTAL_BUILD)/eco_route_FF.spef $(STAMPS)/total_fix.sha
	ECO_STAGE=fix OUT_DIR=$(TOTAL_BUILD) openroad -no_init -exit -log $(TOTAL_BUILD)/logs/eco_fix.log \
	  eco/total/eco_fix.tcl

$(TOTAL_BUILD)/eco_hold_place.odb: $(TOTAL_BUILD)/eco_fix.odb $(TOTAL_BUILD)/eco_fix_SS.spef \
    $(TOTAL_BUILD)/eco_fix_FF.spef $(STAMPS)/total_fix.sha
	ECO_STAGE=hold OUT_DIR=$(TOTAL_BUILD) openroad -no_init -exit -log $(TOTAL_BUILD)/logs/eco_hold.log \
	  eco/total/eco_fix.tcl

$(TOTAL_BUILD)/eco_fix.odb $(TOTAL_BUILD)/eco_hold.odb: $(TOTAL_BUILD)/eco_%.odb: $(TOTAL_BUILD)/eco_%_place.odb \
    $(STAMPS)/total_route.sha
	if [ "$$(wc -l < $(TOTAL_BUILD)/eco/$*_touched_nets.tsv)" -gt 1 ]; then \
	  ECO_STAGE=$* OUT_DIR=$(TOTAL_BUILD) ROUTE_THREADS=$(ECO_ROUTE_THREADS) openroad -no_init -exit \
	    -log $(TOTAL_BUILD)/logs/eco_$*_route.log eco/total/eco_route.tcl; \
	else \
	  printf 'net\treason\n' > $(TOTAL_BUILD)/eco/$*_rerouted_nets.tsv; \
	  cp $(TOTAL_BUILD)/eco_$*_place.odb $@; \
	fi

$(TOTAL_BUILD)/final.odb $(TOTAL_BUILD)/final.def $(TOTAL_BUILD)/final.v &: $(TOTAL_BUILD)/eco_hold.odb \
    $(TOTAL_BUILD)/eco_hold_SS.spef $(TOTAL_BUILD)/eco_hold_FF.spef $(STAMPS)/total_finish.sha
	OUT_DIR=$(TOTAL_BUILD) openroad -no_init -exit -log $(TOTAL_BUILD)/logs/eco_finish.log eco/total/eco_finish.tcl

$(TOTAL_BUILD)/final.gds: $(TOTAL_BUILD)/final.def $(STAMPS)/gds.sha
	$(call STREAM_GDS,$(TOTAL_BUILD))
