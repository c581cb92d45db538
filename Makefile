# Vector issue cluster. The rules that run synthesis, layout and equivalence are in tools/flow.mk.
# GRADE picks the speed grade of the single-level targets (800mhz, or 1ghz); the sign-off and CI
# targets name both grades themselves.

BUILD ?= build
SIGNOFF_OUT ?= $(BUILD)/signoff
ECO ?= scan_quiet
RECOVERY ?= low_leakage
export BUILD CPUS ECO RECOVERY

level = $(MAKE) -f tools/flow.mk LEVEL=$(1)

include eco/eco.mk
include flow/grades/grade.mk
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

# Lock, design and bench checks of both levels, the frozen design, its ECO, the ECO's leakage
# recovery and the 1.0 GHz grade, as on every landing
CONFIGS := viq_tile viq_cluster viq_tile_$(ECO) viq_cluster_$(ECO)
RECOVERY_CONFIGS := viq_tile_$(RECOVERY) viq_cluster_$(RECOVERY)
FAST_CONFIGS := viq_tile_1ghz viq_cluster_1ghz

bench: eco-copy
	status=0; \
	for config in $(CONFIGS) $(RECOVERY_CONFIGS) $(FAST_CONFIGS); do \
	  signoff run signoff/$$config.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$config.bench || status=1; \
	done; \
	exit $$status

# Continuous integration: lock, design, bench, mutants and coverage of both levels and their ECO,
# lock and design of the ECO's leakage recovery, whose bench is the ECO's, and lock, design and
# bench of the 1.0 GHz grade, whose sources are the ECO's patched files; the
# tile of each grade through placement with its floorplan check and equivalence of the placed
# netlist with the RTL, the 1.0 GHz tile's SLVT share against its plan, the early constraint
# checks of both levels, the no-load check's cases, and the documents
CI_OUT ?= $(BUILD)/ci
export FLOW_HOME ?= /opt/orfs/flow
SLVT_PLAN_PCT ?= 20

.PHONY: ci ci-function ci-tile ci-tile-1ghz ci-early docs

ci: ci-function ci-tile ci-tile-1ghz ci-early no-load-cases docs
	@echo "ci: every step passed"

ci-function: eco-copy
	status=0; \
	for config in $(CONFIGS); do \
	  signoff run signoff/$$config.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_OUT)/$$config.function || status=1; \
	done; \
	for config in $(FAST_CONFIGS); do \
	  signoff run signoff/$$config.toml --only lock,design,bench -j 8 --out $(CI_OUT)/$$config.function || status=1; \
	done; \
	for config in $(RECOVERY_CONFIGS); do \
	  signoff run signoff/$$config.toml --only lock,design -j 8 --out $(CI_OUT)/$$config.function || status=1; \
	done; \
	exit $$status

ci-tile:
	+$(call level,viq_tile) place
	TILE_DEF=$(BUILD)/viq_tile/place/viq_tile.def openroad -exit tests/floorplan_check.tcl
	+$(call level,viq_tile) equiv

ci-tile-1ghz:
	+$(call level,viq_tile) GRADE=1ghz place
	TILE_DEF=$(BUILD)/viq_tile_1ghz/place/viq_tile.def openroad -exit tests/floorplan_check.tcl
	+$(call level,viq_tile) GRADE=1ghz equiv
	python3 tests/vt_share.py --top viq_tile --limit $(SLVT_PLAN_PCT) $(BUILD)/viq_tile_1ghz/place/viq_tile.v

ci-early:
	+$(call level,viq_tile) VIEWS_STAGE=place views
	+$(call level,viq_cluster) synth
	signoff run signoff/viq_tile.toml --early $(BUILD)/viq_tile/place/viq_tile.def --out $(CI_OUT)/viq_tile.early
	signoff run signoff/viq_cluster.toml --early $(BUILD)/viq_cluster/synth/viq_cluster.v --out $(CI_OUT)/viq_cluster.early

