BACKEND_COMMON := flow/backend.tcl $(FLOW_COMMON)

# The leakage ECO of release 1.1 writes into a folder of its own. It is the start of the functional
# ECO of release 1.2 (eco/total/eco.mk).
VT_BUILD := build/$(TOP)_vt
# The newest release, whose views, checks and sign-off make signoff builds and runs: release 1.3,
# the spare cells that eco/spare/eco.mk adds to release 1.2
RELEASE := build/$(TOP)_spare
SOURCES_cts := flow/cts.tcl $(BACKEND_COMMON)
SOURCES_groute := flow/global_route.tcl $(BACKEND_COMMON)
SOURCES_droute := flow/detail_route.tcl $(BACKEND_COMMON)
SOURCES_finish := flow/finish.tcl $(BACKEND_COMMON)
SOURCES_gds := flow/gds.py
# Detailed routing repeats exactly only at a fixed thread count; run route-3 was made at four.
ROUTE_THREADS ?= 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)
STREAM_GDS = GDS_DEF=$(1)/final.def GDS_OUT=$(1)/final.gds GDS_TOP=$(TOP) \
  GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(LEF_FILES)" GDS_CELLS="$(CELL_GDS)" \
  GDS_ALLOW_EMPTY='fake.*' klayout -zz -r flow/gds.py

.PHONY: cts groute droute finish gds route eco clock-tree crossing-report
cts: $(BUILD)/7_cts.odb
groute: $(BUILD)/8_groute.odb
droute: $(BUILD)/9_route.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
route: $(BUILD)/final.gds $(BUILD)/reports/final.png

# CLOCK TREE TO LAYOUT
$(BUILD)/7_cts.odb: $(BUILD)/6_place.odb $(STAMPS)/cts.sha
	OUT_DIR=$(BUILD) $(OPENROAD) flow/cts.tcl

$(BUILD)/8_groute.odb: $(BUILD)/7_cts.odb $(STAMPS)/groute.sha
	OUT_DIR=$(BUILD) $(OPENROAD) flow/global_route.tcl

$(BUILD)/9_route.odb: $(BUILD)/8_groute.odb $(STAMPS)/droute.sha
	OUT_DIR=$(BUILD) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/detail_route.tcl

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/9_route.odb $(STAMPS)/finish.sha
	OUT_DIR=$(BUILD) $(OPENROAD) flow/finish.tcl

$(BUILD)/final.gds: $(BUILD)/final.def $(STAMPS)/gds.sha
	$(call STREAM_GDS,$(BUILD))

$(BUILD)/reports/final.png: $(BUILD)/final.def flow/layout_image.py
	IMAGE_DEF=$(BUILD)/final.def IMAGE_PNG=$@ IMAGE_LEFS="$(LEF_FILES)" klayout -zz -r flow/layout_image.py

# TIMING ECO
# Only for a routed database that still misses timing. It writes the final views and the GDS again.
eco: $(BUILD)/final.odb flow/eco.tcl
	OUT_DIR=$(BUILD) ROUTE_THREADS=$(ROUTE_THREADS) openroad -no_init -exit -log $(BUILD)/logs/eco.log flow/eco.tcl
	$(call STREAM_GDS,$(BUILD))

# LEAKAGE ECO
# Threshold swaps on the routed database of release 1.0.1, which stays in $(BUILD) as the start.
# The result goes into a folder of its own, so that the start and the judged database are
# different files.
SOURCES_vt_swap := flow/vt_swap.tcl $(BACKEND_COMMON)

.PHONY: vt-swap
vt-swap: $(VT_BUILD)/final.gds

$(VT_BUILD)/final.odb $(VT_BUILD)/final.def $(VT_BUILD)/final.v &: $(BUILD)/final.odb $(STAMPS)/vt_swap.sha
	mkdir -p $(VT_BUILD)/logs
	START_DIR=$(BUILD) OUT_DIR=$(VT_BUILD) openroad -no_init -exit -log $(VT_BUILD)/logs/vt_swap.log flow/vt_swap.tcl

$(VT_BUILD)/final.gds: $(VT_BUILD)/final.def $(STAMPS)/gds.sha
	$(call STREAM_GDS,$(VT_BUILD))

# Register paths between clk and aclk on the extracted layout of the release, and the pin skew that
# they allow, one corner a session
crossing-report: $(RELEASE)/final.odb
	status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner ODB=$(RELEASE)/final.odb SPEF=$(RELEASE)/final_$$corner.spef \
	    openroad -no_init -exit -log $(RELEASE)/logs/crossing_$$corner.log flow/crossing_report.tcl || status=1; \
	done; \
	exit $$status

# Insertion and skew of both trees on the extracted layout of the release, one corner a session
clock-tree: $(RELEASE)/final.odb
	status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner ODB=$(RELEASE)/final.odb SPEF=$(RELEASE)/final_$$corner.spef \
	    openroad -no_init -exit -log $(RELEASE)/logs/clock_tree_$$corner.log checks/clock_tree.tcl || status=1; \
	done; \
	exit $$status
