# Layout of the ECO revisions, each on the routed database of the base

# The revision list, ECO and ECO_BUILD come from eco/eco.mk, which is included
# first.
include tools/eco_layout.mk

BASE ?= build/rmap
ECO_SRAM_LEF ?= $(BASE)/views/$(SRAM_MASTER).lef

# Names of the base's spare cells (flow/spares.tcl)
SPARE_PATTERN := spare_[0-9]+_[0-9]+_.*

# Settings of the ECO stage
# A new cell clears fill ECO_FILL_WINDOW um to each side of its first place,
# and two rows up and down, to find its legal place there. The stage fails
# when the added and moved cells pass ECO_LIMIT.
ECO_FILL_WINDOW ?= 10
ECO_LIMIT ?= 250
# New cells are sized so that drive resistance times estimated load stays
# within ECO_SIZE_SLEW ns, the layout's limit at the SRAM pins.
ECO_SIZE_SLEW ?= 0.5
# A new gate takes a free spare cell of its kind that lies within
# ECO_SPARE_REACH um of its first place: the reach for which the pool is laid
# out, a tile within about 100 um of any logic (specification, Count and
# placement).
ECO_SPARE_REACH ?= 100

# rmap_eta_flag takes no spare: its new gates lie on the base's worst path,
# where a spare of fixed drive missed setup by 3.26 ns at sign-off (run r14).
$(ECO_BUILD)/rmap_eta_flag/eco.stamp $(ECO_BUILD)/rmap_eta_flag/final.odb: ECO_SPARE_REACH = 0
export ECO_FILL_WINDOW ECO_LIMIT ECO_SIZE_SLEW ECO_SPARE_REACH
ECO_LAYOUT_SETTINGS := $(ECO_SETTINGS) ECO_FILL_WINDOW ECO_LIMIT ECO_SIZE_SLEW ECO_SPARE_REACH ANTENNA_DIODE ANTENNA_MARGIN

# Metal-only revisions
# Their patch takes spare cells of the base alone, and only the layers of
# ECO_METAL_LAYERS and the cuts between them are routed again. A mapped gate
# takes a spare within ECO_REACH um of the box of the pins that it joins, and a
# new net with a load further than ECO_BUFFER_LENGTH um from its driver gets a
# spare buffer.
ECO_METAL_REVISIONS := rmap_eta_flag rmap_layer_mask
METAL_BUILD := $(ECO_BUILD)/metal
ECO_METAL_LAYERS ?= met1-met4
ECO_REACH ?= 150
ECO_BUFFER_LENGTH ?= 150
SPARE_MAP_CELLS := $(filter-out sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__dlygate4sd3_1 \
    $(foreach word,$(SPARE_TILE),$(if $(filter sky130%,$(word)),,$(word))),$(SPARE_TILE))
export ECO_METAL_LAYERS

# eco-layout leaves final.def, final.v and final.gds in build/eco/REVISION/,
# and eco-metal builds the metal-only form on the base's spare cells in
# build/eco/metal/REVISION/.
.PHONY: eco-patch eco-layout eco-equivalence eco-metal
.PRECIOUS: $(METAL_BUILD)/%/patch_arrivals.tsv $(METAL_BUILD)/%/patch_logic.v $(METAL_BUILD)/%/patch_ports.tsv \
    $(METAL_BUILD)/%/patch_mapped.v $(METAL_BUILD)/%/metal_patch.tcl $(METAL_BUILD)/%/metal.stamp $(METAL_BUILD)/%/final.odb \
    $(ECO_BUILD)/%/patch.tcl $(ECO_BUILD)/%/eco.stamp $(ECO_BUILD)/%/final.odb $(ECO_BUILD)/%/final.def \
    $(ECO_BUILD)/%/final.v $(ECO_BUILD)/%/final.gds
