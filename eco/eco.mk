# Patched sources of the ECO revisions, their synthesis and sign-off

# ECO names one revision or several, and all of them when it is not given.
ECO_REVISIONS := rmap_displaced rmap_eta_flag rmap_layer_mask
ECO ?= $(ECO_REVISIONS)
ECO_BUILD := build/eco
ECO_LIMIT ?= 250
ECO_JOBS ?= $(SIGNOFF_JOBS)

.PHONY: eco-rtl eco-synth eco-bench eco-ci FORCE
.PRECIOUS: $(ECO_BUILD)/%/sources.stamp $(ECO_BUILD)/%/design.json $(ECO_BUILD)/%/size.txt

# eco-rtl makes build/eco/REVISION/rtl/, tb/ and design.json, and eco-synth
# the revision's synthesis and its size against the base's.
eco-rtl: $(foreach revision,$(ECO),$(ECO_BUILD)/$(revision)/design.json)
eco-synth: $(foreach revision,$(ECO),$(ECO_BUILD)/$(revision)/size.txt)

# Patched copies
# The stamp changes only with the content of the base RTL and bench, the
# patches and the bench settings, so the copies are made again only then.
$(ECO_BUILD)/%/sources.stamp: FORCE
	@test -f eco/$*/rtl.patch || { echo "eco/$*/rtl.patch: no such revision"; exit 1; }
	@python3 flow/stamp.py $@ design.json $(sort $(wildcard rtl/* tb/*)) eco/revision_design.py \
	    $(wildcard eco/$*/rtl.patch eco/$*/bench.patch eco/$*/bench.json)

# A hunk that does not apply exactly, at any offset, stops the build.
ECO_APPLY_PATCH := patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

$(ECO_BUILD)/%/design.json: $(ECO_BUILD)/%/sources.stamp
	rm -rf $@ $(@D)/rtl $(@D)/tb
	mkdir -p $(@D)/rtl $(@D)/tb
	cp rtl/* $(@D)/rtl/
	cp -R tb/. $(@D)/tb/
	$(ECO_APPLY_PATCH) -d $(@D) -i $(CURDIR)/eco/$*/rtl.patch
	if [ -f eco/$*/bench.patch ]; then $(ECO_APPLY_PATCH) -d $(@D) -i $(CURDIR)/eco/$*/bench.patch; fi
	python3 eco/revision_design.py $* --copy $(@D) > $@.new
	mv $@.new $@

# Size of the change
# Fails when the registers and gates that the edit adds already pass the ECO's
# limit of added and moved instances, before placement moves or repairs any.
$(ECO_BUILD)/%/size.txt: $(ECO_BUILD)/%/synth.v eco/netlist_diff.py
	python3 eco/netlist_diff.py $(ECO_SYNTH_BASE)/synth.v $< --liberty $(SLOW_LIB) --limit $(ECO_LIMIT) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# Sign-off of the sources
eco-bench: $(foreach revision,$(ECO),$(ECO_BUILD)/$(revision)/design.json)
	status=0; \
	for revision in $(ECO); do \
	    signoff run signoff/$$revision.toml --only lock,design,bench -j $(ECO_JOBS) \
	        --out $(ECO_BUILD)/$$revision/signoff_bench || status=1; \
	done; \
	exit $$status

# Design, bench and mutants of every revision, for CI
eco-ci: $(foreach revision,$(ECO_REVISIONS),$(ECO_BUILD)/$(revision)/design.json)
	status=0; \
	for revision in $(ECO_REVISIONS); do \
	    signoff run signoff/$$revision.toml --only lock,design,bench,mutants -j $(ECO_JOBS) \
	        --out $(ECO_BUILD)/$$revision/signoff_ci || status=1; \
	done; \
	exit $$status
