# Synthesis with gatesyn

SYNTHESIS_MK := $(lastword $(MAKEFILE_LIST))
TOOLS_DIR := $(patsubst %/,%,$(dir $(SYNTHESIS_MK)))
SYNTHESIS_GOAL := $(.DEFAULT_GOAL)
PDK_ROOT ?= /opt/pdk
THREADS ?= 4
LANES ?= 4
DESIGN_JSON ?= design.json
SYNTH_SDC ?= constraints/rmap_func.sdc
SYNTH_OUT ?= build/rmap/synth.v

SC_HD := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SLOW_LIB := $(SC_HD)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(SRAM_KIT)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
TECH_LEF := $(SC_HD)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEFS := $(SC_HD)/lef/sky130_fd_sc_hd.lef $(SRAM_KIT)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# The SRAM view with the 0.04 ns slew limit of its address and mask pins raised
# to 0.5 ns, the view's own default. No cell meets 0.04 ns, so repair would stop
# on it. Sign-off holds these pins to the SDC's design limit instead.
SRAM_LIB_RUN := build/syn/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_INCLUDES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON) 2>/dev/null)

# synth makes build/rmap/synth.v at LANES = 4 with its reports. synth-lanes
# (LANES=3, say) fills only build/syn/lanes3/, for the cell count.
.PHONY: synth synth-lanes
synth: $(SYNTH_OUT)
synth-lanes: build/syn/lanes$(LANES)/synth.v

$(SRAM_LIB_RUN): $(SRAM_LIB)
	mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' $< > $@

.PRECIOUS: build/syn/lanes%/files.f build/syn/lanes%/synth.v

build/syn/lanes%/files.f: $(DESIGN_JSON)
	mkdir -p $(@D)
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

build/syn/lanes%/synth.v: build/syn/lanes%/files.f $(RTL_FILES) $(SYNTH_SDC) $(TOOLS_DIR)/synth.tcl $(SRAM_LIB_RUN)
	rm -rf $(@D)/stages
	gatesyn $(TOOLS_DIR)/synth.tcl out $(@D) lanes $* threads $(THREADS) \
	    liberty $(SLOW_LIB) sram_liberty $(SRAM_LIB_RUN) \
	    tech_lef $(TECH_LEF) lefs "$(CELL_LEFS)" \
	    files $< includes "$(RTL_INCLUDES)" sdc $(SYNTH_SDC) \
	    > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log || true
	cat $(@D)/counts.txt

$(SYNTH_OUT): build/syn/lanes4/synth.v
	mkdir -p $(@D)
	cp $< $@
	cp build/syn/lanes4/counts.txt $(@D)/synth_counts.txt
	cp build/syn/lanes4/cells.txt $(@D)/synth_cells.txt

.DEFAULT_GOAL := $(SYNTHESIS_GOAL)
