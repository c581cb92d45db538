# Hand-off views of both levels, written from the released layouts into
# $(BUILD)/handoff<grade suffix>/LEVEL/. HANDOFF_LAYOUT names them: the leakage recovery's folder
# (the 0.8 GHz grade's release), the ECO's, or final for the frozen design and for the 1.0 GHz
# grade (GRADE=1ghz).
# Included by the root Makefile after tools/checks.mk, whose library lists it takes.
#
# Views of one level: handoff-views-tile, handoff-views-cluster (the layouts as they stand).
# One kind at both levels: handoff-sdc, handoff-lib, handoff-spef, handoff-lef, handoff-netlist,
# handoff-gds. Each level's work/ folder keeps the logs, the slack comparison of the stand-alone
# SDC with the project's, and the abstract and GDS checks.

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
HANDOFF ?= $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_THREADS ?= 3
HANDOFF_LAYOUT ?= $(RECOVERY)

handoff_pin := $(if $(CPUS),taskset -c $(CPUS))

# A session that fails leaves no view behind.
.DELETE_ON_ERROR:
handoff_tile_views.viq_tile :=
handoff_tile_views.viq_cluster := $(checks_tile_views.$(HANDOFF_LAYOUT))
handoff_tile_chains.viq_tile :=
handoff_tile_chains.viq_cluster := $(HANDOFF)/viq_tile/viq_tile_chains.txt
handoff_corners := slow fast typical
handoff_modes := func shift

# $(call handoff_env,LEVEL): settings of every hand-off script
handoff_dir = $(BUILD)/$(1)$(GRADE_SUFFIX)/$(HANDOFF_LAYOUT)
handoff_env = LEVEL=$(1) LAYOUT=$(call handoff_dir,$(1))/$(1) THREADS=$(HANDOFF_THREADS) \
  PLATFORM_DIR=$(checks_platform) TILE_VIEWS=$(handoff_tile_views.$(1)) \
  SLOW_LIB_FILES="$(call checks_libs,$(1),SS)" FAST_LIB_FILES="$(call checks_libs,$(1),FF)" \
  TYPICAL_LIB_FILES="$(call checks_libs,$(1),TT)"

# $(call handoff_run,LEVEL,LOG,SCRIPT,SETTINGS): one laypnr session into its log
define handoff_run
@mkdir -p $(HANDOFF)/$(1)/work
@echo "laypnr $(3) > $(2)"
@$(4) $(call handoff_env,$(1)) $(handoff_pin) laypnr -threads $(HANDOFF_THREADS) -exit $(3) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }
endef

# $(call handoff_level,LEVEL)
define handoff_level
handoff_inputs.$(1) := $(call handoff_dir,$(1))/$(1).odb $(call handoff_dir,$(1))/$(1).spef flow/handoff/common.tcl \
  $(if $(handoff_tile_views.$(1)),$(handoff_corners:%=$(handoff_tile_views.$(1))/viq_tile_%.lib))
handoff_sdc.$(1) := $(handoff_modes:%=$(HANDOFF)/$(1)/$(1)_%.sdc)
handoff_lib.$(1) := $(handoff_corners:%=$(HANDOFF)/$(1)/$(1)_%.lib)
handoff_spef.$(1) := $(HANDOFF)/$(1)/$(1).spef
handoff_layout.$(1) := $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_chains.txt
handoff_checks.$(1) := $(handoff_modes:%=$(HANDOFF)/$(1)/work/sdc_check_%.rpt) $(HANDOFF)/$(1)/work/lef_check.rpt

# Stand-alone constraints, one file a mode
$(HANDOFF)/$(1)/$(1)_%.sdc: $(GRADE_SDC_DIR)/$(1)/%.sdc flow/handoff/sdc.tcl $$(handoff_inputs.$(1))
	$$(call handoff_run,$(1),$(HANDOFF)/$(1)/work/sdc_$$*.log,flow/handoff/sdc.tcl,MODE=$$* SIGNOFF_MODE=$$* SDC_FILE=$$< OUT=$$@)

# Slack under the project's SDC and under the stand-alone file, each in a fresh session; they must agree
$(HANDOFF)/$(1)/work/sdc_check_%.rpt: $(HANDOFF)/$(1)/$(1)_%.sdc $(GRADE_SDC_DIR)/$(1)/%.sdc flow/handoff/slack.tcl
	$$(call handoff_run,$(1),$(HANDOFF)/$(1)/work/slack_$$*_project.log,flow/handoff/slack.tcl,\
	  SIGNOFF_MODE=$$* STANDALONE=0 SDC_FILE=$(GRADE_SDC_DIR)/$(1)/$$*.sdc OUT=$(HANDOFF)/$(1)/work/slack_$$*_project.txt)
	$$(call handoff_run,$(1),$(HANDOFF)/$(1)/work/slack_$$*_standalone.log,flow/handoff/slack.tcl,\
	  STANDALONE=1 SDC_FILE=$$< OUT=$(HANDOFF)/$(1)/work/slack_$$*_standalone.txt)
	@{ echo "# $(1), mode $$*: worst slack in ps under $(GRADE_SDC_DIR)/$(1)/$$*.sdc and under $$<, by tools/handoff.mk"; \
	  paste $(HANDOFF)/$(1)/work/slack_$$*_project.txt $(HANDOFF)/$(1)/work/slack_$$*_standalone.txt; } > $$@.new
	@cat $$@.new
	@diff -q $(HANDOFF)/$(1)/work/slack_$$*_project.txt $(HANDOFF)/$(1)/work/slack_$$*_standalone.txt \
	  || { echo "$$<: slack differs from the project's SDC"; exit 1; }
	@mv $$@.new $$@