# Debian's python3-docutils serves the system Python, which need not be the python3 on PATH.
DOC_PYTHON ?= $(shell python3 -c 'import docutils' 2>/dev/null && echo python3 || echo /usr/bin/python3)

docs:
	$(DOC_PYTHON) tests/doc_check.py

# Sign-off of both levels of both grades from a clean checkout. The 0.8 GHz grade: the frozen
# design, its ECO and the ECO's leakage recovery to GDS, the sign-off command on all six, the
# project's own checks of the three sets of layouts, and the hand-off views and the tile model's
# accuracy on the released (recovered) layouts. The 1.0 GHz grade: both levels to GDS, the
# sign-off command on both, the same checks, views and model accuracy on its final layouts. Then
# the comparison of the two grades' abstracts, the grade report and the leakage report. Every
# step runs; the target fails if any of them failed.
# signoff-800mhz and signoff-1ghz run one grade's steps alone.
.PHONY: signoff signoff-800mhz signoff-1ghz layout-tile layout-cluster eco-tile eco-cluster
.PHONY: layout-tile-1ghz layout-cluster-1ghz power-sources-check virus-ir-check release-views-build
.PHONY: recovery-tile recovery-cluster leakage-report-build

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

# Leakage recovery on the ECO's layouts, the 0.8 GHz grade's release
recovery-tile: eco-tile
	+$(call level,viq_tile) $(RECOVERY) $(RECOVERY)-gds $(RECOVERY)-views

recovery-cluster: recovery-tile eco-cluster
	+$(call level,viq_cluster) $(RECOVERY) $(RECOVERY)-gds

# 1.0 GHz grade
layout-tile-1ghz:
	+$(call level,viq_tile) GRADE=1ghz final gds views

layout-cluster-1ghz: layout-tile-1ghz
	+$(call level,viq_cluster) GRADE=1ghz final gds

# The checks below read the layouts as built, and build nothing themselves.
# The committed bump feed points, which both grades share, must be those of the layouts just
# built; POWER_LAYOUTS names the cluster's layout folders under BUILD.
POWER_LAYOUTS ?= viq_cluster/final viq_cluster/$(ECO) viq_cluster/$(RECOVERY)
power-sources-check: SHELL := /bin/bash
power-sources-check:
	for layout in $(POWER_LAYOUTS); do \
	  python3 flow/viq_cluster/power_sources.py $(BUILD)/$$layout/viq_cluster.def | grep -v '^#' \
	    > $(BUILD)/$$layout/power_sources.toml || exit 1; \
	  grep -A1 '^\[power\]' signoff/viq_cluster.settings.toml | tail -1 \
	    | cmp -s - <(grep '^sources.VDD' $(BUILD)/$$layout/power_sources.toml) \
	    || { echo "signoff/viq_cluster.settings.toml holds other bump feed points than flow/viq_cluster/power_sources.py gives for $$layout"; exit 1; }; \
	done

# Drop of both levels together at 1.25 times the virus power, from the released layouts' runs;
# VIRUS_IR_CONFIGS names the tile's and the cluster's configurations.
VIRUS_IR_LIMIT_PCT ?= 3
VIRUS_IR_CONFIGS ?= viq_tile_$(RECOVERY) viq_cluster_$(RECOVERY)
virus-ir-check:
	python3 tests/virus_ir.py --limit $(VIRUS_IR_LIMIT_PCT) $(VIRUS_IR_CONFIGS:%=$(SIGNOFF_OUT)/%/report.json)

