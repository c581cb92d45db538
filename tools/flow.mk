# Flow of one level: make -f tools/flow.mk LEVEL=viq_tile STAGE-NAME
#
# Variables
#   LEVEL          viq_tile or viq_cluster; flow/LEVEL/config.mk holds its settings
#   BUILD          build tree (build); a level writes BUILD/LEVEL/STAGE/
#   CPUS           cores that every tool run is pinned to with taskset, such as 8-11 (empty: none)
#   FLOW_HOME      OpenROAD-flow-scripts, which holds the ASAP7 platform
#   EQCHECK_STAGE  stage whose netlist eqcheck proves against the RTL (place; synth also serves)
#   VIEWS_STAGE    stage whose database the tile's views are written from (final; CI takes place)
#   ECO            the ECO on the frozen design, a folder of eco/ (scan_quiet)
#   GRADE          the speed grade, a pair of files in flow/grades/ (800mhz, the default, or
#                  1ghz); a grade writes BUILD/LEVEL<suffix>/, where the suffix is empty at
#                  800mhz and _1ghz at 1ghz. ECO targets belong to the 800mhz grade.
#
# Frozen design: synth, floorplan, place, cts, shift, route, repair, final; gds; views (tile);
# equiv. The shift stage repairs in scan shift mode behind the clock tree; the route stage ends
# after detailed routing; the repair stage repairs hold and limits on the extracted wires and
# fills; the final stage checks and writes the hand-off layout, and also reports shift-mode
# timing on the extracted wires (final/shift.rpt). The cluster's stages place and time the
# tile by the views of the tile's final layout.
#
# ECO: eco (layout), eco-gds, eco-views (tile), eco-synth, all in BUILD/LEVEL/ECO/. The ECO's
# layout stage runs eco/ECO/LEVEL.tcl on the frozen design's final database; eco-synth
# synthesizes the patched RTL in BUILD/eco/ECO/ (eco/eco.mk) for the equivalence checks. The
# cluster's ECO times the tile by the views of the tile's ECO layout, and its GDS holds the
# tile's ECO GDS.
#
# A layout stage runs as `laypnr -exit SCRIPT` from the project root with:
#   LEVEL, STAGE        the level and the stage
#   STAGE_IN            folder of the previous stage, holding LEVEL.odb and LEVEL.def
#   STAGE_OUT           folder into which the stage writes LEVEL.odb and LEVEL.def
#   SYNTH_NETLIST       the synthesized netlist
#   SDC_FILE            the grade's values and flow/LEVEL/func.sdc, joined in BUILD/grades/
#   SHIFT_SDC_FILE      the same for flow/LEVEL/shift.sdc, which the shift stage reads
#   PLATFORM_DIR, TECH_LEF, SC_LEFS
#   SLOW_LIB_FILES, FAST_LIB_FILES, TYPICAL_LIB_FILES
#   TILE_VIEWS          the tile's LEF and Liberty by corner (cluster stages)
#   THREADS and every other variable of config.mk
# The log of a stage is STAGE_OUT/LEVEL.log.
#
# Each stage keeps inputs.md5 beside its outputs: a hash of the contents of its scripts,
# constraints, settings and the previous stage's database. The file is rewritten only when
# the hash changes, and the stage runs again only when that file is newer than its database.
# A touched file therefore costs nothing, and a rerun that writes an identical database
# stops there.

ifeq ($(filter viq_tile viq_cluster,$(LEVEL)),)
$(error LEVEL must be viq_tile or viq_cluster)
endif

BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
CPUS ?=
EQCHECK_STAGE ?= place
VIEWS_STAGE ?= final
RECOVERY ?= low_leakage
RECOVERY_EXTRA_FLAVORS ?= RVT
include eco/eco.mk

# The grade's settings come after the level's, which they may override.
CONFIG := flow/$(LEVEL)/config.mk
include $(CONFIG)
CONFIG_VARS := $(filter-out THREADS,$(shell sed -n 's/^export \([A-Z_0-9]*\) .*/\1/p' $(CONFIG)))
include flow/grades/grade.mk
export GRADE

PIN := $(if $(CPUS),taskset -c $(CPUS))
BUILD_DIR := $(BUILD)/$(LEVEL)$(GRADE_SUFFIX)

