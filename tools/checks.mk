# Checks of the routed layouts beside sign-off: scan shift, reset from X, flat timing, SLVT share,
# spare cells. CHECKS_LAYOUT names the layouts: final (the frozen design), the ECO's folder or the
# leakage recovery's;
# GRADE the speed grade (flow/grades/grade.mk, included ahead of this file). Each level's reports
# go to BUILD/LEVEL<grade suffix>/CHECKS_LAYOUT/checks.

BUILD ?= build
ECO ?= scan_quiet
CHECKS_LAYOUT ?= final
FLOW_HOME ?= /opt/orfs/flow
CHECKS_THREADS ?= 2
INSERTION_LIMIT_PS ?= 595
SKEW_LIMIT_PS ?= 100
SLVT_LIMIT_PCT ?= 25

checks_platform := $(FLOW_HOME)/platforms/asap7
checks_lib_dir := $(checks_platform)/lib/NLDM
# The layouts of the leakage recovery hold RVT cells too, which the other layouts don't use.
RECOVERY ?= low_leakage
RECOVERY_EXTRA_FLAVORS ?= RVT
checks_vt = $(shell sed -n 's/^export VT_FLAVORS = //p' flow/$(1)/config.mk) $(RECOVERY_EXTRA_FLAVORS)
checks_libs = $(foreach vt,$(call checks_vt,$(1)),\
  $(checks_lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
  $(checks_lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(checks_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(checks_lib_dir)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(checks_lib_dir)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz)
checks_corner_lib.slow := SS
checks_corner_lib.fast := FF

# Levels
checks_name.viq_tile := tile
checks_name.viq_cluster := cluster
checks_block.viq_tile :=
checks_block.viq_cluster := viq_tile
checks_define.viq_tile :=
checks_define.viq_cluster := -D CLUSTER
checks_dir = $(BUILD)/$(1)$(GRADE_SUFFIX)/$(CHECKS_LAYOUT)
checks_layout = $(call checks_dir,$(1))/$(1)
checks_tile := $(call checks_layout,viq_tile)
checks_cluster := $(call checks_layout,viq_cluster)
checks_netlists.viq_tile := $(checks_tile).v
checks_netlists.viq_cluster := $(checks_cluster).v $(checks_tile).v
checks_spefs.viq_tile := $(checks_tile).spef
checks_stitch := $(call checks_dir,viq_cluster)/stitch
checks_spefs.viq_cluster := $(checks_stitch)/viq_cluster.spef $(checks_stitch)/viq_tile.spef
checks_tile_views.final := $(BUILD)/viq_tile$(GRADE_SUFFIX)/views
checks_tile_views.$(ECO) := $(BUILD)/viq_tile/$(ECO)/views
checks_tile_views.$(RECOVERY) := $(BUILD)/viq_tile/$(RECOVERY)/views
checks_tile_views := $(checks_tile_views.$(CHECKS_LAYOUT))
checks_spare_list.final = flow/$(1)/spares$(GRADE_SUFFIX).txt
checks_spare_list.$(ECO) = eco/$(ECO)/$(1)_spares.txt
checks_spare_list.$(RECOVERY) = eco/$(ECO)/$(1)_spares.txt
NO_LOAD_KNOWN ?= tests/no_load_known.txt
checks_pin := $(if $(CPUS),taskset -c $(CPUS))

# The top's SPEF with each net across a tile's edge joined to every copy's part of it,
# and the tile's SPEF without those nets, read once for each copy
$(checks_spefs.viq_cluster) &: tests/spef_stitch.py $(checks_cluster).spef $(checks_tile).spef
	@mkdir -p $(checks_stitch)
	@echo "python3 tests/spef_stitch.py > $(checks_stitch)/stitch.log"
	@python3 tests/spef_stitch.py --top $(checks_cluster).spef --block $(checks_tile).spef \
	  --top-out $(word 1,$(checks_spefs.viq_cluster)) --block-out $(word 2,$(checks_spefs.viq_cluster)) \
	  > $(checks_stitch)/stitch.log 2>&1; status=$$?; cat $(checks_stitch)/stitch.log; exit $$status

# $(call checks_timing,LEVEL,MODE,CORNER)
define checks_timing
flat-timing-$(checks_name.$(1))-$(2)-$(3): $(checks_netlists.$(1)) $(checks_spefs.$(1)) $(call grade_sdc,$(1),$(2))
	@mkdir -p $(call checks_dir,$(1))/checks
	@echo "sta tests/flat_timing.tcl > $(call checks_dir,$(1))/checks/flat_$(2)_$(3).log"
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) SIGNOFF_MODE=$(2) SDC_FILE=$(call grade_sdc,$(1),$(2)) \
	  NETLISTS="$(checks_netlists.$(1))" SPEF_FILE=$(word 1,$(checks_spefs.$(1))) \
	  BLOCK="$(checks_block.$(1))" BLOCK_SPEF="$(word 2,$(checks_spefs.$(1)))" \
	  LIB_FILES="$(call checks_libs,$(1),$(checks_corner_lib.$(3)))" \
	  INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
	  REPORT=$(call checks_dir,$(1))/checks/flat_$(2)_$(3).rpt \
	  sta -no_splash -threads $(CHECKS_THREADS) -exit tests/flat_timing.tcl \
	  > $(call checks_dir,$(1))/checks/flat_$(2)_$(3).log 2>&1 \
	  || { grep -v '^Warning' $(call checks_dir,$(1))/checks/flat_$(2)_$(3).log | tail -20; exit 1; }
	@cat $(call checks_dir,$(1))/checks/flat_$(2)_$(3).rpt
endef

# $(call checks_level,LEVEL)
define checks_level
$(1)_checks := $(call checks_dir,$(1))/checks
$(1)_timing := $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-$(checks_name.$(1))-$(mode)-$(corner)))