eco-patch: $(foreach revision,$(ECO),$(ECO_BUILD)/$(revision)/patch.tcl)
eco-layout: $(foreach revision,$(ECO),$(ECO_BUILD)/$(revision)/final.gds)
eco-metal: $(foreach revision,$(filter $(ECO_METAL_REVISIONS),$(ECO)),$(METAL_BUILD)/$(revision)/final.gds)
eco-equivalence: $(foreach revision,$(ECO),eco-equivalence-$(revision))

# Patch from the base's routed netlist to the revision's synthesis
$(ECO_BUILD)/%/patch.tcl: $(ECO_BUILD)/%/synth.v $(BASE)/synth.v $(BASE)/final.v $(BASE)/final.def flow/eco_patch.py \
    flow/eco_netlist.py $(SLOW_LIB) $(SRAM_LIB_RUN)
	python3 flow/eco_patch.py --base-synth $(BASE)/synth.v --new-synth $< --routed $(BASE)/final.v \
	    --def $(BASE)/final.def --liberty $(SLOW_LIB) $(SRAM_LIB_RUN) --spare-cells '$(SPARE_PATTERN)' \
	    --patch $@.new --report $(@D)/patch.rpt \
	    > $(@D)/patch.log 2>&1 || { tail -30 $(@D)/patch.log; exit 1; }
	mv $@.new $@
	grep -E '^(cells added|[0-9]+ endpoints compared)' $(@D)/patch.rpt

# Layout: the patch on the base's database, placement, clock leaves, scan
# chains, routing, repair and fill
$(ECO_BUILD)/%/eco.stamp: FORCE $(BASE)/final.odb $(BASE)/5_2_scan_chains.tsv $(ECO_BUILD)/%/patch.tcl $(FUNC_SDC) \
    $(SHIFT_SDC) $(SLOW_LIB) $(FAST_LIB) $(SRAM_LIB_RUN)
	@$(call stamp,$(ECO_LAYOUT_SETTINGS),flow/eco_layout.tcl flow/eco_edits.tcl flow/routed_edits.tcl \
	    flow/corners.tcl $(RC_RULES_MAX) $(RC_RULES_MIN)) 'BASE=$(BASE)'

$(ECO_BUILD)/%/final.odb: $(ECO_BUILD)/%/eco.stamp
	@echo "$(@D)/eco"
	@start=$$(date +%s); \
	RESULTS=$(@D) ECO_BASE=$(BASE) ECO_PATCH=$(@D)/patch.tcl ECO_CHAINS=$(BASE)/5_2_scan_chains.tsv \
	    $(call eco_layout_stage,eco,eco_layout,$(@D)) > $(@D)/eco.log 2>&1 \
	    || { tail -40 $(@D)/eco.log; rm -f $@; exit 1; }; \
	echo "elapsed_s $$(( $$(date +%s) - start ))" | tee -a $(@D)/eco.log
	cat $(@D)/eco_counts.txt

$(ECO_BUILD)/%/final.def $(ECO_BUILD)/%/final.v: $(ECO_BUILD)/%/final.odb ;

# Metal-only: the patch's gates mapped onto the spare kinds, each gate and new
# flip-flop on a spare, the edits on the base, the touched nets routed with
# every other wire held, and their wires spliced into the base's DEF
$(METAL_BUILD)/%/patch_logic.v $(METAL_BUILD)/%/patch_ports.tsv &: $(ECO_BUILD)/%/patch.tcl flow/eco_spares.py $(SLOW_LIB)
	mkdir -p $(@D)
	python3 flow/eco_spares.py logic --patch $< --liberty $(SLOW_LIB) --out $(@D)/patch_logic.v \
	    --ports $(@D)/patch_ports.tsv

# Arrival of each net that the patch reads, on the base's extracted wires
$(METAL_BUILD)/%/patch_arrivals.tsv: $(METAL_BUILD)/%/patch_ports.tsv $(BASE)/final.odb flow/eco_arrivals.tcl \
    flow/corners.tcl $(FUNC_SDC) $(SHIFT_SDC)
	RESULTS=$(@D) ECO_BASE=$(BASE) $(call eco_layout_stage,arrivals,eco_arrivals,$(@D)) > $(@D)/arrivals.log 2>&1 \
	    || { tail -20 $(@D)/arrivals.log; exit 1; }

