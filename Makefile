# Milano-LMU: bench, protocol models, implementation flow and sign-off.
# The flow's stage rules are in flow/flow.mk (one level, LEVEL=...) and
# flow/top.mk (the top with its partitions).

SHELL := /bin/bash
LEVELS := lmu_out_lane lmu_inbound lmu_top
PARTITIONS := lmu_out_lane lmu_inbound
JOBS ?= 4
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: help ci bench early model place-all top signoff own-checks handoff handoff-case b0-src b0-bench b0-synth b0-eco b0-xor b0-xor-case b0-splice-case b0-stub-case

help:
	@echo "make ci                 the checks that CI runs (about 30 minutes)"
	@echo "make bench              signoff lock, design and bench on every level"
	@echo "make model              the Murphi protocol models (rumur, outside CI)"
	@echo "make -f flow/flow.mk LEVEL=lmu_out_lane place   one partition through placement"
	@echo "make top                both partitions, their abstracts and the top through placement"
	@echo "make signoff            every level to GDS, signoff on each, then the project's own checks"
	@echo "make own-checks         the project's own checks on the built levels"
	@echo "make handoff            every built level's views, parasitics, SDC and reports in build/handoff/RELEASE"
	@echo "make b0-src             stepping B0: the frozen sources copied to build/b0 and patched from eco/"
	@echo "make b0-bench           stepping B0: signoff lock, design and bench on the lane and the top"
	@echo "make b0-synth           stepping B0: the patched RTL of the lane and the top synthesized, for equivalence"
	@echo "make b0-eco LEVEL=...   stepping B0: spare rewiring on the routed A0 database, the rewired nets routed alone, final stage and GDS"
	@echo "make b0-xor             stepping B0: base layers and M1 of each changed level against A0"
	@echo "                        (B0_TOP_ROOT=DIR: b0-eco and b0-xor take the A0 top from DIR/lmu_top, DIR/abstracts)"
	@echo "make b0-splice-case     stepping B0: the lane's spliced wiring, spoilt twice, which the splice must refuse"
	@echo "make b0-stub-case       stepping B0: the top's spliced wiring without the A0 cuts of nets left without a load"

ci:
	bash scripts/ci.sh

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(JOBS) --out build/signoff/$$level.bench || exit 1; \
	done

model:
	bash model/run.sh

place-all:
	for level in $(PARTITIONS); do $(MAKE) -f flow/flow.mk LEVEL=$$level place check || exit 1; done

top:
	$(MAKE) -f flow/top.mk top

early: place-all top
	for level in $(PARTITIONS); do \
	  signoff run signoff/$$level.toml --early build/$$level/3_place.odb -j $(JOBS) --out build/signoff/$$level.early || exit 1; \
	done
	signoff run signoff/lmu_top.toml --early build/lmu_top/3_place.odb -j $(JOBS) --out build/signoff/lmu_top.early

# Every level to GDS, the partitions' views into the top, then sign-off on
# each level and the project's own checks. OPEN verdicts leave the listed
# misses in signoff/pending; any own check that fails stops the target.
signoff:
	for level in $(PARTITIONS); do $(MAKE) -f flow/flow.mk LEVEL=$$level gds views || exit 1; done
	$(MAKE) -f flow/top.mk top-final top-views
	@cmp -s build/lmu_top/bumps.toml signoff/lmu_top.bumps.toml || { \
	  echo "signoff/lmu_top.bumps.toml is not the floorplan's bump map: make -f flow/top.mk top-bumps, and commit it"; exit 1; }
	# Yosys 0.69 crashes in a worker thread when the mutant check reads the
	# flattened top (run top-17), as in CI.
	for level in $(LEVELS); do \
	  YOSYS_MAX_THREADS=1 signoff run signoff/$$level.toml -j $(JOBS) --out build/signoff/$$level || exit 1; \
	done
	$(MAKE) own-checks

own-checks:
	status=0; \
	for level in $(LEVELS); do \
	  LEVEL=$$level ODB=build/$$level/6_final.odb openroad -exit -no_init -threads 2 scripts/slvt_share.tcl || status=1; \
	  LEVEL=$$level ODB=build/$$level/4_dft.odb openroad -exit -no_init -threads 2 scripts/spares.tcl || status=1; \
	  scripts/scan_flush.sh $$level 6_final || status=1; \
	done; \
	for level in lmu_out_lane lmu_top; do \
	  LEVEL=$$level ODB=build/$$level/6_final.odb openroad -exit -no_init -threads 2 scripts/timing_reserve.tcl || status=1; \
	done; \
	openroad -exit -no_init -threads 2 scripts/floorplan_figures.tcl || status=1; \
	sta -no_init -exit scripts/flat_sta.tcl || status=1; \
	sta -no_init -exit scripts/shift_hold.tcl || status=1; \
	scripts/ir_sum.py || status=1; \
	scripts/xprop_sim.sh || status=1; \
	exit $$status