.PHONY: checks-$(checks_name.$(1)) scan-shift-$(checks_name.$(1)) reset-x-$(checks_name.$(1))
.PHONY: flat-timing-$(checks_name.$(1)) vt-share-$(checks_name.$(1)) spares-$(checks_name.$(1)) $$($(1)_timing)
.PHONY: no-load-$(checks_name.$(1))
checks-$(checks_name.$(1)): scan-shift-$(checks_name.$(1)) reset-x-$(checks_name.$(1)) \
  flat-timing-$(checks_name.$(1)) vt-share-$(checks_name.$(1)) spares-$(checks_name.$(1)) \
  no-load-$(checks_name.$(1))
flat-timing-$(checks_name.$(1)): $$($(1)_timing)

# Cell models in the level's flavors
$$($(1)_checks)/cells.v: tests/scan_shift/cell_models.py flow/$(1)/config.mk
	python3 tests/scan_shift/cell_models.py --models $(checks_platform)/verilog/stdcell \
	  --flavors $(patsubst %VT,%,$(call checks_vt,$(1))) --output $$@

# Scan shift, with each chain's length and polarity traced from the netlist
scan-shift-$(checks_name.$(1)): $$($(1)_checks)/cells.v $(checks_netlists.$(1))
	python3 tests/scan_shift/chains.py --top $(1) --include $$($(1)_checks)/scan/chains.svh \
	  --report $$($(1)_checks)/scan/chains.rpt $(checks_netlists.$(1))
	@echo "poppy sim scan_shift_tb > $$($(1)_checks)/scan_shift.log"
	@poppy sim -nospecify --threads $(CHECKS_THREADS) $(checks_define.$(1)) \
	  -D 'CHAINS_FILE="$$($(1)_checks)/scan/chains.svh"' \
	  $$($(1)_checks)/cells.v $(checks_netlists.$(1)) tests/scan_shift/scan_shift_tb.sv \
	  --top scan_shift_tb --seed 1 > $$($(1)_checks)/scan_shift.log 2>&1 \
	  || { tail -20 $$($(1)_checks)/scan_shift.log; exit 1; }
	@tail -1 $$($(1)_checks)/scan_shift.log