# Timing model, one session a corner, from the functional constraints, on the parasitics that
# sign-off times. One extraction serves every corner, and it is delivered as it is.
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/$(1)_func.sdc flow/handoff/model.tcl $$(handoff_inputs.$(1))
	$$(call handoff_run,$(1),$(HANDOFF)/$(1)/work/model_$$*.log,flow/handoff/model.tcl,\
	  CORNER=$$* SDC_FILE=$$< OUT_DIR=$(HANDOFF)/$(1) WORK_DIR=$(HANDOFF)/$(1)/work)

$(HANDOFF)/$(1)/$(1).spef: $(call handoff_dir,$(1))/$(1).spef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

# Abstract, netlist and chain order, and the check of the abstract against the layout
$$(handoff_layout.$(1)) &: $(call handoff_dir,$(1))/$(1).odb flow/handoff/layout.tcl flow/handoff/chains.tcl \
  flow/handoff/common.tcl flow/lib/scan.tcl $(handoff_tile_chains.$(1))
	$$(call handoff_run,$(1),$(HANDOFF)/$(1)/work/layout.log,flow/handoff/layout.tcl,\
	  OUT_DIR=$(HANDOFF)/$(1) TILE_CHAINS=$(handoff_tile_chains.$(1)))
	@grep -E '^(rows|chain)' $(HANDOFF)/$(1)/work/layout.log

$(HANDOFF)/$(1)/work/lef_check.rpt: $(HANDOFF)/$(1)/$(1).lef $(call handoff_dir,$(1))/$(1).def flow/handoff/check_lef.py
	python3 flow/handoff/check_lef.py --lef $$< --def $(call handoff_dir,$(1))/$(1).def > $$@.new; \
	  status=$$$$?; cat $$@.new; test $$$$status = 0 && mv $$@.new $$@

handoff_files.$(1) := $$(handoff_sdc.$(1)) $$(handoff_lib.$(1)) $$(handoff_spef.$(1)) $$(handoff_layout.$(1)) \
  $$(handoff_checks.$(1))
endef

$(foreach level,viq_tile viq_cluster,$(eval $(call handoff_level,$(level))))

# Merged GDS of the cluster: the streamed layout, checked to hold the tile in each of its
# eight places and every cell of both DEFs, fill and decap included
handoff_gds := $(HANDOFF)/viq_cluster/viq_cluster.gds
handoff_files.viq_cluster += $(handoff_gds)

$(handoff_gds): $(call handoff_dir,viq_cluster)/viq_cluster.gds $(call handoff_dir,viq_cluster)/viq_cluster.def \
  $(call handoff_dir,viq_tile)/viq_tile.def flow/handoff/check_gds.py
	@mkdir -p $(HANDOFF)/viq_cluster/work
	python3 flow/handoff/check_gds.py --gds $< --def $(call handoff_dir,viq_cluster)/viq_cluster.def \
	  $(call handoff_dir,viq_tile)/viq_tile.def > $(HANDOFF)/viq_cluster/work/gds_check.rpt; \
	  status=$$?; cat $(HANDOFF)/viq_cluster/work/gds_check.rpt; test $$status = 0
	cp $< $@

.PHONY: handoff-views-tile handoff-views-cluster handoff-sdc handoff-lib handoff-spef handoff-lef handoff-netlist handoff-gds
handoff-views-tile: $(handoff_files.viq_tile)
handoff-views-cluster: $(handoff_files.viq_cluster)
handoff-sdc: $(foreach level,viq_tile viq_cluster,$(handoff_sdc.$(level)) $(handoff_modes:%=$(HANDOFF)/$(level)/work/sdc_check_%.rpt))
handoff-lib: $(handoff_lib.viq_tile) $(handoff_lib.viq_cluster)
handoff-spef: $(handoff_spef.viq_tile) $(handoff_spef.viq_cluster)
handoff-lef: $(foreach level,viq_tile viq_cluster,$(HANDOFF)/$(level)/work/lef_check.rpt)
handoff-netlist: $(foreach level,viq_tile viq_cluster,$(filter %.v %_chains.txt,$(handoff_layout.$(level))))
handoff-gds: $(handoff_gds)