# Hand-off views of the released layouts, and the tile's models against flat timing on them:
# the views that the cluster's sign-off reads, and the delivered models. RELEASE_LAYOUT is the
# recovery's folder at 0.8 GHz and final at 1.0 GHz (GRADE=1ghz).
RELEASE_LAYOUT ?= $(RECOVERY)
release-views-build:
	+$(MAKE) handoff-views-tile handoff-views-cluster HANDOFF_LAYOUT=$(RELEASE_LAYOUT)
	+$(MAKE) -j2 model-accuracy CHECKS_LAYOUT=$(RELEASE_LAYOUT) CHECKS_THREADS=2
	+$(MAKE) -j2 model-accuracy CHECKS_LAYOUT=$(RELEASE_LAYOUT) CHECKS_THREADS=2 \
	  MODEL_VIEWS=$(HANDOFF)/viq_tile MODEL_ACCURACY_NAME=model_accuracy_handoff MODEL_ACCURACY_MODES=func \
	  HANDOFF_LAYOUT=$(RELEASE_LAYOUT)

# Abstracts of both grades, which must agree in size and pins so that either drops into the
# same place
LEF_COMPARE := $(SIGNOFF_OUT)/lef_compare
.PHONY: lef-compare-check grade-report-build
lef-compare-check:
	@mkdir -p $(LEF_COMPARE)
	status=0; \
	for level in viq_tile viq_cluster; do \
	  python3 tests/lef_compare.py $(BUILD)/handoff/$$level/$$level.lef $(BUILD)/handoff_1ghz/$$level/$$level.lef \
	    > $(LEF_COMPARE)/$$level.rpt 2>&1 || status=1; \
	  tail -1 $(LEF_COMPARE)/$$level.rpt; \
	done; \
	exit $$status

# Port-group slack, the loop's cells and area by kind of each level and grade, on the routed
# layouts
grade_report_dir := $(SIGNOFF_OUT)/grade_report
# grade_report_run and scan_tree_run are in tools/checks.mk.
grade-report-build:
	+$(MAKE) GRADE=800mhz $(BUILD)/grades/800mhz/viq_tile/func.sdc $(BUILD)/grades/800mhz/viq_cluster/func.sdc
	+$(MAKE) GRADE=1ghz $(BUILD)/grades/1ghz/viq_tile/func.sdc $(BUILD)/grades/1ghz/viq_cluster/func.sdc
	$(call grade_report_run,viq_tile,800mhz,viq_tile/$(RECOVERY))
	$(call grade_report_run,viq_tile,1ghz,viq_tile_1ghz/final)
	$(call grade_report_run,viq_cluster,800mhz,viq_cluster/$(RECOVERY))
	$(call grade_report_run,viq_cluster,1ghz,viq_cluster_1ghz/final)
	$(call scan_tree_run,viq_tile,800mhz,viq_tile/$(RECOVERY))
	$(call scan_tree_run,viq_tile,1ghz,viq_tile_1ghz/final)
	$(call scan_tree_run,viq_cluster,800mhz,viq_cluster/$(RECOVERY))
	$(call scan_tree_run,viq_cluster,1ghz,viq_cluster_1ghz/final)

# Leakage by level, corner and flavour of both grades' released layouts and of the ECO's layouts
# that the recovery starts from
LEAKAGE_OUT := $(SIGNOFF_OUT)/leakage
leakage_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
leakage_libs := $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT,\
  $(foreach lib,SEQ_$(vt)_$(corner)_nldm_220123.lib INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
    SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz AO_$(vt)_$(corner)_nldm_211120.lib.gz OA_$(vt)_$(corner)_nldm_211120.lib.gz,\
    --lib $(corner)=$(leakage_lib_dir)/asap7sc7p5t_$(lib))))
leakage_physical := --physical 'FILLER*' --physical 'TAPCELL*' --physical 'DECAP*'
# $(call leakage_run,NAME,TILE FOLDER,CLUSTER FOLDER)
define leakage_run
	python3 tests/leakage_report.py --name viq_tile --def $(BUILD)/$(2)/viq_tile.def $(leakage_libs) $(leakage_physical) \
	  > $(LEAKAGE_OUT)/viq_tile_$(1).rpt
	python3 tests/leakage_report.py --name viq_cluster --def $(BUILD)/$(3)/viq_cluster.def \
	  --block viq_tile=$(BUILD)/$(2)/viq_tile.def $(leakage_libs) $(leakage_physical) > $(LEAKAGE_OUT)/viq_cluster_$(1).rpt
	@grep '^total' $(LEAKAGE_OUT)/viq_cluster_$(1).rpt