# Reset from X with idle inputs
reset-x-$(checks_name.$(1)): $$($(1)_checks)/cells.v $(checks_netlists.$(1))
	@echo "poppy sim reset_tb > $$($(1)_checks)/reset_x.log"
	@poppy sim -nospecify --threads $(CHECKS_THREADS) $(checks_define.$(1)) \
	  $$($(1)_checks)/cells.v $(checks_netlists.$(1)) tests/xprop/reset_tb.sv \
	  --top reset_tb --seed 1 > $$($(1)_checks)/reset_x.log 2>&1 \
	  || { tail -20 $$($(1)_checks)/reset_x.log; exit 1; }
	@tail -3 $$($(1)_checks)/reset_x.log

# SLVT share
vt-share-$(checks_name.$(1)): $(checks_netlists.$(1))
	@mkdir -p $$($(1)_checks)
	@python3 tests/vt_share.py --top $(1) --limit $(SLVT_LIMIT_PCT) $(checks_netlists.$(1)) \
	  > $$($(1)_checks)/vt_share.rpt 2>&1; status=$$$$?; cat $$($(1)_checks)/vt_share.rpt; exit $$$$status

# Spare cells of the layout, against the committed list
$$($(1)_checks)/spares.txt: $(call checks_layout,$(1)).odb tests/spare_list.tcl
	@mkdir -p $$($(1)_checks)
	@LAYOUT=$$< LIST=$$@ laypnr -exit tests/spare_list.tcl > $$($(1)_checks)/spare_list.log 2>&1 \
	  || { tail -20 $$($(1)_checks)/spare_list.log; exit 1; }
	@tail -1 $$($(1)_checks)/spare_list.log

spares-$(checks_name.$(1)): $$($(1)_checks)/spares.txt
	python3 tests/spare_check.py $(call checks_spare_list.$(CHECKS_LAYOUT),$(1)) $$<

# Cells that drive no pin, against the committed list of known ones
no-load-$(checks_name.$(1)): $(call checks_layout,$(1)).odb tests/no_load_check.tcl $(NO_LOAD_KNOWN)
	@mkdir -p $$($(1)_checks)
	@echo "laypnr tests/no_load_check.tcl > $$($(1)_checks)/no_load.rpt"
	@LAYOUT=$$< LAYOUT_NAME=$(1)$(GRADE_SUFFIX)/$(CHECKS_LAYOUT) \
	  SPARE_LIST=$(call checks_spare_list.$(CHECKS_LAYOUT),$(1)) KNOWN=$(NO_LOAD_KNOWN) \
	  $(checks_pin) laypnr -exit tests/no_load_check.tcl > $$($(1)_checks)/no_load.rpt 2>&1; \
	  status=$$$$?; grep -v '^read\|^generated-by' $$($(1)_checks)/no_load.rpt; exit $$$$status
endef

$(foreach level,viq_tile viq_cluster,$(eval $(call checks_level,$(level))))
$(foreach level,viq_tile viq_cluster,$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(eval $(call checks_timing,$(level),$(mode),$(corner))))))

