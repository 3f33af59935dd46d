# Synthesis of the ECO revisions with gatesyn

# Libraries, constraints and threads come from synthesis.mk, which is included
# first.
ECO_SYNTH_BASE := build/eco/base

# $(call eco_gatesyn,FOLDER,FILE LIST,INCLUDES,CHOICES OR none)
eco_gatesyn = gatesyn $(TOOLS_DIR)/eco_synth.tcl out $(1) lanes $(LANES) threads $(THREADS) like $(4) \
    liberty $(SLOW_LIB) sram_liberty $(SRAM_LIB_RUN) tech_lef $(TECH_LEF) lefs "$(CELL_LEFS)" \
    files $(2) includes "$(3)" sdc $(SYNTH_SDC) > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; exit 1)

ECO_SYNTH_SCRIPTS := $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/eco_synth.tcl

# $(call spare_map,LOGIC,MAPPED,CELLS,SDC) maps a metal-only patch's gates onto
# the spare kinds alone, timed by SDC, with its own proof of the mapping
SPARE_MAP_SCRIPT := $(TOOLS_DIR)/spare_map.tcl
spare_map = gatesyn $(SPARE_MAP_SCRIPT) liberty $(SLOW_LIB) in $(1) out $(2) cells "$(3)" sdc $(4) \
    > $(2:.v=.log) 2>&1 || (tail -20 $(2:.v=.log); exit 1); grep -E 'PROOF-001|FLOW-040' $(2:.v=.log)

# The base, built again from the same script and settings to record its
# choices, which gives the same netlist as make synth
$(ECO_SYNTH_BASE)/synth.v: $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SDC) $(ECO_SYNTH_SCRIPTS) $(SRAM_LIB_RUN)
	rm -rf $(@D)/syn
	mkdir -p $(@D)/syn
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $(@D)/syn/files.f
	$(call eco_gatesyn,$(@D)/syn,$(@D)/syn/files.f,$(RTL_INCLUDES),none)
	cp $(@D)/syn/synth.v $@

# A revision, built like the base (synthesize -like)
.PRECIOUS: build/eco/%/synth.v

build/eco/%/synth.v: build/eco/%/design.json $(ECO_SYNTH_BASE)/synth.v $(SYNTH_SDC) $(ECO_SYNTH_SCRIPTS) $(SRAM_LIB_RUN)
	rm -rf $(@D)/syn
	mkdir -p $(@D)/syn
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $(@D)/syn/files.f
	$(call eco_gatesyn,$(@D)/syn,$(@D)/syn/files.f,$(patsubst rtl/%,$(@D)/rtl/%,$(RTL_INCLUDES)),$(ECO_SYNTH_BASE)/syn/choices.txt)
	grep -E 'FLOW-04[0-2]|FLOW-063|PROOF-001' $(@D)/syn/synth.log || true
	cp $(@D)/syn/synth.v $@
	cat $(@D)/syn/counts.txt