# The mapping is timed from the base's clock latency at the slow corner, and
# leaves ECO_WIRE_MARGIN ns of the cycle to the wires between the tiles.
ECO_CLOCK_PERIOD ?= 12.475
ECO_CLOCK_LATENCY ?= 4.4
ECO_WIRE_MARGIN ?= 2.0

$(METAL_BUILD)/%/patch_mapped.v: $(METAL_BUILD)/%/patch_logic.v $(METAL_BUILD)/%/patch_arrivals.tsv $(SPARE_MAP_SCRIPT) \
    $(SLOW_LIB) flow/eco_spares.py
	python3 flow/eco_spares.py sdc --ports $(@D)/patch_ports.tsv --arrivals $(@D)/patch_arrivals.tsv \
	    --period $(ECO_CLOCK_PERIOD) --latency $(ECO_CLOCK_LATENCY) --wire-margin $(ECO_WIRE_MARGIN) \
	    --out $(@D)/patch_mapped.sdc
	$(call spare_map,$<,$@,$(SPARE_MAP_CELLS),$(@D)/patch_mapped.sdc)

# Spare pins of the base that the router cannot enter with every base wire
# held, which no revision may take
$(METAL_BUILD)/spare_access.tsv: $(BASE)/final.def $(ECO_SRAM_LEF) flow/eco_spare_access.tcl flow/eco_hold.tcl \
    flow/corners.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SLOW_LIB) $(FAST_LIB) $(SRAM_LIB_RUN)
	mkdir -p $(@D)
	RESULTS=$(@D) ECO_BASE=$(BASE) SRAM_LEF_RUN=$(ECO_SRAM_LEF) \
	    $(call eco_layout_stage,spare_access,eco_spare_access,$(@D)) > $(@D)/spare_access.log 2>&1 \
	    || { tail -20 $(@D)/spare_access.log; exit 1; }
	grep -E "^spare_access: [0-9]+ spare pins" $(@D)/spare_access.log

$(METAL_BUILD)/%/metal_patch.tcl: $(METAL_BUILD)/%/patch_mapped.v $(METAL_BUILD)/%/patch_ports.tsv $(ECO_BUILD)/%/patch.tcl \
    $(METAL_BUILD)/%/patch_arrivals.tsv $(METAL_BUILD)/spare_access.tsv \
    $(BASE)/final.def flow/eco_spares.py
	python3 flow/eco_spares.py assign --patch $(ECO_BUILD)/$*/patch.tcl --mapped $< --ports $(@D)/patch_ports.tsv \
	    --liberty $(SLOW_LIB) --def $(BASE)/final.def --lef $(LAYOUT_CELL_LEF) --reach $(ECO_REACH) \
	    --buffer-length $(ECO_BUFFER_LENGTH) --arrivals $(@D)/patch_arrivals.tsv --period $(ECO_CLOCK_PERIOD) \
	    --latency $(ECO_CLOCK_LATENCY) --shut-in $(METAL_BUILD)/spare_access.tsv \
	    --out $@.new --report $(@D)/metal_patch.rpt || { rm -f $@.new; exit 1; }
	mv $@.new $@

$(METAL_BUILD)/%/metal.stamp: FORCE $(BASE)/final.odb $(BASE)/final.def \
    $(METAL_BUILD)/%/metal_patch.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SLOW_LIB) $(FAST_LIB) $(SRAM_LIB_RUN) $(ECO_SRAM_LEF)
	@$(call stamp,ECO_METAL_LAYERS LAYER_ADJUSTMENTS SIGNAL_LAYERS CLOCK_LAYERS,flow/eco_metal.tcl \
	    flow/eco_metal_route.tcl flow/eco_hold.tcl flow/eco_splice.py flow/eco_metal_final.tcl flow/corners.tcl flow/routed_edits.tcl \
	    $(RC_RULES_MAX) $(RC_RULES_MIN)) 'BASE=$(BASE)'

