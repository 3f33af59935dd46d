# SRAM macro views: extraction, characterization at the block's corners, and
# the models sign-off of the views. Simulation runs only under these targets;
# the flow and CI read the committed views in sram/views/.

PDK_ROOT ?= /opt/pdk
SRAM_CELL := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_PROCESS_ss_100C_1v60 := ss
SRAM_PROCESS_tt_025C_1v80 := tt
SRAM_PROCESS_ff_n40C_1v95 := ff
SRAM_KIT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_CELL).gds
SRAM_KIT_SPICE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/spice/$(SRAM_CELL).spice
SRAM_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_CELL)_TT_1p8V_25C.lib
SRAM_BUILD := build/sram
SRAM_EXTRACTED := $(SRAM_BUILD)/netlist/$(SRAM_CELL).spice
SRAM_VIEW = sram/views/$(SRAM_CELL)_$(1).lib
SRAM_VIEWS := $(foreach c,$(SRAM_CORNERS),$(call SRAM_VIEW,$(c)))
# the committed views that synthesis, layout, the own checks and sign-off read
SRAM_VIEW_SLOW := $(call SRAM_VIEW,ss_100C_1v60)
SRAM_VIEW_TYPICAL := $(call SRAM_VIEW,tt_025C_1v80)
SRAM_VIEW_FAST := $(call SRAM_VIEW,ff_n40C_1v95)
SRAM_JOBS ?= 10
SRAM_THREADS ?= 1
MAGIC_RC := $(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.magicrc

# The netlist that is characterized: the kit's own SPICE netlist of the macro,
# with each transistor on model cards shared by its geometry, for each corner
# (sram/models.py).
$(SRAM_BUILD)/%/shared.spice: $(SRAM_KIT_SPICE) sram/models.py
	mkdir -p $(@D)
	python3 sram/models.py $< --corner $(SRAM_PROCESS_$*) --out $@

# The kit's layout extracted flat with capacitance by Magic, which was tried
# for characterization and does not read (run r27): it stays buildable, apart
# from the views.
$(SRAM_EXTRACTED): sram/extract.tcl $(SRAM_KIT_GDS)
	mkdir -p $(@D)
	cd $(@D) && SRAM_GDS=$(SRAM_KIT_GDS) SRAM_CELL=$(SRAM_CELL) SRAM_NETLIST=$(@F) \
	    magic -dnull -noconsole -rcfile $(MAGIC_RC) $(abspath sram/extract.tcl) > extract.log 2>&1 \
	    || { tail -20 extract.log; exit 1; }
	test $$(grep -c '^X' $@) -gt 100000

$(SRAM_BUILD)/extracted/%/shared.spice: $(SRAM_EXTRACTED) sram/models.py
	mkdir -p $(@D)
	python3 sram/models.py $< --corner $(SRAM_PROCESS_$*) --out $@ \
	    --wrap $(SRAM_CELL) --ports-from $(SRAM_KIT_SPICE)

sram-extracted: $(SRAM_BUILD)/extracted/ss_100C_1v60/shared.spice

.PHONY: sram-kit-compare sram-measure sram-netlist sram-extracted sram-views sram-views-update sram-models sram-models-check sram-models-check-bad \
    sram-check sram-check-bad
sram-netlist: $(foreach c,$(SRAM_CORNERS),$(SRAM_BUILD)/$(c)/shared.spice)

# The shared cards against the kit's subcircuits, at each corner
sram-models-check:
	for c in $(SRAM_CORNERS); do \
	    python3 sram/check_models.py --netlist $(SRAM_KIT_SPICE) \
	        --corner $$c --out $(SRAM_BUILD)/$$c/check || exit 1; \
	done

# The same check on shared cards that lack their threshold shift, which it must refuse
sram-models-check-bad:
	! python3 sram/check_models.py --netlist $(SRAM_KIT_SPICE) --corner ss_100C_1v60 \
	    --out $(SRAM_BUILD)/check-bad --fault

# The smallest own check of the views: the slow view's worst read arc and its
# address setup simulated again (about XX minutes), and the same runs against
# a view whose read delays are 20% short, which it must refuse
sram-check: $(SRAM_BUILD)/ss_100C_1v60/shared.spice
	python3 sram/check_view.py --view $(SRAM_VIEW_SLOW) --netlist $< --out $(SRAM_BUILD)/check --threads 4

sram-check-bad:
	! python3 sram/check_view.py --view $(SRAM_VIEW_SLOW) --netlist $(SRAM_BUILD)/ss_100C_1v60/shared.spice \
	    --out $(SRAM_BUILD)/check --reuse --fault

# Characterization: every job of a corner side by side, one thread each. The
# stamp changes only when a script or the netlist changes in content.
SRAM_SCRIPTS := sram/characterize.py sram/bench.py sram/deck.py sram/liberty.py
$(SRAM_BUILD)/%/characterize.stamp: FORCE
	@test -f $(SRAM_BUILD)/$*/shared.spice || $(MAKE) --no-print-directory $(SRAM_BUILD)/$*/shared.spice
	@python3 flow/stamp.py $@ $(SRAM_BUILD)/$*/shared.spice $(SRAM_SCRIPTS) -- 'SRAM_JOBS=$(SRAM_JOBS)' 'JOBS=$(SRAM_JOBS_$*)'

# The jobs of each corner: at ss one read job of every clock slew, which also
# measures the energy; at tt and ff, where a transient takes longer per cycle,
# a read job for each clock slew and an energy job, side by side.
SRAM_SWEEPS := addr_setup addr_hold data_setup data_hold control_setup control_hold select_setup select_hold
SRAM_JOBS_ss_100C_1v60 := read $(SRAM_SWEEPS)
SRAM_JOBS_tt_025C_1v80 := read_s0 read_s1 read_s2 energy $(SRAM_SWEEPS)
SRAM_JOBS_ff_n40C_1v95 := $(SRAM_JOBS_tt_025C_1v80)

$(SRAM_BUILD)/views/$(SRAM_CELL)_%.lib: $(SRAM_BUILD)/%/characterize.stamp
	mkdir -p $(@D)
	python3 sram/characterize.py --corner $* --netlist $(SRAM_BUILD)/$*/shared.spice --out $(SRAM_BUILD)/$*/runs \
	    --lib $@ --figures $(@:.lib=.json) --jobs $(SRAM_JOBS) --threads $(SRAM_THREADS) --only $(SRAM_JOBS_$*) \
	    > $(SRAM_BUILD)/$*/characterize.log 2>&1 || { tail -20 $(SRAM_BUILD)/$*/characterize.log; exit 1; }

SRAM_BUILT := $(foreach c,$(SRAM_CORNERS),$(SRAM_BUILD)/views/$(SRAM_CELL)_$(c).lib)
sram-views: $(SRAM_BUILT)

# The committed views are the built ones, with the figures they came from
sram-views-update: sram-views
	cp $(SRAM_BUILT) $(SRAM_BUILT:.lib=.json) sram/views/

# The models sign-off of the committed views, which rebuilds them first and
# holds them equal (never in CI: it simulates the macro for hours)
SRAM_SIGNOFF_JOBS ?= 12
sram-models: sram-views
	signoff run signoff/sram.toml -j $(SRAM_SIGNOFF_JOBS) --out build/signoff/sram

# One write and three reads at ss before any characterization (run r27)
sram-measure: $(SRAM_BUILD)/ss_100C_1v60/shared.spice
	python3 sram/measure.py --corner ss_100C_1v60 --netlist $< --out $(SRAM_BUILD)/measure --threads 4

# The kit's typical view against the project's tt view (specification, SRAM views)
sram-kit-compare:
	python3 sram/compare_kit.py $(SRAM_KIT_LIB) $(SRAM_VIEW_TYPICAL)
