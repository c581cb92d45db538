# Flow of one level: make -f tools/flow.mk LEVEL=viq_tile STAGE-NAME
#
# Variables
#   LEVEL          viq_tile or viq_cluster; flow/LEVEL/config.mk holds its settings
#   BUILD          build tree (build); a level writes BUILD/LEVEL/STAGE/
#   CPUS           cores that every tool run is pinned to with taskset, such as 8-11 (empty: none)
#   FLOW_HOME      OpenROAD-flow-scripts, which holds the ASAP7 platform
#   EQCHECK_STAGE  stage whose netlist eqcheck proves against the RTL (place; synth also serves)
#   VIEWS_STAGE    stage whose database the tile's views are written from (final; CI takes place)
#   BASE_NETLIST   committed netlist that the layout starts from in place of a new synthesis
#                  (flow/LEVEL/base.v, the netlist of release 1.1, if there is one; empty: none)
#
# Stages: synth, floorplan, place, cts, shift, route, eco, final; views (tile); equiv.
# With a base netlist, synth copies it, and resynth synthesizes the RTL for the equivalence
# checks (without one, resynth synthesizes it a second time). The eco stage also writes the
# layout before its metal-only steps into eco/base/: the layout of the base release, which the
# cluster's stages up to eco place the tile by (base-views), and which sign-off's frozen check
# starts from.
# The shift stage repairs in scan shift mode behind the clock tree; the final stage also
# reports shift-mode timing on the extracted wires (final/shift.rpt). The route stage ends
# after detailed routing; every later change to the routed database is a step of eco.
# A layout stage runs as `laypnr -exit flow/LEVEL/STAGE.tcl` from the project root with:
#   LEVEL, STAGE        the level and the stage
#   STAGE_IN            folder of the previous stage, holding LEVEL.odb and LEVEL.def
#   STAGE_OUT           folder into which the stage writes LEVEL.odb and LEVEL.def
#   SYNTH_NETLIST       the synthesized netlist
#   SDC_FILE            flow/LEVEL/func.sdc; the shift stage reads flow/LEVEL/shift.sdc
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
BASE_NETLIST ?= $(wildcard flow/$(LEVEL)/base.v)

CONFIG := flow/$(LEVEL)/config.mk
include $(CONFIG)
CONFIG_VARS := $(filter-out THREADS,$(shell sed -n 's/^export \([A-Z_0-9]*\) .*/\1/p' $(CONFIG)))

PIN := $(if $(CPUS),taskset -c $(CPUS))
BUILD_DIR := $(BUILD)/$(LEVEL)

.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan place cts shift route eco final views equiv tile-views gds

# Platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
vt_tag = $(patsubst %VT,%,$(1))
export SC_LEFS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Libraries of one corner (SS, FF, TT) in every flavor; the first sets the units
lib_dir := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,$(VT_FLAVORS),\
  $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
export SLOW_LIB_FILES := $(strip $(call corner_libs,SS))
export FAST_LIB_FILES := $(strip $(call corner_libs,FF))
export TYPICAL_LIB_FILES := $(strip $(call corner_libs,TT))

# Design
design_json.viq_tile := designs/viq_tile.json
design_json.viq_cluster := design.json
DESIGN_JSON := $(design_json.$(LEVEL))
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export LEVEL
export SDC_FILE := flow/$(LEVEL)/func.sdc
export SYNTH_NETLIST := $(BUILD_DIR)/synth/$(LEVEL).v
RESYNTH_NETLIST := $(BUILD_DIR)/resynth/$(LEVEL).v
VIEW_CORNERS := slow fast typical
# The cluster places the tile by the views of the tile's base layout, and its final stage
# times it by the views of the tile's final layout.
FINAL_TILE_VIEWS := $(BUILD)/viq_tile/views
BASE_TILE_VIEWS := $(BUILD)/viq_tile/base_views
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