# Hand-off: the views, parasitics, constraints and timing reports of every
# level that has a final database, A0 and B0, with a manifest. It builds
# nothing, so FLOW_ROOT can point at another checkout's build folder.
FLOW_ROOT ?= build
SIGNOFF_ROOT ?= $(FLOW_ROOT)/signoff
RELEASE ?= $(shell git rev-parse --short HEAD)
HANDOFF_ROOT ?= build/handoff

handoff:
	python3 scripts/handoff.py --flow-root $(FLOW_ROOT) --signoff-root $(SIGNOFF_ROOT) --out $(HANDOFF_ROOT)/$(RELEASE)

# The collection must fail on a lane with two views missing and on an
# inbound sign-off run of another database.
HANDOFF_CASE := build/checks/cases/handoff

handoff-case:
	python3 tests/cases/handoff_broken.py $(HANDOFF_CASE)
	@if python3 scripts/handoff.py --flow-root $(HANDOFF_CASE) --out $(HANDOFF_CASE)/out > $(HANDOFF_CASE).log 2>&1; then \
	  cat $(HANDOFF_CASE).log; echo "handoff passed a broken build folder"; exit 1; fi
	@grep -E "lmu_out_lane: missing .*/lmu_out_lane_TT.lib$$" $(HANDOFF_CASE).log
	@grep -E "lmu_out_lane: missing .*/parasitics/FF.spef$$" $(HANDOFF_CASE).log
	@grep -E "lmu_inbound: the sign-off run .* was made on another database" $(HANDOFF_CASE).log
	@grep -E "^HANDOFF FAIL" $(HANDOFF_CASE).log
	@test ! -e $(HANDOFF_CASE)/out || { echo "handoff left a release folder behind"; exit 1; }