.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan place cts shift route repair final views equiv tile-views gds
.PHONY: eco eco-gds eco-views eco-synth tile-eco-views
.PHONY: $(RECOVERY) $(RECOVERY)-gds $(RECOVERY)-views tile-recovery-views

# Platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
vt_tag = $(patsubst %VT,%,$(1))
flavor_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export SC_LEFS := $(call flavor_lefs,$(VT_FLAVORS))

# Libraries of one corner (SS, FF, TT) in every flavor; the first sets the units
lib_dir := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(call flavor_libs,$(1),$(VT_FLAVORS))
flavor_libs = $(foreach vt,$(2),\
  $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
export SLOW_LIB_FILES := $(strip $(call corner_libs,SS))
export FAST_LIB_FILES := $(strip $(call corner_libs,FF))
export TYPICAL_LIB_FILES := $(strip $(call corner_libs,TT))

# Design
DESIGN_JSON := $(grade_design.$(LEVEL))
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export LEVEL
export SDC_FILE := $(call grade_sdc,$(LEVEL),func)
export SHIFT_SDC_FILE := $(call grade_sdc,$(LEVEL),shift)
SDC_FILES := $(SDC_FILE) $(SHIFT_SDC_FILE)
export SYNTH_NETLIST := $(BUILD_DIR)/synth/$(LEVEL).v
ECO_DIR := $(BUILD_DIR)/$(ECO)
ECO_DESIGN_JSON := eco/$(ECO)/$(LEVEL).json
ECO_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))
ECO_NETLIST := $(ECO_DIR)/synth/$(LEVEL).v
VIEW_CORNERS := slow fast typical
FINAL_TILE_VIEWS := $(BUILD)/viq_tile$(GRADE_SUFFIX)/views
ECO_TILE_VIEWS := $(BUILD)/viq_tile/$(ECO)/views
view_files = $(1)/viq_tile.lef $(VIEW_CORNERS:%=$(1)/viq_tile_%.lib)

# $(call stamp,FILE,INPUT FILES,SETTINGS): write the hash of the inputs and settings into FILE if it changed
define stamp
@mkdir -p $(dir $(1))
@{ md5sum $(2); printf '%s\n' '$(3)'; } | md5sum > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# $(call run,LOG,COMMAND): run a tool into its log, and show the log's end if it fails
define run
@mkdir -p $(dir $(1))
@echo "$(2) > $(1)"
@$(PIN) $(2) > $(1) 2>&1 || { tail -40 $(1); exit 1; }
endef

config_settings = $(foreach name,$(CONFIG_VARS),$(name)=$($(name)))

# Synthesis of RTL into a folder: $(call synthesis,FOLDER,RTL FILES,DESIGN FILE,PREREQUISITES)
define synthesis
$(1)/inputs.md5: FORCE $(4) $(SDC_FILE)
	$$(call stamp,$$@,$(2) $(3) tools/synth.tcl $(SDC_FILE) $(CONFIG),$$(shell gatesyn --version) $$(config_settings))

$(1)/$(LEVEL).v: export SYNTH_OUT = $(1)
$(1)/$(LEVEL).v: export RTL_FILES := $(2)
$(1)/$(LEVEL).v: export LIB_FILES = $(SLOW_LIB_FILES)
$(1)/$(LEVEL).v: export SYNTH_BLACKBOXES ?=
$(1)/$(LEVEL).v: $(1)/inputs.md5
	rm -rf $(1)/stages
	$$(call run,$(1)/$(LEVEL).log,gatesyn tools/synth.tcl)
	@cat $(1)/summary.rpt
endef

synth: $(SYNTH_NETLIST)
eco-synth: $(ECO_NETLIST)
$(eval $(call synthesis,$(BUILD_DIR)/synth,$(RTL_FILES),$(DESIGN_JSON),$(GRADE_SOURCES)))
$(eval $(call synthesis,$(ECO_DIR)/synth,$(ECO_RTL_FILES),$(ECO_DESIGN_JSON),$(ECO_COPY)/applied eco-grade))

# Layout stages
STAGES := floorplan place cts shift route repair final
previous.floorplan := synth
previous.place := floorplan
previous.cts := place
previous.shift := cts
previous.route := shift
previous.repair := route
previous.final := repair
database.synth := $(SYNTH_NETLIST)
$(foreach stage,$(STAGES),$(eval database.$(stage) := $(BUILD_DIR)/$(stage)/$(LEVEL).odb))

