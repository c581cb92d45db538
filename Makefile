# Vector issue cluster. The rules that run synthesis, layout and equivalence are in tools/flow.mk.

BUILD ?= build
SIGNOFF_OUT ?= $(BUILD)/signoff
export BUILD CPUS

level = $(MAKE) -f tools/flow.mk LEVEL=$(1)

include tools/checks.mk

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

# Lock, design and bench checks of both levels, as on every landing
bench:
	status=0; \
	for level in viq_tile viq_cluster; do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$level.bench || status=1; \
	done; \
	exit $$status

# Continuous integration: lock, design, bench, mutants and coverage at both levels; the tile through
# placement with its floorplan check, equivalence of the placed netlist with the RTL,
# the early constraint checks of both levels, and the documents
CI_OUT ?= $(BUILD)/ci
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: ci ci-function ci-tile ci-early docs

ci: ci-function ci-tile ci-early docs
	@echo "ci: every step passed"

ci-function:
	status=0; \
	for level in viq_tile viq_cluster; do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_OUT)/$$level.function || status=1; \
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

# Sign-off of both levels from a clean checkout: each level to GDS, the sign-off command,
# and the project's own checks. Every step runs; the target fails if any of them failed.
.PHONY: signoff layout-tile layout-cluster power-sources

# Each level's layout starts from its committed base netlist; resynth is the RTL's own
# synthesis, which sign-off's equivalence check compares the final netlist with.
layout-tile:
	+$(call level,viq_tile) final gds views resynth

layout-cluster: layout-tile
	+$(call level,viq_cluster) final gds resynth

# The committed bump feed points must be those of the layout just built.
power-sources: SHELL := /bin/bash
power-sources: layout-cluster
	python3 flow/viq_cluster/power_sources.py $(BUILD)/viq_cluster/final/viq_cluster.def | grep -v '^#' > $(BUILD)/viq_cluster/final/power_sources.toml
	grep -A1 '^\[power\]' signoff/viq_cluster.toml | tail -1 | cmp -s - <(grep '^sources.VDD' $(BUILD)/viq_cluster/final/power_sources.toml) \
	  || { echo "signoff/viq_cluster.toml holds other bump feed points than flow/viq_cluster/power_sources.py gives"; exit 1; }

signoff: SHELL := /bin/bash
signoff: layout-cluster
	status=0; \
	signoff run signoff/viq_tile.toml -j 8 --out $(SIGNOFF_OUT)/viq_tile || status=1; \
	signoff run signoff/viq_cluster.toml -j 8 --out $(SIGNOFF_OUT)/viq_cluster || status=1; \
	$(MAKE) power-sources || status=1; \
	TILE_DEF=$(BUILD)/viq_tile/final/viq_tile.def openroad -exit tests/floorplan_check.tcl || status=1; \
	python3 tests/cluster_floorplan_check.py --def $(BUILD)/viq_cluster/final/viq_cluster.def || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# Layout picture of the routed cluster for the README, and of the places that release 1.2's
# metal-only ECO rewired in the tile and at the top
.PHONY: picture
picture: layout-cluster
	klayout -zz -rd gds=$(BUILD)/viq_cluster/final/viq_cluster.gds -rd png=doc/images/viq_cluster.png \
	  -rd width=640 -r flow/lib/picture.py
	klayout -zz -rd gds=$(BUILD)/viq_tile/final/viq_tile.gds -rd png=doc/images/eco_tile_valid.png \
	  -rd width=480 -rd window=0,8,16,26 -rd layers=M2,M3,M4 -rd "marks=3.6,16.4,5.2,17.1;4.9,13.1,5.5,13.5" -r flow/lib/picture.py
	klayout -zz -rd gds=$(BUILD)/viq_cluster/final/viq_cluster.gds -rd png=doc/images/eco_cluster_ready.png \
	  -rd width=640 -rd window=0,108,48,124 -rd layers=M2,M3,M4 -rd "marks=1.4,116.8,3.5,118.1;41.3,114.6,43.4,115.4" -r flow/lib/picture.py

# The project's own checks of both levels' final layouts
.PHONY: checks
checks: checks-tile checks-cluster

# Hand-off views of both levels, written from the final layouts into $(BUILD)/handoff
include tools/handoff.mk
.PHONY: handoff handoff-tile handoff-cluster

handoff: handoff-tile handoff-cluster

handoff-tile: layout-tile
	+$(MAKE) handoff-views-tile

handoff-cluster: layout-cluster handoff-tile
	+$(MAKE) handoff-views-cluster