# The no-load check on small DEFs: a clean one and one with two dangling cells, known or not,
# and inputs that it must refuse (make no-load-cases)
no_load_cases := tests/cases/no_load
no_load_lefs := $(checks_platform)/lef/asap7_tech_1x_201209.lef $(checks_platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef
.PHONY: no-load-cases
no-load-cases: SHELL := /bin/bash
no-load-cases:
	@failed=0; \
	run_case() { \
	  output=$$(LAYOUT=$(no_load_cases)/$$1 LAYOUT_NAME=$$2 SPARE_LIST=$(no_load_cases)/$$3 KNOWN=$$4 \
	    LEF_FILES="$(no_load_lefs)" laypnr -exit tests/no_load_check.tcl 2>&1); \
	  status=$$?; \
	  if [ $$status -eq $$5 ]; then echo "PASS $$1 $$2 $$3 $${4:-(no known list)}: exit $$status, $$(grep '^no-load\|^Error' <<<"$$output")"; \
	  else echo "FAIL $$1 $$2 $$3 $${4:-(no known list)}: exit $$status, expected $$5"; sed 's/^/  /' <<<"$$output"; failed=1; fi; \
	}; \
	run_case clean.def case/clean spares.txt "" 0; \
	run_case dangling.def case/dangling spares.txt "" 1; \
	run_case dangling.def case/dangling spares.txt $(no_load_cases)/known.txt 0; \
	run_case dangling.def case/other spares.txt $(no_load_cases)/known.txt 1; \
	run_case clean.def case/stale spares.txt $(no_load_cases)/known.txt 1; \
	run_case clean.def case/clean spares_short.txt "" 1; \
	run_case clean.def case/clean spares_unparsed.txt "" 1; \
	run_case dangling.def case/dangling spares.txt $(no_load_cases)/known_unparsed.txt 1; \
	run_case dangling.def case/dangling spares.txt $(no_load_cases)/no_such_list.txt 1; \
	run_case truncated.def case/clean spares.txt "" 1; \
	run_case no_such.def case/clean spares.txt "" 1; \
	run_case clean.def case/clean no_such_spares.txt "" 1; \
	exit $$failed

# Routed top against its ceiling of instances, the hardened tiles counted once each
TOP_INSTANCE_LIMIT ?= 30000
.PHONY: instances-cluster
checks-cluster: instances-cluster
instances-cluster: $(checks_cluster).odb
	@mkdir -p $(viq_cluster_checks)
	@LAYOUT=$< INSTANCE_LIMIT=$(TOP_INSTANCE_LIMIT) laypnr -exit tests/instance_kinds.tcl \
	  > $(viq_cluster_checks)/instances.log 2>&1; status=$$?; \
	  grep -v '^read\|^\[\|generated-by' $(viq_cluster_checks)/instances.log; exit $$status

# Tile's timing model against flat timing at the tile's ports, one sta session a view,
# mode and corner. The flat session reads the constraints as the model session wrote them,
# and the joined SPEF that flat timing reads.
# Run alone or with -j 2 at CHECKS_THREADS=2 to stay on four cores.
checks_corner_lib.typical := TT
# MODEL_VIEWS names the folder of the tile models under test: the tile's views, which the
# cluster's sign-off reads, by default, or the hand-off models, which hold the functional mode
# alone (MODEL_ACCURACY_MODES=func; MODEL_ACCURACY_NAME picks the report folder).
MODEL_VIEWS ?= $(checks_tile_views)
MODEL_ACCURACY_NAME ?= model_accuracy
MODEL_ACCURACY_MODES ?= func shift
model_accuracy := $(call checks_dir,viq_cluster)/checks/$(MODEL_ACCURACY_NAME)
model_accuracy_corners := slow typical fast
model_accuracy_modes := $(MODEL_ACCURACY_MODES)
model_accuracy_inputs := tests/model_accuracy.tcl $(checks_cluster).v $(checks_cluster).spef

# $(call model_accuracy_run,VIEW,MODE,CORNER,LIB_FILES,NETLISTS,SPEF_FILES,SDC_FILE)
define model_accuracy_run
	@mkdir -p $(model_accuracy)
	@echo "sta tests/model_accuracy.tcl > $(model_accuracy)/$(1)_$(2)_$(3).log"
	@VIEW=$(1) MODE=$(2) CORNER=$(3) LEVEL=viq_cluster BLOCK=viq_tile LIB_FILES="$(4)" NETLISTS="$(5)" \
	  SPEF_FILE=$(word 1,$(6)) BLOCK_SPEF="$(word 2,$(6))" SDC_FILE=$(7) \
	  SDC_OUT=$(model_accuracy)/model_$(2)_$(3).sdc OUT=$(model_accuracy)/$(1)_$(2)_$(3).txt \
	  $(checks_pin) sta -no_splash -threads $(CHECKS_THREADS) -exit tests/model_accuracy.tcl \
	  > $(model_accuracy)/$(1)_$(2)_$(3).log 2>&1 \
	  || { grep -v '^Warning' $(model_accuracy)/$(1)_$(2)_$(3).log | tail -20; exit 1; }
endef

# $(call model_accuracy_sessions,MODE,CORNER)
define model_accuracy_sessions
$(model_accuracy)/model_$(1)_$(2).txt: $(model_accuracy_inputs) $(call grade_sdc,viq_cluster,$(1)) \
  $(MODEL_VIEWS)/viq_tile_$(2).lib
	$$(call model_accuracy_run,model,$(1),$(2),\
	  $(call checks_libs,viq_cluster,$(checks_corner_lib.$(2))) $(MODEL_VIEWS)/viq_tile_$(2).lib,\
	  $(checks_cluster).v,$(checks_cluster).spef,$(call grade_sdc,viq_cluster,$(1)))

$(model_accuracy)/flat_$(1)_$(2).txt: $(model_accuracy)/model_$(1)_$(2).txt $(model_accuracy_inputs) \
  $(checks_tile).v $(checks_spefs.viq_cluster)
	$$(call model_accuracy_run,flat,$(1),$(2),$(call checks_libs,viq_cluster,$(checks_corner_lib.$(2))),\
	  $(checks_netlists.viq_cluster),$(checks_spefs.viq_cluster),$(model_accuracy)/model_$(1)_$(2).sdc)
endef

$(foreach mode,$(model_accuracy_modes),$(foreach corner,$(model_accuracy_corners),\
  $(eval $(call model_accuracy_sessions,$(mode),$(corner)))))

.PHONY: model-accuracy
model-accuracy: $(foreach view,model flat,$(foreach mode,$(model_accuracy_modes),\
  $(model_accuracy_corners:%=$(model_accuracy)/$(view)_$(mode)_%.txt))) tests/model_accuracy.py
	@python3 tests/model_accuracy.py $(model_accuracy) --modes $(model_accuracy_modes) > $(model_accuracy)/model_accuracy.rpt; \
	  status=$$?; cat $(model_accuracy)/model_accuracy.rpt; exit $$status

# Slack at the outputs that the ECO gated, before (the frozen design's final layout) and after
# (the ECO's layout), in both modes at SS and FF, one layout tool session a layout and mode;
# tests/eco_paths.py tabulates them.
eco_paths_ports.viq_tile := iss_valid
eco_paths_ports.viq_cluster := disp_ready* ring_out_valid
eco_paths_layout.frozen = $(BUILD)/$(1)/final/$(1)
eco_paths_layout.eco = $(BUILD)/$(1)/$(ECO)/$(1)
eco_paths_views.viq_cluster.frozen := $(BUILD)/viq_tile/views
eco_paths_views.viq_cluster.eco := $(BUILD)/viq_tile/$(ECO)/views
eco_paths_lib.slow := SS
eco_paths_lib.fast := FF

# $(call eco_paths_run,LEVEL,LAYOUT,MODE)
define eco_paths_run
$(BUILD)/$(1)/$(ECO)/checks/eco_paths/$(2)_$(3).txt: $(call eco_paths_layout.$(2),$(1)).odb tests/eco_paths.tcl $(call grade_sdc,$(1),$(3))
	@mkdir -p $$(dir $$@)
	@echo "laypnr tests/eco_paths.tcl > $$(@:.txt=.log)"
	@LAYOUT=$(call eco_paths_layout.$(2),$(1)).odb SPEF=$(call eco_paths_layout.$(2),$(1)).spef \
	  SDC_FILE=$(call grade_sdc,$(1),$(3)) MODE=$(3) PORTS="$(eco_paths_ports.$(1))" \
	  SLOW_LIB_FILES="$(call checks_libs,$(1),SS)" FAST_LIB_FILES="$(call checks_libs,$(1),FF)" \
	  TILE_VIEWS="$(eco_paths_views.$(1).$(2))" REPORT=$$@ \
	  $(checks_pin) laypnr -threads $(CHECKS_THREADS) -exit tests/eco_paths.tcl > $$(@:.txt=.log) 2>&1 \
	  || { tail -20 $$(@:.txt=.log); rm -f $$@; exit 1; }
endef

# $(call eco_paths_level,LEVEL)
define eco_paths_level
.PHONY: eco-paths-$(checks_name.$(1))
eco-paths-$(checks_name.$(1)): $(foreach layout,frozen eco,$(foreach mode,func shift,$(BUILD)/$(1)/$(ECO)/checks/eco_paths/$(layout)_$(mode).txt))
	python3 tests/eco_paths.py --level $(1) $$^
endef

$(foreach level,viq_tile viq_cluster,$(foreach layout,frozen eco,$(foreach mode,func shift,\
  $(eval $(call eco_paths_run,$(level),$(layout),$(mode))))))
$(foreach level,viq_tile viq_cluster,$(eval $(call eco_paths_level,$(level))))

# Grade report (make grade-report): port-group slack, the loop's cells and area by kind, and
# the scan enable tree, of each level and grade; grade_report_dir is set by the Makefile
# $(call grade_report_run,LEVEL,GRADE,LAYOUT FOLDER)
define grade_report_run
	@mkdir -p $(grade_report_dir)
	LEVEL=$(1) LAYOUT=$(BUILD)/$(3)/$(1).odb SPEF=$(BUILD)/$(3)/$(1).spef \
	  SDC_FILE=$(BUILD)/grades/$(2)/$(1)/func.sdc LIB_FILES="$(call checks_libs,$(1),SS)" \
	  TILE_LIB=$(if $(filter viq_cluster,$(1)),$(BUILD)/$(if $(filter 1ghz,$(2)),viq_tile_1ghz/views,viq_tile/$(RECOVERY)/views)/viq_tile_slow.lib) \
	  PLATFORM_DIR=$(checks_platform) REPORT=$(grade_report_dir)/$(1)_$(2).rpt \
	  laypnr -threads $(CHECKS_THREADS) -exit tests/grade_report.tcl > $(grade_report_dir)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(grade_report_dir)/$(1)_$(2).log; exit 1; }
	@cat $(grade_report_dir)/$(1)_$(2).rpt
