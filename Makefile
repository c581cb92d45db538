# Vector issue cluster. The rules that run synthesis, layout and equivalence are in tools/flow.mk.

BUILD ?= build
SIGNOFF_OUT ?= $(BUILD)/signoff
ECO ?= scan_quiet
export BUILD CPUS ECO

level = $(MAKE) -f tools/flow.mk LEVEL=$(1)

include tools/checks.mk
include eco/eco.mk

.PHONY: synth-tile synth-cluster place-tile place-cluster views-tile equiv-tile bench

synth-tile:
	+$(call level,viq_tile) synth

synth-cluster:
	+$(call level,viq_cluster) synth

place-tile:
	+$(call level,viq_tile) place

place-cluster:
	+$(call level,viq_cluster) place

views-tile:
	+$(call level,viq_tile) views

equiv-tile:
	+$(call level,viq_tile) equiv

# Lock, design and bench checks of both levels, the frozen design and its ECO, as on every landing
CONFIGS := viq_tile viq_cluster viq_tile_$(ECO) viq_cluster_$(ECO)

bench: eco-copy
	status=0; \
	for config in $(CONFIGS); do \
	  signoff run signoff/$$config.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$config.bench || status=1; \
	done; \
	exit $$status

# Continuous integration: lock, design, bench, mutants and coverage of both levels and their ECO;
# the tile through placement with its floorplan check, equivalence of the placed netlist with the
# RTL, the early constraint checks of both levels, and the documents
CI_OUT ?= $(BUILD)/ci
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: ci ci-function ci-tile ci-early docs

ci: ci-function ci-tile ci-early docs
	@echo "ci: every step passed"

ci-function: eco-copy
	status=0; \
	for config in $(CONFIGS); do \
	  signoff run signoff/$$config.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_OUT)/$$config.function || status=1; \
	done; \
	exit $$status

ci-tile:
	+$(call level,viq_tile) place
	TILE_DEF=$(BUILD)/viq_tile/place/viq_tile.def openroad -exit tests/floorplan_check.tcl
	+$(call level,viq_tile) equiv

ci-early:
	+$(call level,viq_tile) VIEWS_STAGE=place views
	+$(call level,viq_cluster) synth
	signoff run signoff/viq_tile.toml --early $(BUILD)/viq_tile/place/viq_tile.def --out $(CI_OUT)/viq_tile.early
	signoff run signoff/viq_cluster.toml --early $(BUILD)/viq_cluster/synth/viq_cluster.v --out $(CI_OUT)/viq_cluster.early

# Debian's python3-docutils serves the system Python, which need not be the python3 on PATH.
DOC_PYTHON ?= $(shell python3 -c 'import docutils' 2>/dev/null && echo python3 || echo /usr/bin/python3)

docs:
	$(DOC_PYTHON) tests/doc_check.py

# Sign-off of both levels from a clean checkout: the frozen design and its ECO to GDS, the
# sign-off command on all four, the project's own checks of both sets of layouts, and the
# hand-off views and the tile model's accuracy on the released (ECO) layouts. Every step runs;
# the target fails if any of them failed.
.PHONY: signoff layout-tile layout-cluster eco-tile eco-cluster power-sources-check virus-ir-check release-views-build

# Frozen design
layout-tile:
	+$(call level,viq_tile) final gds views

layout-cluster: layout-tile
	+$(call level,viq_cluster) final gds

# ECO on the frozen design's final layouts, with the patched RTL synthesized for equivalence
eco-tile: layout-tile
	+$(call level,viq_tile) eco eco-gds eco-views eco-synth

eco-cluster: eco-tile layout-cluster
	+$(call level,viq_cluster) eco eco-gds eco-synth

# The checks below read the layouts as built, and build nothing themselves.
# The committed bump feed points must be those of the layouts just built.
power-sources-check: SHELL := /bin/bash
power-sources-check:
	for layout in final $(ECO); do \
	  python3 flow/viq_cluster/power_sources.py $(BUILD)/viq_cluster/$$layout/viq_cluster.def | grep -v '^#' \
	    > $(BUILD)/viq_cluster/$$layout/power_sources.toml || exit 1; \
	  grep -A1 '^\[power\]' signoff/viq_cluster.settings.toml | tail -1 \
	    | cmp -s - <(grep '^sources.VDD' $(BUILD)/viq_cluster/$$layout/power_sources.toml) \
	    || { echo "signoff/viq_cluster.settings.toml holds other bump feed points than flow/viq_cluster/power_sources.py gives for $$layout"; exit 1; }; \
	done

# Drop of both levels together at 1.25 times the virus power, from the released layouts' runs
VIRUS_IR_LIMIT_PCT ?= 3
virus-ir-check:
	python3 tests/virus_ir.py --limit $(VIRUS_IR_LIMIT_PCT) $(SIGNOFF_OUT)/viq_tile_$(ECO)/report.json \
	  $(SIGNOFF_OUT)/viq_cluster_$(ECO)/report.json