# Synthesis of the RTL into a folder: $(call synthesis,FOLDER)
define synthesis
$(BUILD_DIR)/$(1)/inputs.md5: FORCE
	$$(call stamp,$$@,$(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl $(SDC_FILE) $(CONFIG),$$(shell gatesyn --version) $$(config_settings))

$(BUILD_DIR)/$(1)/$(LEVEL).v: export SYNTH_OUT = $(BUILD_DIR)/$(1)
$(BUILD_DIR)/$(1)/$(LEVEL).v: export RTL_FILES := $(RTL_FILES)
$(BUILD_DIR)/$(1)/$(LEVEL).v: export LIB_FILES = $(SLOW_LIB_FILES)
$(BUILD_DIR)/$(1)/$(LEVEL).v: export SYNTH_BLACKBOXES ?=
$(BUILD_DIR)/$(1)/$(LEVEL).v: $(BUILD_DIR)/$(1)/inputs.md5
	rm -rf $(BUILD_DIR)/$(1)/stages
	$$(call run,$(BUILD_DIR)/$(1)/$(LEVEL).log,gatesyn tools/synth.tcl)
	@cat $(BUILD_DIR)/$(1)/summary.rpt
endef

.PHONY: resynth
synth: $(SYNTH_NETLIST)
resynth: $(RESYNTH_NETLIST)
$(eval $(call synthesis,resynth))

ifeq ($(BASE_NETLIST),)
$(eval $(call synthesis,synth))
else
$(BUILD_DIR)/synth/inputs.md5: FORCE
	$(call stamp,$@,$(BASE_NETLIST),base netlist)

$(SYNTH_NETLIST): $(BUILD_DIR)/synth/inputs.md5
	cp $(BASE_NETLIST) $@
endif

# Layout stages
STAGES := floorplan place cts shift route eco final
previous.floorplan := synth
previous.place := floorplan
previous.cts := place
previous.shift := cts
previous.route := shift
previous.eco := route
previous.final := eco
database.synth := $(SYNTH_NETLIST)
$(foreach stage,$(STAGES),$(eval database.$(stage) := $(BUILD_DIR)/$(stage)/$(LEVEL).odb))

# Scripts that a stage may source: the shared library and the level's own files beside the stages
stage_scripts := $(foreach name,$(STAGES) views,flow/$(LEVEL)/$(name).tcl)
helper_scripts := $(filter-out $(stage_scripts),$(wildcard flow/lib/*.tcl flow/$(LEVEL)/*.tcl))
level_inputs.viq_tile :=
level_inputs.viq_cluster := $(call view_files,$(BASE_TILE_VIEWS))
level_depends.viq_cluster := tile-base-views
# The eco stage's metal-only steps are inputs of that stage alone.
level_inputs.eco := $(wildcard flow/lib/eco/*.tcl flow/$(LEVEL)/eco/*.tcl)
# A stage's TILE_VIEWS goes on its command line: a target's exported variable would also
# reach the stages that make builds for it.
stage_tile_views = $(if $(filter final,$(1)),$(FINAL_TILE_VIEWS),$(BASE_TILE_VIEWS))
ifeq ($(LEVEL),viq_cluster)
level_inputs.final := $(call view_files,$(FINAL_TILE_VIEWS))
level_depends.final := tile-views
endif

define layout_stage
$(1): $(database.$(1))

$(BUILD_DIR)/$(1)/inputs.md5: FORCE $(database.$(previous.$(1))) $(level_depends.$(LEVEL)) $(level_depends.$(1))
	$$(call stamp,$$@,$(database.$(previous.$(1))) flow/$(LEVEL)/$(1).tcl $(helper_scripts) $(wildcard flow/$(LEVEL)/*.sdc) $(CONFIG) $(level_inputs.$(LEVEL)) $(level_inputs.$(1)),$$(shell laypnr --version) $$(config_settings))

$(database.$(1)): export STAGE = $(1)
$(database.$(1)): export STAGE_IN = $(BUILD_DIR)/$(previous.$(1))
$(database.$(1)): export STAGE_OUT = $(BUILD_DIR)/$(1)
$(database.$(1)): $(BUILD_DIR)/$(1)/inputs.md5
	$$(call run,$(BUILD_DIR)/$(1)/$(LEVEL).log,env TILE_VIEWS=$(call stage_tile_views,$(1)) laypnr -threads $(THREADS) -exit flow/$(LEVEL)/$(1).tcl)
	@test -f $(BUILD_DIR)/$(1)/$(LEVEL).def || { echo "$(1) wrote no $(LEVEL).def"; exit 1; }
	$(after.$(1))
endef
after.final = $$(call run,$(BUILD_DIR)/final/shift.rpt,env TILE_VIEWS=$(FINAL_TILE_VIEWS) laypnr -threads $(THREADS) -exit flow/lib/shift_report.tcl)
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# The cluster places the tile by its hand-off views, which the tile's own flow keeps up to date.
.PHONY: tile-base-views base-views
tile-views:
	$(MAKE) -f tools/flow.mk LEVEL=viq_tile BUILD=$(BUILD) views

tile-base-views:
	$(MAKE) -f tools/flow.mk LEVEL=viq_tile BUILD=$(BUILD) base-views

# Hand-off views, one session a corner, since a session with several corners gave the fast
# view the slow clock-to-output. The slow session also writes the abstract.
# $(call views_rule,FOLDER,DATABASE FOLDER): views of the database in the second folder
define views_rule
$(BUILD_DIR)/$(1)/inputs.md5: FORCE $(2)/$(LEVEL).odb
	$$(call stamp,$$@,$(2)/$(LEVEL).odb flow/$(LEVEL)/views.tcl $(SDC_FILE) $(CONFIG),$$(shell laypnr --version) $$(config_settings))

$(BUILD_DIR)/$(1)/$(LEVEL)_slow.lib: export LIB_FILES = $(SLOW_LIB_FILES)
$(BUILD_DIR)/$(1)/$(LEVEL)_fast.lib: export LIB_FILES = $(FAST_LIB_FILES)
$(BUILD_DIR)/$(1)/$(LEVEL)_typical.lib: export LIB_FILES = $(TYPICAL_LIB_FILES)
$(BUILD_DIR)/$(1)/$(LEVEL)_%.lib: export VIEW_CORNER = $$*
$(BUILD_DIR)/$(1)/$(LEVEL)_%.lib: export STAGE_IN = $(2)
$(BUILD_DIR)/$(1)/$(LEVEL)_%.lib: export STAGE_OUT = $(BUILD_DIR)/$(1)
$(BUILD_DIR)/$(1)/$(LEVEL)_%.lib: $(BUILD_DIR)/$(1)/inputs.md5
	$$(call run,$(BUILD_DIR)/$(1)/$(LEVEL)_$$*.log,laypnr -threads $(THREADS) -exit flow/$(LEVEL)/views.tcl)

$(BUILD_DIR)/$(1)/$(LEVEL).lef: $(BUILD_DIR)/$(1)/$(LEVEL)_slow.lib ;
endef

views: $(BUILD_DIR)/views/$(LEVEL).lef $(VIEW_CORNERS:%=$(BUILD_DIR)/views/$(LEVEL)_%.lib)
base-views: $(BUILD_DIR)/base_views/$(LEVEL).lef $(VIEW_CORNERS:%=$(BUILD_DIR)/base_views/$(LEVEL)_%.lib)
$(eval $(call views_rule,views,$(BUILD_DIR)/$(VIEWS_STAGE)))
$(eval $(call views_rule,base_views,$(BUILD_DIR)/eco/base))

# The base layout is written by the eco stage.
$(BUILD_DIR)/eco/base/$(LEVEL).odb: $(database.eco) ;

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
equiv: $(eqcheck_netlist) $(RESYNTH_NETLIST)
	rm -rf $(eqcheck_dir)
	$(call run,$(eqcheck_dir)/prepare.log,tools/eqcheck/prepare.sh $(eqcheck_netlist) $(BUILD_DIR)/resynth/stages $(eqcheck_dir))
	@echo "eqcheck --config job.yaml in $(eqcheck_dir)"
	@cd $(eqcheck_dir) && { $(PIN) eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -20 eqcheck.out; exit $$status; }

# GDS of the final layout: the kit's cells, and at the cluster the tile's own GDS, streamed
# with KLayout. The technology file lists its LEFs relative to the DEF's folder.
gds_lefs.viq_tile := $(TECH_LEF) $(SC_LEFS)
gds_lefs.viq_cluster := $(TECH_LEF) $(SC_LEFS) $(FINAL_TILE_VIEWS)/viq_tile.lef
gds_cells.viq_tile := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
gds_cells.viq_cluster := $(gds_cells.viq_tile) $(BUILD)/viq_tile/final/viq_tile.gds

gds: $(BUILD_DIR)/final/$(LEVEL).gds

$(BUILD_DIR)/final/$(LEVEL).gds: $(database.final)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/final/klayout.lyt --lef-files $(gds_lefs.$(LEVEL)) --reference-dir $(BUILD_DIR)/final
	$(call run,$(BUILD_DIR)/final/gds.log,klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD_DIR)/final/$(LEVEL).def \
	  -rd in_files="$(gds_cells.$(LEVEL))" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/final/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)