$(METAL_BUILD)/%/final.odb: $(METAL_BUILD)/%/metal.stamp
	@echo "$(@D)/metal"
	@start=$$(date +%s); \
	RESULTS=$(@D) ECO_BASE=$(BASE) ECO_METAL_PATCH=$(@D)/metal_patch.tcl SRAM_LEF_RUN=$(ECO_SRAM_LEF) \
	    $(call eco_layout_stage,metal_patch,eco_metal,$(@D)) > $(@D)/metal_patch.log 2>&1 \
	    || { tail -40 $(@D)/metal_patch.log; exit 1; }; \
	rm -f $(@D)/released_nets.txt; \
	for try in 1 2 3; do \
	    RESULTS=$(@D) SRAM_LEF_RUN=$(ECO_SRAM_LEF) \
	        $(call eco_layout_stage,metal_route,eco_metal_route,$(@D)) > $(@D)/metal_route_$$try.log 2>&1 \
	        && break; \
	    grep -h 'eco_metal_route' $(@D)/metal_route_$$try.log; \
	    test $$try -lt 3 || exit 1; \
	done; \
	cat $(@D)/touched_nets.txt $$(ls $(@D)/released_nets.txt 2>/dev/null) > $(@D)/routed_nets.txt; \
	python3 flow/eco_splice.py $(@D)/1_patch.def $(@D)/2_route.def $(@D)/routed_nets.txt $(@D)/final.def || exit 1; \
	RESULTS=$(@D) SRAM_LEF_RUN=$(ECO_SRAM_LEF) \
	    $(call eco_layout_stage,metal_final,eco_metal_final,$(@D)) > $(@D)/metal_final.log 2>&1 \
	    || { tail -40 $(@D)/metal_final.log; exit 1; }; \
	echo "elapsed_s $$(( $$(date +%s) - start ))" | tee -a $(@D)/metal_final.log
	cp $(ECO_BUILD)/$*/design.json $(ECO_BUILD)/$*/synth.v $(BASE)/5_2_scan_chains.tsv $(@D)/
	grep -E '^eco_metal' $(@D)/metal_patch.log

$(ECO_BUILD)/%/final.gds: $(ECO_BUILD)/%/final.def flow/gds.py $(ECO_SRAM_LEF)
	klayout -zz -r flow/gds.py -rd def_file=$(abspath $<) -rd out=$(abspath $@) \
	    -rd tech_lef=$(abspath $(LAYOUT_TECH_LEF)) -rd cell_lef=$(abspath $(LAYOUT_CELL_LEF)) \
	    -rd sram_lef=$(abspath $(ECO_SRAM_LEF)) -rd layer_map=$(abspath $(PLATFORM_DIR)/sky130hd.lyt) \
	    -rd cell_gds=$(CELL_GDS) -rd sram_gds=$(SRAM_GDS) > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	tail -3 $(@D)/gds.log

# Equivalence of the revision's routed netlist with its changed RTL, with the
# hints of its own synthesis
eco-equivalence-%: $(ECO_BUILD)/%/final.v $(ECO_BUILD)/%/design.json
	$(MAKE) equivalence EQ_NETLIST=$< EQ_DIR=$(ECO_BUILD)/$*/equivalence EQ_STAGES=$(ECO_BUILD)/$*/syn/stages \
	    EQ_RTL="$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(ECO_BUILD)/$*/design.json)"

# Equivalence of a metal-only revision's routed netlist with its changed RTL
eco-metal-equivalence-%: $(METAL_BUILD)/%/final.v $(ECO_BUILD)/%/design.json
	$(MAKE) equivalence EQ_NETLIST=$< EQ_DIR=$(METAL_BUILD)/$*/equivalence EQ_STAGES=$(ECO_BUILD)/$*/syn/stages \
	    EQ_RTL="$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(ECO_BUILD)/$*/design.json)"