endef
# The scan enable tree of each level and grade by tree level: nets, lengths and the worst slew
# at SS against the limit, as figures (sign-off judges the slew)
# $(call scan_tree_run,LEVEL,GRADE,LAYOUT FOLDER)
define scan_tree_run
	LAYOUT=$(BUILD)/$(3)/$(1).odb SPEF=$(BUILD)/$(3)/$(1).spef \
	  SDC_FILE=$(BUILD)/grades/$(2)/$(1)/func.sdc LIB_FILES="$(call checks_libs,$(1),SS)" \
	  TILE_LIB=$(if $(filter viq_cluster,$(1)),$(BUILD)/$(if $(filter 1ghz,$(2)),viq_tile_1ghz/views,viq_tile/$(RECOVERY)/views)/viq_tile_slow.lib) \
	  PLATFORM_DIR=$(checks_platform) SLEW_LIMIT_NS=$(SCAN_TREE_SLEW_LIMIT_NS) \
	  REPORT=$(grade_report_dir)/scan_enable_$(1)_$(2).rpt \
	  laypnr -threads $(CHECKS_THREADS) -exit tests/scan_enable_report.tcl > $(grade_report_dir)/scan_enable_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(grade_report_dir)/scan_enable_$(1)_$(2).log; exit 1; }
	@cat $(grade_report_dir)/scan_enable_$(1)_$(2).rpt
endef
# The cells' max_transition in the kit's Liberty (320 ps), which sign-off takes as the slew limit
SCAN_TREE_SLEW_LIMIT_NS := 0.32
