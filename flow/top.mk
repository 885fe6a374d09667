# Top level: partition abstracts, floorplan with grid, placement, then the
# stages of the partition flow from scan to GDS.
# Included by the root Makefile, or run alone: make -f flow/top.mk top

OPENROAD ?= openroad
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

FLOW_ROOT ?= build
export FLOW_ROOT
TOP_BUILD := $(FLOW_ROOT)/lmu_top
TOP_ABSTRACTS := $(FLOW_ROOT)/abstracts
TOP_PARTITIONS := lmu_out_lane lmu_inbound
TOP_CORNERS := SS TT FF

# Stage of the partitions that the abstracts come from. With views they are
# the routed partitions' own hand-off views. With 3_place or 2_floorplan
# they are written here from that checkpoint, so that the top can start
# before the partitions are routed, with no clock latency in them. With
# 5_grt they are the hand-off views written from the global-routed
# partitions, with their clock trees, but without a GDS.
TOP_PARTITION_STAGE ?= views
TOP_PARTITION_TARGET := $(or $(if $(filter 2_floorplan,$(TOP_PARTITION_STAGE)),floorplan), \
  $(if $(filter 3_place,$(TOP_PARTITION_STAGE)),place),$(if $(filter 5_grt,$(TOP_PARTITION_STAGE)),grt),views)

TOP_LEFS := $(TOP_PARTITIONS:%=$(TOP_ABSTRACTS)/%.lef)
TOP_SLOW_LIBS := $(TOP_PARTITIONS:%=$(TOP_ABSTRACTS)/%_SS.lib)
TOP_GDS := $(if $(filter views,$(TOP_PARTITION_STAGE)),$(TOP_PARTITIONS:%=$(TOP_ABSTRACTS)/%.gds))
TOP_ENV := LEVEL=lmu_top FLOW_BUILD=$(TOP_BUILD) FLOORPLAN_TCL=flow/top_floorplan.tcl PDN_TCL=flow/top_pdn.tcl PDN_DEPS=flow/top_strap_ends.tcl \
  EXTRA_LEFS="$(TOP_LEFS)" EXTRA_LIBS="$(TOP_SLOW_LIBS)" EXTRA_GDS="$(TOP_GDS)"

.PHONY: top top-partitions top-abstracts top-floorplan top-place top-report top-final top-tree top-views top-bumps

top: top-report top-final

# Partition checkpoints, by the partition flow
top-partitions:
	for level in $(TOP_PARTITIONS); do \
	  $(MAKE) -f flow/flow.mk LEVEL=$$level $(TOP_PARTITION_TARGET) || exit 1; \
	done

# Abstracts: LEF once, then one timing view per corner, each in a session of its own
top-abstracts: top-partitions
	$(MAKE) -f flow/top.mk $(TOP_LEFS)

ifeq ($(TOP_PARTITION_STAGE),views)
# Make takes only the first % of a prerequisite as the stem, so each
# partition's rule is written out.
define top_views_rule
$(TOP_ABSTRACTS)/$(1).lef: $(foreach view,.lef .gds .v $(TOP_CORNERS:%=_%.lib),$(FLOW_ROOT)/$(1)/views/$(1)$(view))
	@mkdir -p $(TOP_ABSTRACTS)
	cp $$^ $(TOP_ABSTRACTS)/
endef
$(foreach partition,$(TOP_PARTITIONS),$(eval $(call top_views_rule,$(partition))))
else ifeq ($(TOP_PARTITION_STAGE),5_grt)
$(TOP_ABSTRACTS)/%.lef: $(FLOW_ROOT)/%/5_grt.odb flow/top_early_views.tcl flow/views.tcl flow/top_libs.tcl
	@mkdir -p $(TOP_ABSTRACTS)/$*
	for corner in $(TOP_CORNERS); do \
	  LEVEL=$* CORNER=$$corner FLOW_BUILD=$(TOP_ABSTRACTS)/$* PARTITION_ODB=$< \
	  $(OPENROAD) -threads 2 -no_init -exit flow/top_early_views.tcl > $(TOP_ABSTRACTS)/$*_$$corner.log 2>&1 \
	  || { tail -20 $(TOP_ABSTRACTS)/$*_$$corner.log; exit 1; }; \
	done
	cp $(foreach view,.lef .v $(TOP_CORNERS:%=_%.lib),$(TOP_ABSTRACTS)/$*/views/$*$(view)) $(TOP_ABSTRACTS)/
else
$(TOP_ABSTRACTS)/%.lef: $(FLOW_ROOT)/%/$(TOP_PARTITION_STAGE).odb flow/top_abstract.tcl flow/top_libs.tcl
	@mkdir -p $(TOP_ABSTRACTS)
	for corner in $(TOP_CORNERS); do \
	  PARTITION=$* CORNER=$$corner ABSTRACT_DIR=$(TOP_ABSTRACTS) PARTITION_ODB=$< \
	  PARTITION_SDC=constraints/$*.flow.sdc \
	  $(OPENROAD) -threads 2 -no_init -exit flow/top_abstract.tcl > $(TOP_ABSTRACTS)/$*_$$corner.log 2>&1 \
	  || { tail -20 $(TOP_ABSTRACTS)/$*_$$corner.log; exit 1; }; \
	done
endif