# Stepping B0: the frozen tree is copied and the patches in eco/ applied to
# the copy, so the A0 sources stay as they are. A patch that needs fuzz or
# does not apply stops the target.
B0_ROOT := build/b0
B0_PATCHES := $(sort $(wildcard eco/*.patch))
B0_LEVELS := lmu_out_lane lmu_top

b0-src:
	rm -rf $(B0_ROOT)/src $(B0_ROOT)/designs
	mkdir -p $(B0_ROOT)/src $(B0_ROOT)/designs
	cp -r rtl tb $(B0_ROOT)/src/
	for patch in $(B0_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(B0_ROOT)/src -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	for level in $(LEVELS); do \
	  python3 eco/b0_design.py designs/$$level.json $(B0_ROOT)/src > $(B0_ROOT)/designs/$$level.json || exit 1; \
	done

b0-bench: b0-src
	for level in $(B0_LEVELS); do \
	  signoff run signoff/$$level-b0.toml --only lock,design,bench -j $(JOBS) --out build/signoff/$$level-b0.bench || exit 1; \
	done

# The patched RTL through the flow's own synthesis, which reads rtl/ from
# the folder it runs in. Its netlist is what sign-off proves the B0 layout
# equivalent to.
b0-synth: b0-src
	ln -sfn $(CURDIR)/flow $(B0_ROOT)/src/flow
	for level in $(B0_LEVELS); do \
	  mkdir -p $(B0_ROOT)/$$level/logs; \
	  (cd $(B0_ROOT)/src && LEVEL=$$level FLOW_BUILD=$(CURDIR)/$(B0_ROOT)/$$level yosys -c flow/synth.tcl) \
	    > $(B0_ROOT)/$$level/logs/1_synth.log 2>&1 || { tail -20 $(B0_ROOT)/$$level/logs/1_synth.log; exit 1; }; \
	done

# B0 layout of one level: the spare rewiring on its routed A0 database, the
# rewired nets routed alone in a scratch session and spliced back, then the
# flow's final stage and GDS on the result in build/b0/LEVEL. The
# top takes the B0 lane's views (written here by make b0-eco
# LEVEL=lmu_out_lane) and the A0 inbound partition's.
# B0_TOP_ROOT is the folder that holds the A0 top (lmu_top/) and the
# abstracts it was built on (abstracts/), for a top built elsewhere
# (make b0-eco LEVEL=lmu_top B0_TOP_ROOT=build/top15root).
B0_TOP_ROOT ?= build
B0_A0_lmu_out_lane := build/lmu_out_lane
B0_A0_lmu_top := $(B0_TOP_ROOT)/lmu_top
B0_BUILD = $(B0_ROOT)/$(LEVEL)
B0_PLATFORM := $(FLOW_HOME)/platforms/asap7
B0_LEFS_lmu_top := $(B0_ROOT)/abstracts/lmu_out_lane.lef $(B0_TOP_ROOT)/abstracts/lmu_inbound.lef
B0_LIBS_lmu_top := $(B0_ROOT)/abstracts/lmu_out_lane_SS.lib $(B0_TOP_ROOT)/abstracts/lmu_inbound_SS.lib
B0_GDS_lmu_top := $(B0_ROOT)/abstracts/lmu_out_lane.gds $(B0_TOP_ROOT)/abstracts/lmu_inbound.gds
B0_THREADS ?= 3
# Each routing round keeps out the spots of the last splice's markers. On
# a0-pass14's lane the tie net's M2 and M3 corners met new A0 shapes in
# each of three rounds.
B0_ROUNDS ?= 6
# The lane's final stage reads its threshold-voltage round (flow/flow.mk,
# ECO_VT), so its B0 starts there.
B0_START_lmu_out_lane := $(B0_A0_lmu_out_lane)/5_vt.odb
B0_START_lmu_top := $(B0_A0_lmu_top)/5_eco.odb
B0_START ?= $(B0_START_$(LEVEL))
B0_ENV = LEVEL=$(LEVEL) FLOW_BUILD=$(B0_BUILD) FLOW_THREADS=$(B0_THREADS) B0_START=$(B0_START) \
  EXTRA_LEFS="$(B0_LEFS_$(LEVEL))" EXTRA_LIBS="$(B0_LIBS_$(LEVEL))"
B0_GDS_LEFS = $(B0_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(B0_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(B0_PLATFORM)/lef/fakeregfile_64x64.lef $(B0_LEFS_$(LEVEL))

b0-eco:
	@test -n "$(filter $(LEVEL),$(B0_LEVELS))" || { echo "LEVEL must be one of $(B0_LEVELS)"; exit 1; }
	@mkdir -p $(B0_BUILD)/logs
	$(B0_ENV) openroad -no_init -exit flow/eco_b0.tcl > $(B0_BUILD)/logs/5_eco.log 2>&1 || { tail -20 $(B0_BUILD)/logs/5_eco.log; exit 1; }
	if [ "$(B0_ROUTE)" != 0 ]; then \
	  rm -f $(B0_BUILD)/5_eco.keepouts $(B0_BUILD)/5_eco.stubs $(B0_BUILD)/5_eco.odb; \
	  for round in $$(seq $(B0_ROUNDS)); do \
	    $(B0_ENV) openroad -no_init -exit flow/eco_b0_route.tcl > $(B0_BUILD)/logs/5_eco_route_$$round.log 2>&1 || { tail -20 $(B0_BUILD)/logs/5_eco_route_$$round.log; exit 1; }; \
	    grep "stubbed in the next round" $(B0_BUILD)/logs/5_eco_route_$$round.log && continue; \
	    $(B0_ENV) openroad -no_init -exit flow/eco_b0_splice.tcl > $(B0_BUILD)/logs/5_eco_splice_$$round.log 2>&1 || { tail -20 $(B0_BUILD)/logs/5_eco_splice_$$round.log; exit 1; }; \
	    grep "^eco_b0_splice" $(B0_BUILD)/logs/5_eco_splice_$$round.log; \
	    test -f $(B0_BUILD)/5_eco.odb && break; \
	  done; \
	  test -f $(B0_BUILD)/5_eco.odb || { echo "eco_b0: markers on the rewired nets after $(B0_ROUNDS) routing rounds"; exit 1; }; \
	fi
	@cat $(B0_BUILD)/5_eco.rpt
	$(B0_ENV) openroad -no_init -exit flow/final.tcl > $(B0_BUILD)/logs/6_final.log 2>&1 || { tail -20 $(B0_BUILD)/logs/6_final.log; exit 1; }
	@head -6 $(B0_BUILD)/6_final.rpt
	klayout -zz -r flow/gds.py -rd design=$(LEVEL) -rd def_file=$(B0_BUILD)/6_final.def \
	  -rd tech_file=$(B0_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(B0_GDS_LEFS)" \
	  -rd cell_gds="$(foreach flavor,L R SL,$(B0_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)" \
	  -rd block_gds="$(B0_GDS_$(LEVEL))" -rd allow_empty="fakeregfile_.*" \
	  -rd out_file=$(B0_BUILD)/6_final.gds > $(B0_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(B0_BUILD)/logs/6_gds.log; exit 1; }
	if [ "$(LEVEL)" = lmu_out_lane ]; then \
	  for corner in SS TT FF; do \
	    CORNER=$$corner $(B0_ENV) openroad -threads 2 -no_init -exit flow/views.tcl > $(B0_BUILD)/logs/7_views_$$corner.log 2>&1 \
	    || { tail -20 $(B0_BUILD)/logs/7_views_$$corner.log; exit 1; }; \
	  done; \
	  mkdir -p $(B0_ROOT)/abstracts && cp $(B0_BUILD)/views/* $(B0_ROOT)/abstracts/; \
	fi

# Base layers and M1 of each changed level, A0 against B0, and the case
# on which the comparison must fail
b0-xor:
	$(foreach level,$(B0_LEVELS),$(PYTHON) scripts/gds_xor.py $(B0_A0_$(level))/6_final.gds $(B0_ROOT)/$(level)/6_final.gds &&) true

b0-xor-case:
	$(PYTHON) tests/cases/gds_xor_m1.py build/checks/cases/gds_xor
	@if $(PYTHON) scripts/gds_xor.py build/checks/cases/gds_xor/a0.gds build/checks/cases/gds_xor/b0.gds; then \
	  echo "gds_xor passed a B0 with an added M1 strap"; exit 1; fi

# The lane's routed B0 wiring with its V1 cuts moved off their places, which
# the splice must refuse (new cuts outside their pins, and an A0 cut gone
# whose enclosure stood out of its pin), and with the spare output's net
# laid over the tie net, on which it must find markers and write no
# database (both need make b0-eco LEVEL=lmu_out_lane first)
SPLICE_CASE := build/checks/cases/eco_b0_splice
b0-splice-case:
	rm -rf $(SPLICE_CASE)
	mkdir -p $(SPLICE_CASE)/cut $(SPLICE_CASE)/overlap
	for case in cut overlap; do \
	  ln -sfn $(CURDIR)/$(B0_ROOT)/lmu_out_lane/5_eco.rewired.odb $(SPLICE_CASE)/$$case/5_eco.rewired.odb; \
	done
	tclsh tests/cases/eco_b0_shifted_cut.tcl $(B0_ROOT)/lmu_out_lane/5_eco.routes $(SPLICE_CASE)/cut/5_eco.routes
	@if LEVEL=lmu_out_lane FLOW_BUILD=$(SPLICE_CASE)/cut openroad -no_init -exit flow/eco_b0_splice.tcl > $(SPLICE_CASE)/cut/splice.log 2>&1; then \
	  echo "eco_b0_splice passed V1 cuts moved off their pins"; exit 1; fi
	@grep -o "eco_b0_splice: M1 would change: [^;]*" $(SPLICE_CASE)/cut/splice.log || { tail -5 $(SPLICE_CASE)/cut/splice.log; exit 1; }
	@grep -o "A0's V1 cut at [^;]* removed with M1 outside its pin" $(SPLICE_CASE)/cut/splice.log || { tail -5 $(SPLICE_CASE)/cut/splice.log; exit 1; }
	tclsh tests/cases/eco_b0_overlap.tcl $(B0_ROOT)/lmu_out_lane/5_eco.routes $(SPLICE_CASE)/overlap/5_eco.routes
	LEVEL=lmu_out_lane FLOW_BUILD=$(SPLICE_CASE)/overlap openroad -no_init -exit flow/eco_b0_splice.tcl > $(SPLICE_CASE)/overlap/splice.log 2>&1 || { tail -5 $(SPLICE_CASE)/overlap/splice.log; exit 1; }
	@if [ -f $(SPLICE_CASE)/overlap/5_eco.odb ]; then echo "eco_b0_splice wrote a database with overlapping nets"; exit 1; fi
	@grep "markers on the spliced nets" $(SPLICE_CASE)/overlap/splice.log

# The top's routed B0 wiring without the stubs that keep the A0 V1 cuts of
# nets left without a load, which the splice must refuse (needs make b0-eco
# LEVEL=lmu_top first)
STUB_CASE := build/checks/cases/eco_b0_stub
b0-stub-case:
	rm -rf $(STUB_CASE)
	mkdir -p $(STUB_CASE)
	ln -sfn $(CURDIR)/$(B0_ROOT)/lmu_top/5_eco.rewired.odb $(STUB_CASE)/5_eco.rewired.odb
	tclsh tests/cases/eco_b0_dropped_stub.tcl $(B0_ROOT)/lmu_top/5_eco.routes $(STUB_CASE)/5_eco.routes
	@if LEVEL=lmu_top FLOW_BUILD=$(STUB_CASE) openroad -no_init -exit flow/eco_b0_splice.tcl > $(STUB_CASE)/splice.log 2>&1; then \
	  echo "eco_b0_splice passed a net without a load that lost its A0 cut"; exit 1; fi
	@grep -o "A0's V1 cut at [^;]* removed with M1 outside its pin" $(STUB_CASE)/splice.log || { tail -5 $(STUB_CASE)/splice.log; exit 1; }
