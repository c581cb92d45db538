# Speed grades of both levels. GRADE names one; each has two files here:
#   GRADE.mk   its make settings: the suffix of its build folders and configurations, its
#              design files, and the flow settings that differ from flow/LEVEL/config.mk
#   GRADE.sdc  the values that both levels' constraints read: the core period and the tile's
#              port budgets
# A level's constraints of one mode are the grade's values followed by flow/LEVEL/MODE.sdc,
# joined into BUILD/grades/GRADE/LEVEL/MODE.sdc; sign-off reads the same two files in order.

GRADE ?= 800mhz
ifeq ($(wildcard flow/grades/$(GRADE).mk),)
$(error GRADE=$(GRADE): flow/grades/$(GRADE).mk does not exist)
endif
include flow/grades/$(GRADE).mk

GRADE_SDC_DIR = $(BUILD)/grades/$(GRADE)
# $(call grade_sdc,LEVEL,MODE): the joined constraints of a level and mode
grade_sdc = $(GRADE_SDC_DIR)/$(1)/$(2).sdc

# The joined file is written again only when its content changes.
$(GRADE_SDC_DIR)/%.sdc: flow/grades/$(GRADE).sdc flow/%.sdc
	@mkdir -p $(dir $@)
	@cat $^ > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