# Hand-off views of the released layouts, and the tile model against flat timing on them
release-views-build:
	+$(MAKE) handoff-views-tile handoff-views-cluster
	+$(MAKE) -j2 model-accuracy CHECKS_LAYOUT=$(ECO) CHECKS_THREADS=2

# Each step of the sign-off run writes its log and exit status to SIGNOFF_STEPS; the steps run
# three at a time, and the run fails afterwards if any step failed. The cluster's runs wait for
# the tile's of the same layout, whose PASS their levels check needs, so a cluster step made
# alone runs its tile's first.
SIGNOFF_JOBS ?= 6
SIGNOFF_STEPS := $(SIGNOFF_OUT)/steps
signoff_steps := signoff-viq_tile signoff-viq_tile_$(ECO) checks-final checks-$(ECO) \
  signoff-viq_cluster signoff-viq_cluster_$(ECO) floorplan-final floorplan-$(ECO) power-sources \
  eco-paths release-views virus-ir

# $(call signoff_step,STEP,COMMAND)
define signoff_step
@mkdir -p $(SIGNOFF_STEPS)
@echo "$(1): $(2) > $(SIGNOFF_STEPS)/$(1).log"
@{ $(2); } > $(SIGNOFF_STEPS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_STEPS)/$(1).status; tail -3 $(SIGNOFF_STEPS)/$(1).log
endef

.PHONY: signoff-steps $(signoff_steps)
$(CONFIGS:%=signoff-%):
	$(call signoff_step,$@,signoff run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(@:signoff-%=%))
signoff-viq_cluster: signoff-viq_tile
signoff-viq_cluster_$(ECO): signoff-viq_tile_$(ECO)
virus-ir: signoff-viq_tile_$(ECO) signoff-viq_cluster_$(ECO)

# A phony target takes no pattern rule, so each step is named.
floorplan-final floorplan-$(ECO):
	$(call signoff_step,$@,TILE_DEF=$(BUILD)/viq_tile/$(@:floorplan-%=%)/viq_tile.def openroad -exit tests/floorplan_check.tcl \
	  && python3 tests/cluster_floorplan_check.py --def $(BUILD)/viq_cluster/$(@:floorplan-%=%)/viq_cluster.def)

checks-final checks-$(ECO):
	$(call signoff_step,$@,$(MAKE) checks CHECKS_LAYOUT=$(@:checks-%=%))

eco-paths:
	$(call signoff_step,$@,$(MAKE) eco-paths-tile eco-paths-cluster)

power-sources virus-ir release-views:
	$(call signoff_step,$@,$(MAKE) $@-$(if $(filter release-views,$@),build,check))

signoff-steps: $(signoff_steps)

signoff: eco-cluster
	rm -rf $(SIGNOFF_STEPS)
	+$(MAKE) -j3 signoff-steps
	@failed=""; \
	for step in $(signoff_steps); do \
	  test "$$(cat $(SIGNOFF_STEPS)/$$step.status 2>/dev/null)" = 0 || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Layout picture of the released cluster for the README, and of the places that the ECO rewired
# on M2 to M4 in the tile and at the top
.PHONY: picture
picture: eco-cluster
	klayout -zz -rd gds=$(BUILD)/viq_cluster/$(ECO)/viq_cluster.gds -rd png=doc/images/viq_cluster.png \
	  -rd width=640 -r flow/lib/picture.py
	klayout -zz -rd gds=$(BUILD)/viq_tile/$(ECO)/viq_tile.gds -rd png=doc/images/eco_tile_valid.png \
	  -rd width=480 -rd window=0,8,16,26 -rd layers=M2,M3,M4 -rd "marks=3.6,16.4,5.2,17.1;4.9,13.1,5.5,13.5" -r flow/lib/picture.py
	klayout -zz -rd gds=$(BUILD)/viq_cluster/$(ECO)/viq_cluster.gds -rd png=doc/images/eco_cluster_ready.png \
	  -rd width=640 -rd window=0,108,48,124 -rd layers=M2,M3,M4 -rd "marks=1.4,116.8,3.5,118.1;41.3,114.6,43.4,115.4" -r flow/lib/picture.py

# The project's own checks of both levels' layouts named by CHECKS_LAYOUT (final or the ECO's)
.PHONY: checks
checks: checks-tile checks-cluster

# Hand-off views of both levels, written from the released layouts into $(BUILD)/handoff
include tools/handoff.mk
.PHONY: handoff handoff-tile handoff-cluster

handoff: handoff-tile handoff-cluster

handoff-tile: eco-tile
	+$(MAKE) handoff-views-tile

handoff-cluster: eco-cluster handoff-tile
	+$(MAKE) handoff-views-cluster