# Scripts that a stage may source: the shared library and the level's own files beside the stages
# The recovery's scripts are inputs of its own stage alone.
stage_scripts := $(foreach name,$(STAGES) views $(RECOVERY),flow/$(LEVEL)/$(name).tcl) flow/lib/$(RECOVERY).tcl
helper_scripts := $(filter-out $(stage_scripts),$(wildcard flow/lib/*.tcl flow/$(LEVEL)/*.tcl))
level_inputs.viq_tile :=
level_inputs.viq_cluster := $(call view_files,$(FINAL_TILE_VIEWS))
level_depends.viq_cluster := tile-views
# The cluster's settings reach the tile's runs that it starts through the environment, so only
# the cluster's stamps take its pin list.
level_pin_list.viq_tile :=
level_pin_list.viq_cluster := $(PIN_LIST)
tile_views.viq_tile :=
tile_views.viq_cluster := $(FINAL_TILE_VIEWS)

define layout_stage
$(1): $(database.$(1))

$(BUILD_DIR)/$(1)/inputs.md5: FORCE $(database.$(previous.$(1))) $(level_depends.$(LEVEL)) $(SDC_FILES)
	$$(call stamp,$$@,$(database.$(previous.$(1))) flow/$(LEVEL)/$(1).tcl $(helper_scripts) $(SDC_FILES) $(CONFIG) $(level_inputs.$(LEVEL)) $(level_pin_list.$(LEVEL)),$$(shell laypnr --version) $$(config_settings))

$(database.$(1)): export STAGE = $(1)
$(database.$(1)): export STAGE_IN = $(BUILD_DIR)/$(previous.$(1))
$(database.$(1)): export STAGE_OUT = $(BUILD_DIR)/$(1)
$(database.$(1)): export TILE_VIEWS = $(tile_views.$(LEVEL))
$(database.$(1)): $(BUILD_DIR)/$(1)/inputs.md5
	$$(call run,$(BUILD_DIR)/$(1)/$(LEVEL).log,laypnr -threads $(THREADS) -exit flow/$(LEVEL)/$(1).tcl)
	@test -f $(BUILD_DIR)/$(1)/$(LEVEL).def || { echo "$(1) wrote no $(LEVEL).def"; exit 1; }
	$(after.$(1))
endef
after.final = $$(call run,$(BUILD_DIR)/final/shift.rpt,laypnr -threads $(THREADS) -exit flow/lib/shift_report.tcl)
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# ECO stage on the frozen design's final database. Its script and the ECO's own helpers are
# its inputs, with the frozen flow's scripts that it sources.
eco_database := $(ECO_DIR)/$(LEVEL).odb
eco_inputs.viq_tile :=
eco_inputs.viq_cluster := $(call view_files,$(ECO_TILE_VIEWS))
eco_depends.viq_tile :=
eco_depends.viq_cluster := tile-eco-views
eco_tile_views.viq_tile :=
eco_tile_views.viq_cluster := $(ECO_TILE_VIEWS)
eco: $(eco_database)

$(ECO_DIR)/inputs.md5: FORCE $(database.final) $(eco_depends.$(LEVEL)) $(SDC_FILES) eco-grade
	$(call stamp,$@,$(database.final) eco/$(ECO)/$(LEVEL).tcl $(wildcard eco/*.tcl) $(helper_scripts) $(SDC_FILES) $(CONFIG) $(eco_inputs.$(LEVEL)),$(shell laypnr --version) $(config_settings))

$(eco_database): export STAGE = $(ECO)
$(eco_database): export STAGE_IN = $(BUILD_DIR)/final
$(eco_database): export STAGE_OUT = $(ECO_DIR)
$(eco_database): export TILE_VIEWS = $(eco_tile_views.$(LEVEL))
$(eco_database): $(ECO_DIR)/inputs.md5
	$(call run,$(ECO_DIR)/$(LEVEL).log,laypnr -threads $(THREADS) -exit eco/$(ECO)/$(LEVEL).tcl)
	@test -f $(ECO_DIR)/$(LEVEL).def || { echo "$(ECO) wrote no $(LEVEL).def"; exit 1; }
	$(call run,$(ECO_DIR)/shift.rpt,laypnr -threads $(THREADS) -exit flow/lib/shift_report.tcl)

# Leakage recovery on the ECO's layout, in BUILD/LEVEL/RECOVERY/. The stage and every step that
# reads its layouts take RVT besides the level's own flavors, which synthesis and the other
# stages keep. The cluster's recovery times the tile by the views of the tile's recovered layout,
# against floors from a first session on the views of the tile's ECO layout (reference.txt).
# The tile's recovery reads the top's reference too, which gives each tile pin its budget.
RECOVERY_DIR := $(BUILD_DIR)/$(RECOVERY)
RECOVERY_FLAVORS := $(VT_FLAVORS) $(RECOVERY_EXTRA_FLAVORS)
RECOVERY_TILE_VIEWS := $(BUILD)/viq_tile/$(RECOVERY)/views
LEAKAGE_TABLE := $(BUILD)/leakage/cells.txt
leakage_flavors := LVT RVT SLVT
recovery_database := $(RECOVERY_DIR)/$(LEVEL).odb
recovery_inputs.viq_tile :=
recovery_inputs.viq_cluster := $(call view_files,$(RECOVERY_TILE_VIEWS))
recovery_depends.viq_tile :=
recovery_depends.viq_cluster := tile-recovery-views
recovery_tile_views.viq_tile :=
recovery_tile_views.viq_cluster := $(RECOVERY_TILE_VIEWS)
recovery_scripts := flow/$(LEVEL)/$(RECOVERY).tcl flow/lib/$(RECOVERY).tcl flow/handoff/chains.tcl flow/lib/extract.tcl
recovery_spares := eco/$(ECO)/$(LEVEL)_spares.txt
$(RECOVERY): $(recovery_database)

# Leakage of every kit cell by corner, which orders the swaps
$(LEAKAGE_TABLE): tests/leakage_report.py
	@mkdir -p $(dir $@)
	python3 tests/leakage_report.py --table $@ \
	  $(foreach corner,SS TT FF,$(foreach lib,$(call flavor_libs,$(corner),$(leakage_flavors)),--lib $(corner)=$(lib)))

# Reference figures of the ECO's layout, the top's on the tile's ECO views
recovery_env = STAGE=$(RECOVERY) STAGE_IN=$(ECO_DIR) STAGE_OUT=$(RECOVERY_DIR) \
  SLOW_LIB_FILES="$(strip $(call flavor_libs,SS,$(RECOVERY_FLAVORS)))" \
  TYPICAL_LIB_FILES="$(strip $(call flavor_libs,TT,$(RECOVERY_FLAVORS)))" \
  FAST_LIB_FILES="$(strip $(call flavor_libs,FF,$(RECOVERY_FLAVORS)))" \
  RECOVERY_LEFS="$(call flavor_lefs,$(RECOVERY_EXTRA_FLAVORS))" LEAKAGE_TABLE=$(LEAKAGE_TABLE) SPARE_LIST=$(recovery_spares)
$(RECOVERY_DIR)/reference.md5: FORCE $(eco_database) $(eco_depends.$(LEVEL)) $(SDC_FILES) $(LEAKAGE_TABLE) eco-grade
	$(call stamp,$@,$(eco_database) $(ECO_DIR)/$(LEVEL).spef $(recovery_scripts) $(recovery_spares) $(SDC_FILES) $(CONFIG) $(LEAKAGE_TABLE) $(eco_inputs.$(LEVEL)),$(shell laypnr --version) $(config_settings) $(RECOVERY_FLAVORS))

$(RECOVERY_DIR)/reference.txt: $(RECOVERY_DIR)/reference.md5
	$(call run,$(RECOVERY_DIR)/reference.log,env $(recovery_env) TILE_VIEWS=$(eco_tile_views.$(LEVEL)) \
	  RECOVERY_REFERENCE_OUT=$@ laypnr -threads $(THREADS) -exit flow/$(LEVEL)/$(RECOVERY).tcl)

.PHONY: $(RECOVERY)-reference
$(RECOVERY)-reference: $(RECOVERY_DIR)/reference.txt

# The tile's ports spend only the slack that the top's paths through the tiles' pins keep over
# the top's floor, from the top's reference figures.
top_reference := $(BUILD)/viq_cluster/$(RECOVERY)/reference.txt
recovery_budget.viq_tile := $(top_reference)
recovery_budget.viq_cluster :=
.PHONY: top-recovery-reference
top-recovery-reference:
	$(MAKE) -f tools/flow.mk LEVEL=viq_cluster BUILD=$(BUILD) ECO=$(ECO) RECOVERY=$(RECOVERY) $(RECOVERY)-reference
recovery_budget_depends.viq_tile := top-recovery-reference
recovery_budget_depends.viq_cluster :=

$(RECOVERY_DIR)/inputs.md5: FORCE $(RECOVERY_DIR)/reference.txt $(recovery_depends.$(LEVEL)) $(recovery_budget_depends.$(LEVEL))
	$(call stamp,$@,$(RECOVERY_DIR)/reference.txt $(recovery_budget.$(LEVEL)) $(recovery_scripts) $(recovery_inputs.$(LEVEL)),$(shell laypnr --version) $(config_settings) $(RECOVERY_FLAVORS))

$(recovery_database): $(RECOVERY_DIR)/inputs.md5
	$(call run,$(RECOVERY_DIR)/$(LEVEL).log,env $(recovery_env) TILE_VIEWS=$(recovery_tile_views.$(LEVEL)) \
	  RECOVERY_REFERENCE=$(RECOVERY_DIR)/reference.txt RECOVERY_BUDGET=$(recovery_budget.$(LEVEL)) \
	  laypnr -threads $(THREADS) -exit flow/$(LEVEL)/$(RECOVERY).tcl)
	@test -f $(RECOVERY_DIR)/$(LEVEL).def || { echo "$(RECOVERY) wrote no $(LEVEL).def"; exit 1; }
	@grep '^recovery: \(swapped\|own\)' $(RECOVERY_DIR)/$(LEVEL).log

tile-recovery-views:
	$(MAKE) -f tools/flow.mk LEVEL=viq_tile BUILD=$(BUILD) ECO=$(ECO) RECOVERY=$(RECOVERY) $(RECOVERY)-views

# ECO targets belong to the 0.8 GHz grade, whose final layouts the ECO starts from.
.PHONY: eco-grade
eco-grade:
	@test -z "$(GRADE_SUFFIX)" || { echo "the ECO $(ECO) applies to the 800mhz grade only, not to GRADE=$(GRADE)"; exit 1; }

# The cluster places the tile by its hand-off views, which the tile's own flow keeps up to date.
tile-views:
	$(MAKE) -f tools/flow.mk LEVEL=viq_tile BUILD=$(BUILD) ECO=$(ECO) GRADE=$(GRADE) views

tile-eco-views:
	$(MAKE) -f tools/flow.mk LEVEL=viq_tile BUILD=$(BUILD) ECO=$(ECO) eco-views

# Hand-off views, one session a corner, since a session with several corners gave the fast
# view the slow clock-to-output. The slow session also writes the abstract. Views of a routed
# layout read its extracted parasitics; those of a placed one estimate them.
# $(call views_rule,FOLDER,DATABASE FOLDER,FLAVORS)
define views_rule
$(1)/inputs.md5: FORCE $(2)/$(LEVEL).odb $(SDC_FILE)
	$$(call stamp,$$@,$(2)/$(LEVEL).odb flow/$(LEVEL)/views.tcl $(SDC_FILE) $(CONFIG),$$(shell laypnr --version) $$(config_settings))

$(1)/$(LEVEL)_slow.lib: export LIB_FILES = $(strip $(call flavor_libs,SS,$(3)))
$(1)/$(LEVEL)_fast.lib: export LIB_FILES = $(strip $(call flavor_libs,FF,$(3)))
$(1)/$(LEVEL)_typical.lib: export LIB_FILES = $(strip $(call flavor_libs,TT,$(3)))
$(1)/$(LEVEL)_%.lib: export VIEW_CORNER = $$*
$(1)/$(LEVEL)_%.lib: export STAGE_IN = $(2)
$(1)/$(LEVEL)_%.lib: export STAGE_OUT = $(1)
$(1)/$(LEVEL)_%.lib: export VIEW_SPEF = $(if $(filter place,$(notdir $(2))),,$(2)/$(LEVEL).spef)
$(1)/$(LEVEL)_%.lib: $(1)/inputs.md5
	$$(call run,$(1)/$(LEVEL)_$$*.log,laypnr -threads $(THREADS) -exit flow/$(LEVEL)/views.tcl)

$(1)/$(LEVEL).lef: $(1)/$(LEVEL)_slow.lib ;
endef

views: $(BUILD_DIR)/views/$(LEVEL).lef $(VIEW_CORNERS:%=$(BUILD_DIR)/views/$(LEVEL)_%.lib)
eco-views: $(ECO_DIR)/views/$(LEVEL).lef $(VIEW_CORNERS:%=$(ECO_DIR)/views/$(LEVEL)_%.lib)
$(RECOVERY)-views: $(RECOVERY_DIR)/views/$(LEVEL).lef $(VIEW_CORNERS:%=$(RECOVERY_DIR)/views/$(LEVEL)_%.lib)
$(eval $(call views_rule,$(RECOVERY_DIR)/views,$(RECOVERY_DIR),$(RECOVERY_FLAVORS)))
$(eval $(call views_rule,$(BUILD_DIR)/views,$(BUILD_DIR)/$(VIEWS_STAGE),$(VT_FLAVORS)))
$(eval $(call views_rule,$(ECO_DIR)/views,$(ECO_DIR),$(VT_FLAVORS)))

# Equivalence of the last netlist with the RTL. eqcheck refuses paths through a link and inputs
# in its working folder, so it runs in the real build folder with its inputs one folder below.
eqcheck_dir = $(shell mkdir -p $(BUILD_DIR) && cd $(BUILD_DIR) && pwd -P)/eqcheck
ifeq ($(EQCHECK_STAGE),synth)
eqcheck_netlist := $(SYNTH_NETLIST)
else
eqcheck_netlist := $(BUILD_DIR)/$(EQCHECK_STAGE)/$(LEVEL).v

$(eqcheck_netlist): export NETLIST_DB = $(database.$(EQCHECK_STAGE))
$(eqcheck_netlist): export NETLIST_OUT = $(eqcheck_netlist)
$(eqcheck_netlist): $(database.$(EQCHECK_STAGE))
	$(call run,$(BUILD_DIR)/$(EQCHECK_STAGE)/netlist.log,laypnr -exit tools/eqcheck/netlist.tcl)
endif

equiv: export LIB_FILES = $(SLOW_LIB_FILES)
equiv: export RTL_FILES := $(RTL_FILES)
equiv: export SYNTH_BLACKBOXES ?=
equiv: $(eqcheck_netlist) $(SYNTH_NETLIST)
	rm -rf $(eqcheck_dir)
	$(call run,$(eqcheck_dir)/prepare.log,tools/eqcheck/prepare.sh $(eqcheck_netlist) $(BUILD_DIR)/synth/stages $(eqcheck_dir))
	@echo "eqcheck --config job.yaml in $(eqcheck_dir)"
	@cd $(eqcheck_dir) && { $(PIN) eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -20 eqcheck.out; exit $$status; }

# GDS of a routed layout: the kit's cells, and at the cluster the tile's own GDS, streamed
# with KLayout. The technology file lists its LEFs relative to the DEF's folder.
# $(call gds_rule,FOLDER,TILE FOLDER,TILE VIEWS,FLAVORS)
define gds_rule
$(1)/$(LEVEL).gds: $(1)/$(LEVEL).odb $(if $(filter viq_cluster,$(LEVEL)),$(2)/viq_tile.gds)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(call flavor_lefs,$(4)) $(if $(filter viq_cluster,$(LEVEL)),$(3)/viq_tile.lef) \
	  --reference-dir $(1)
	$$(call run,$(1)/gds.log,klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(1)/$(LEVEL).def \
	  -rd in_files="$(call gds_cells,$(4)) $(if $(filter viq_cluster,$(LEVEL)),$(2)/viq_tile.gds)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)
endef
gds_cells = $(foreach vt,$(1),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

gds: $(BUILD_DIR)/final/$(LEVEL).gds
eco-gds: $(ECO_DIR)/$(LEVEL).gds
$(RECOVERY)-gds: $(RECOVERY_DIR)/$(LEVEL).gds
$(eval $(call gds_rule,$(BUILD_DIR)/final,$(BUILD)/viq_tile$(GRADE_SUFFIX)/final,$(FINAL_TILE_VIEWS),$(VT_FLAVORS)))
$(eval $(call gds_rule,$(ECO_DIR),$(BUILD)/viq_tile/$(ECO),$(ECO_TILE_VIEWS),$(VT_FLAVORS)))
$(eval $(call gds_rule,$(RECOVERY_DIR),$(BUILD)/viq_tile/$(RECOVERY),$(RECOVERY_TILE_VIEWS),$(RECOVERY_FLAVORS)))
