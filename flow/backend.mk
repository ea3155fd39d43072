BACKEND_COMMON := flow/backend.tcl $(FLOW_COMMON)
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
STREAM_GDS = GDS_DEF=$(BUILD)/final.def GDS_OUT=$(BUILD)/final.gds GDS_TOP=$(TOP) \
  GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(LEF_FILES)" GDS_CELLS="$(CELL_GDS)" \
  GDS_ALLOW_EMPTY='fake.*' klayout -zz -r flow/gds.py

.PHONY: cts groute droute finish gds route eco clock-tree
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
	$(STREAM_GDS)

$(BUILD)/reports/final.png: $(BUILD)/final.def flow/layout_image.py
	IMAGE_DEF=$(BUILD)/final.def IMAGE_PNG=$@ IMAGE_LEFS="$(LEF_FILES)" klayout -zz -r flow/layout_image.py

# ECO
# Only for a routed database that still misses timing. It writes the final views and the GDS again.
eco: $(BUILD)/final.odb flow/eco.tcl
	OUT_DIR=$(BUILD) ROUTE_THREADS=$(ROUTE_THREADS) openroad -no_init -exit -log $(BUILD)/logs/eco.log flow/eco.tcl
	$(STREAM_GDS)

# Insertion and skew of both trees on the extracted layout, one corner a session
clock-tree: $(BUILD)/final.odb
	status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner ODB=$(BUILD)/final.odb SPEF=$(BUILD)/final_$$corner.spef \
	    openroad -no_init -exit -log $(BUILD)/logs/clock_tree_$$corner.log checks/clock_tree.tcl || status=1; \
	done; \
	exit $$status
