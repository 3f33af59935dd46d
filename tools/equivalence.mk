# Equivalence of a netlist with the RTL, by eqcheck.
#   make equivalence                              build/rmap/synth.v against the RTL
#   make equivalence EQ_NETLIST=build/rmap/placed.v  a later netlist of the same synthesis
#   make equivalence EQ_NETLIST=N.v EQ_NAME=NAME EQ_RTL="FILES" EQ_STAGES=DIR
#                                                 a netlist of changed RTL, with that RTL's synthesis hints

ifndef SYNTHESIS_MK
include $(dir $(lastword $(MAKEFILE_LIST)))synthesis.mk
endif
EQUIVALENCE_GOAL := $(.DEFAULT_GOAL)

EQ_NETLIST ?= $(SYNTH_OUT)
EQ_RTL ?= $(RTL_FILES)
EQ_NAME ?= $(basename $(notdir $(EQ_NETLIST)))
EQ_DIR := build/syn/eq/$(EQ_NAME)
EQ_STAGES ?= build/syn/lanes$(LANES)/stages
EQ_WALL_S ?= 3600

.PHONY: equivalence
# eqcheck refuses paths through links (build/ is one) and inputs in its working
# folder, so the job runs in the real folder with its inputs in in/.
equivalence: $(EQ_NETLIST) $(SRAM_LIB_RUN)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top rmap -G LANES=$(LANES) --lib $(SLOW_LIB) --lib $(SRAM_LIB_RUN) \
	    $(addprefix -I ,$(RTL_INCLUDES)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(EQ_RTL) > $(EQ_DIR)/ref.log 2>&1
	python3 $(TOOLS_DIR)/eqcheck_netlist.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v --top rmap --remove-port scan_out
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'rmap'" \
	    "verilog_design2_top: 'rmap'" \
	    "liberty_files: ['$(abspath $(SLOW_LIB))', '$(realpath $(SRAM_LIB_RUN))']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'ring_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQ_WALL_S)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E 'Verdict|No difference|difference' run.log | tail -3; exit $$status

.DEFAULT_GOAL := $(EQUIVALENCE_GOAL)