# The patch on three small cases, and on a routed netlist that no longer
# matches its base synthesis, which it must refuse. In the second case a
# select goes in front of a buffered register net, and one ahead of a
# register input under a rare address decode. In the third an inverter on a
# register feeds a changed and an unchanged register, and the changed load
# takes an inverted select in the same round as the other bit's select.
ECO_CASE_DIR ?= $(ECO_BUILD)/cases
ECO_CASE = python3 flow/eco_patch.py --base-synth tests/cases/eco_base.v --new-synth tests/cases/eco_changed.v \
    --liberty $(SLOW_LIB)
ECO_SELECT_CASE = python3 flow/eco_patch.py --base-synth tests/cases/eco_select_base.v \
    --new-synth tests/cases/eco_select_changed.v --liberty $(SLOW_LIB)
ECO_INVERT_CASE = python3 flow/eco_patch.py --base-synth tests/cases/eco_invert_base.v \
    --new-synth tests/cases/eco_invert_changed.v --liberty $(SLOW_LIB)

.PHONY: check-eco-patch check-eco-patch-bad
check-eco-patch:
	@mkdir -p $(ECO_CASE_DIR)
	$(ECO_CASE) --routed tests/cases/eco_routed.v --patch $(ECO_CASE_DIR)/patch.tcl \
	    --report $(ECO_CASE_DIR)/patch.rpt > $(ECO_CASE_DIR)/patch.log
	grep -q '^cells added 3, removed 2,' $(ECO_CASE_DIR)/patch.rpt
	grep -q '^eco_connect {r2$$_DFF_P_} D' $(ECO_CASE_DIR)/patch.tcl
	$(ECO_SELECT_CASE) --routed tests/cases/eco_select_routed.v --patch $(ECO_CASE_DIR)/select.tcl \
	    --report $(ECO_CASE_DIR)/select.rpt > $(ECO_CASE_DIR)/select.log
	grep -q '^1 rare selects near the new registers' $(ECO_CASE_DIR)/select.rpt
	grep -q '^cells added 7, removed 0,.* selects 2,' $(ECO_CASE_DIR)/select.rpt
	grep -q '^eco_connect load_slew1 A ' $(ECO_CASE_DIR)/select.tcl
	grep -q '^eco_connect {r$$_DFF_P_} D ' $(ECO_CASE_DIR)/select.tcl
	$(ECO_INVERT_CASE) --routed tests/cases/eco_invert_routed.v --patch $(ECO_CASE_DIR)/invert.tcl \
	    --report $(ECO_CASE_DIR)/invert.rpt > $(ECO_CASE_DIR)/invert.log
	grep -q '^sources at level 0, up to 1 gates: 3 nets (2 by a select) take 2 loads' $(ECO_CASE_DIR)/invert.rpt
	grep -q '^cells added 6, removed 0,.* inverters 1,.* selects 2,' $(ECO_CASE_DIR)/invert.rpt
	grep -q '^eco_connect _2_ A ' $(ECO_CASE_DIR)/invert.tcl

check-eco-patch-bad:
	@mkdir -p $(ECO_CASE_DIR)
	rm -f $(ECO_CASE_DIR)/patch_bad.tcl
	$(ECO_CASE) --routed tests/cases/eco_routed_bad.v --patch $(ECO_CASE_DIR)/patch_bad.tcl \
	    --report $(ECO_CASE_DIR)/patch_bad.rpt > $(ECO_CASE_DIR)/patch_bad.log; test $$? -eq 1
	grep 'differs from the base synthesis at r2/D' $(ECO_CASE_DIR)/patch_bad.rpt
	test ! -f $(ECO_CASE_DIR)/patch_bad.tcl
