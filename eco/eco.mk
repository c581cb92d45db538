# ECOs on the frozen design. Each folder under eco/ holds one change: patches to the RTL and
# bench, a design file that names the patched copy, and a script for each level's layout.
# make applies the patches to a copy of rtl/, tb/ and model/ in $(BUILD)/eco/NAME/, and then
# the bench patches of bench/, which add tests of later releases to the locked bench.

BUILD ?= build
ECO ?= scan_quiet
ECO_COPY := $(BUILD)/eco/$(ECO)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch)) $(sort $(wildcard bench/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))

.PHONY: eco-copy FORCE
eco-copy: $(ECO_COPY)/applied

# The copy is made again when a source or a patch changes in content.
$(ECO_COPY)/inputs.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $(ECO_SOURCES) $(ECO_PATCHES) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi

# A patch that does not apply in full, with its context unchanged, stops the build.
$(ECO_COPY)/applied: $(ECO_COPY)/inputs.md5
	@test -n "$(ECO_PATCHES)" || { echo "eco/$(ECO) holds no patch"; exit 1; }
	rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb $(ECO_COPY)/model $@
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_COPY) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "$$patch does not apply to the frozen sources"; exit 1; }; \
	done
	touch $@