endef
leakage-report-build:
	@mkdir -p $(LEAKAGE_OUT)
	$(call leakage_run,$(ECO),viq_tile/$(ECO),viq_cluster/$(ECO))
	$(call leakage_run,$(RECOVERY),viq_tile/$(RECOVERY),viq_cluster/$(RECOVERY))
	$(call leakage_run,1ghz,viq_tile_1ghz/final,viq_cluster_1ghz/final)

# Each step of the sign-off run writes its log and exit status to SIGNOFF_STEPS; the steps run
# three at a time, and the run fails afterwards if any step failed. The cluster's runs wait for
# the tile's of the same layout, whose PASS their levels check needs, so a cluster step made
# alone runs its tile's first.
SIGNOFF_JOBS ?= 6
SIGNOFF_STEPS := $(SIGNOFF_OUT)/steps
signoff_steps_800mhz := signoff-viq_tile signoff-viq_tile_$(ECO) checks-final checks-$(ECO) \
  signoff-viq_cluster signoff-viq_cluster_$(ECO) floorplan-final floorplan-$(ECO) power-sources \
  eco-paths signoff-viq_tile_$(RECOVERY) signoff-viq_cluster_$(RECOVERY) checks-$(RECOVERY) \
  floorplan-$(RECOVERY) release-views virus-ir
signoff_steps_1ghz := signoff-viq_tile_1ghz signoff-viq_cluster_1ghz checks-1ghz floorplan-1ghz \
  power-sources-1ghz release-views-1ghz virus-ir-1ghz
signoff_steps_both := lef-compare grade-report leakage-report
signoff_steps := $(signoff_steps_800mhz) $(signoff_steps_1ghz) $(signoff_steps_both)

# $(call signoff_step,STEP,COMMAND)
define signoff_step
@mkdir -p $(SIGNOFF_STEPS)
@echo "$(1): $(2) > $(SIGNOFF_STEPS)/$(1).log"
@{ $(2); } > $(SIGNOFF_STEPS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_STEPS)/$(1).status; tail -3 $(SIGNOFF_STEPS)/$(1).log
endef

.PHONY: signoff-steps-800mhz signoff-steps-1ghz signoff-steps $(signoff_steps)
$(CONFIGS:%=signoff-%) $(RECOVERY_CONFIGS:%=signoff-%) $(FAST_CONFIGS:%=signoff-%):
	$(call signoff_step,$@,signoff run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(@:signoff-%=%))
signoff-viq_cluster: signoff-viq_tile
signoff-viq_cluster_$(ECO): signoff-viq_tile_$(ECO)
signoff-viq_cluster_$(RECOVERY): signoff-viq_tile_$(RECOVERY)
signoff-viq_cluster_1ghz: signoff-viq_tile_1ghz
virus-ir: signoff-viq_tile_$(RECOVERY) signoff-viq_cluster_$(RECOVERY)
virus-ir-1ghz: signoff-viq_tile_1ghz signoff-viq_cluster_1ghz
lef-compare: release-views release-views-1ghz
grade-report: release-views release-views-1ghz
# The views' model accuracy reads the joined parasitics that the checks of the same layouts write.
release-views: checks-$(RECOVERY)
release-views-1ghz: checks-1ghz