# Synthesis, floorplan, taps and grid, by the partition flow with the top's scripts.
# Partition instances take no parameters, but the netlist writer can give
# a black box one from a surrounding generate loop, which the Verilog
# reader refuses; it is taken out between the two stages.
top-floorplan: top-abstracts
	$(MAKE) -f flow/flow.mk $(TOP_ENV) synth
	perl -0pi -e 's/(lmu_(?:inbound|out_lane)) #\(\s*\.\w+\([^)]*\)\s*\)/$$1/g' $(TOP_BUILD)/1_synth.v
	$(MAKE) -f flow/flow.mk $(TOP_ENV) floorplan

# Placement
top-place: top-floorplan
	$(MAKE) -f flow/top.mk $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb flow/top_place.tcl flow/top_port_cones.tcl flow/top_rc.tcl flow/top_trunk_rows.tcl flow/top_keepout.tcl flow/platform.tcl flow/settings.tcl \
  $(wildcard constraints/lmu_top*.sdc) $(TOP_SLOW_LIBS)
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(OPENROAD) -no_init -exit flow/top_place.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/3_place.log; exit 1; }
	@tail -3 $(TOP_BUILD)/3_place.timing.rpt
	@tail -1 $(TOP_BUILD)/3_place.grant.rpt

# Global route estimate and picture
top-report: top-place
	$(MAKE) -f flow/top.mk $(TOP_BUILD)/3_place.congestion.rpt $(TOP_BUILD)/place.png

$(TOP_BUILD)/3_place.congestion.rpt: $(TOP_BUILD)/3_place.odb flow/top_report.tcl
	$(TOP_ENV) $(OPENROAD) -no_init -exit flow/top_report.tcl > $(TOP_BUILD)/logs/3_place_route.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/3_place_route.log; exit 1; }
	@grep -A12 "Final congestion report" $(TOP_BUILD)/logs/3_place_route.log

# The routed partitions' own DEFs, where they exist, draw their cells and macros
TOP_PICTURE_DEFS := $(foreach partition,$(TOP_PARTITIONS),$(if $(wildcard $(FLOW_ROOT)/$(partition)/6_final.def),$(partition)=$(FLOW_ROOT)/$(partition)/6_final.def))

$(TOP_BUILD)/place.png: $(TOP_BUILD)/3_place.odb flow/picture.py
	LEVEL=lmu_top FLOW_BUILD=$(TOP_BUILD) $(OPENROAD) -no_init -exit flow/write_def.tcl > $(TOP_BUILD)/logs/3_place_def.log 2>&1
	EXTRA_LEFS="$(abspath $(TOP_LEFS))" PARTITION_DEFS="$(TOP_PICTURE_DEFS)" $(PYTHON) flow/picture.py $(TOP_BUILD)/3_place.def $@

# Scan, clock tree, routing, final database and GDS, by the partition flow
# with the top's own clock tree and global route. The top's placement is its
# own rule above, so that flow leaves it as it is.
TOP_STAGES := CTS_TCL=flow/top_cts.tcl GRT_TCL=flow/top_grt.tcl \
  CTS_DEPS="flow/top_rc.tcl flow/scan_reorder.tcl flow/top_hold.tcl flow/top_trunk_rows.tcl flow/top_keepout.tcl flow/top_clock_report.tcl flow/top_clock_tree.tcl" \
  GRT_DEPS="flow/top_rc.tcl flow/top_keepout.tcl flow/top_clock_report.tcl flow/top_clock_tree.tcl" \
  ROUTE_TCL=flow/top_route.tcl ROUTE_DEPS=flow/route.tcl

# TOP_FINAL_TARGET stops the chain earlier (grt, route) for a probe.
TOP_FINAL_TARGET ?= gds
top-final: top-place
	$(MAKE) -f flow/flow.mk $(TOP_ENV) $(TOP_STAGES) -o $(TOP_BUILD)/3_place.odb $(TOP_FINAL_TARGET)

# Bump map for sign-off's IR check, as the floorplan session wrote it. The
# copy in signoff/ is committed, since sign-off reads it from the checkout.
top-bumps: $(TOP_BUILD)/2_floorplan.odb
	cp $(TOP_BUILD)/bumps.toml signoff/lmu_top.bumps.toml

# Picture of the clock tree after the tree stage
top-tree: $(TOP_BUILD)/tree.png

$(TOP_BUILD)/tree.png: $(TOP_BUILD)/5_cts.odb flow/tree_edges.tcl flow/tree_picture.py
	LEVEL=lmu_top FLOW_BUILD=$(TOP_BUILD) TREE_EDGES=$(TOP_BUILD)/tree.edges \
	  $(OPENROAD) -no_init -exit flow/tree_edges.tcl > $(TOP_BUILD)/logs/tree_edges.log 2>&1
	$(PYTHON) flow/tree_picture.py $(TOP_BUILD)/tree.edges $@

# Hand-off views of the routed top: LEF, netlist and GDS. No timing model of
# the top is written. make -f flow/top.mk top-views FLOW_ROOT=build/b0 writes
# stepping B0's.
top-views: $(TOP_BUILD)/views/lmu_top.lef

$(TOP_BUILD)/views/lmu_top.lef: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds flow/top_views.tcl
	@mkdir -p $(TOP_BUILD)/logs
	LEVEL=lmu_top FLOW_BUILD=$(TOP_BUILD) $(OPENROAD) -threads 2 -no_init -exit flow/top_views.tcl > $(TOP_BUILD)/logs/7_views.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/7_views.log; exit 1; }