# A phony target takes no pattern rule, so each step is named.
floorplan-final floorplan-$(ECO) floorplan-$(RECOVERY):
	$(call signoff_step,$@,TILE_DEF=$(BUILD)/viq_tile/$(@:floorplan-%=%)/viq_tile.def openroad -exit tests/floorplan_check.tcl \
	  && python3 tests/cluster_floorplan_check.py --def $(BUILD)/viq_cluster/$(@:floorplan-%=%)/viq_cluster.def)

checks-final checks-$(ECO) checks-$(RECOVERY):
	$(call signoff_step,$@,$(MAKE) checks CHECKS_LAYOUT=$(@:checks-%=%))

eco-paths:
	$(call signoff_step,$@,$(MAKE) eco-paths-tile eco-paths-cluster)

power-sources virus-ir release-views:
	$(call signoff_step,$@,$(MAKE) $@-$(if $(filter release-views,$@),build,check))

# 1.0 GHz grade
checks-1ghz:
	$(call signoff_step,$@,$(MAKE) checks GRADE=1ghz CHECKS_LAYOUT=final)

floorplan-1ghz:
	$(call signoff_step,$@,TILE_DEF=$(BUILD)/viq_tile_1ghz/final/viq_tile.def openroad -exit tests/floorplan_check.tcl \
	  && python3 tests/cluster_floorplan_check.py --def $(BUILD)/viq_cluster_1ghz/final/viq_cluster.def)

power-sources-1ghz:
	$(call signoff_step,$@,$(MAKE) power-sources-check POWER_LAYOUTS=viq_cluster_1ghz/final)

virus-ir-1ghz:
	$(call signoff_step,$@,$(MAKE) virus-ir-check VIRUS_IR_CONFIGS="viq_tile_1ghz viq_cluster_1ghz")

release-views-1ghz:
	$(call signoff_step,$@,$(MAKE) release-views-build GRADE=1ghz RELEASE_LAYOUT=final)

# Both grades
lef-compare grade-report leakage-report:
	$(call signoff_step,$@,$(MAKE) $@-$(if $(filter lef-compare,$@),check,build))

signoff-steps-800mhz: $(signoff_steps_800mhz)
signoff-steps-1ghz: $(signoff_steps_1ghz)
signoff-steps: $(signoff_steps)

# $(call signoff_verdict,STEPS)
define signoff_verdict
@failed=""; \
for step in $(1); do \
  test "$$(cat $(SIGNOFF_STEPS)/$$step.status 2>/dev/null)" = 0 || failed="$$failed $$step"; \
done; \
if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
echo "signoff: every step passed"
endef

signoff: recovery-cluster layout-cluster-1ghz
	rm -rf $(SIGNOFF_STEPS)
	+$(MAKE) -j3 signoff-steps
	$(call signoff_verdict,$(signoff_steps))

signoff-800mhz: recovery-cluster
	rm -rf $(SIGNOFF_STEPS)
	+$(MAKE) -j3 signoff-steps-800mhz
	$(call signoff_verdict,$(signoff_steps_800mhz))

signoff-1ghz: layout-cluster-1ghz
	rm -rf $(SIGNOFF_STEPS)
	+$(MAKE) -j3 signoff-steps-1ghz
	$(call signoff_verdict,$(signoff_steps_1ghz))

# Layout pictures of the released clusters of both grades, and of the places that the ECO rewired
# on M2 to M4 in the tile and at the top
.PHONY: picture
picture: recovery-cluster layout-cluster-1ghz
	klayout -zz -rd gds=$(BUILD)/viq_cluster/$(RECOVERY)/viq_cluster.gds -rd png=doc/images/viq_cluster.png \
	  -rd width=640 -r flow/lib/picture.py
	klayout -zz -rd gds=$(BUILD)/viq_cluster_1ghz/final/viq_cluster.gds -rd png=doc/images/viq_cluster_1ghz.png \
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

handoff-tile: recovery-tile
	+$(MAKE) handoff-views-tile

handoff-cluster: recovery-cluster handoff-tile
	+$(MAKE) handoff-views-cluster
