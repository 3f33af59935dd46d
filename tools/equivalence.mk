# Equivalence of a netlist with the RTL, by eqcheck

ifndef SYNTHESIS_MK
include $(dir $(lastword $(MAKEFILE_LIST)))synthesis.mk
endif
EQUIVALENCE_GOAL := $(.DEFAULT_GOAL)

# The synthesized netlist by default, or a later netlist of the same synthesis
# (EQ_NETLIST=build/rmap/final.v). A netlist of changed RTL also needs EQ_NAME,
# EQ_RTL and EQ_STAGES, the hints of that RTL's synthesis.
EQ_NETLIST ?= $(SYNTH_OUT)
EQ_RTL ?= $(RTL_FILES)
EQ_NAME ?= $(basename $(notdir $(EQ_NETLIST)))
EQ_DIR := build/syn/eq/$(EQ_NAME)
EQ_STAGES ?= build/syn/lanes$(LANES)/stages
EQ_WALL_S ?= 3600
EQ_TOP ?= rmap
EQ_PARAMETERS ?= LANES=$(LANES)
EQ_CLOCKS ?= core_clk ring_clk

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: equivalence equivalence-bad
# eqcheck refuses paths through links (build/ is one) and inputs in its working
# folder, so the job runs in the real folder with its inputs in in/.
# The layout copies each clock gate to every clock tap that holds its
# registers. cloned_gates lets a paired register take its clock from such a
# copy. The checker still proves each copy's clock, enable and test pin
# against the gate's, and takes only the copies' latches to power up alike.
equivalence: $(EQ_NETLIST) $(SRAM_LIB_RUN)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(EQ_TOP) $(addprefix -G ,$(EQ_PARAMETERS)) --lib $(SLOW_LIB) --lib $(SRAM_LIB_RUN) \
	    $(addprefix -I ,$(RTL_INCLUDES)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(EQ_RTL) > $(EQ_DIR)/ref.log 2>&1
	python3 $(TOOLS_DIR)/eqcheck_netlist.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v --top $(EQ_TOP) --remove-port scan_out
	$(if $(EQ_STAGES),cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(EQ_TOP)'" \
	    "verilog_design2_top: '$(EQ_TOP)'" \
	    "liberty_files: ['$(abspath $(SLOW_LIB))', '$(realpath $(SRAM_LIB_RUN))']" \
	    "registers: paired" \
	    "cloned_gates: allow" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(EQ_CLOCKS),'$(clock)'))]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    $(if $(EQ_STAGES),"hints: ['in/stages']") \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQ_WALL_S)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E 'Verdict|No difference|difference|suspect|without partner' run.log | tail -6; exit $$status

# Planted faults
# A small block, routed by hand with a copy of its clock gate, must pass. One
# copy whose enable is inverted must not, and neither must the routed block
# with one gate of its logic changed. A fault may end as a difference (1) or
# undecided (2), so the cases name the cell that the checker must suspect.
EQ_CASE := EQ_TOP=eq_gate_copy EQ_PARAMETERS= EQ_CLOCKS=core_clk EQ_STAGES= \
    EQ_RTL="rtl/rmap_clock_gate.sv tests/cases/eq_gate_copy.sv"

equivalence-bad:
	$(MAKE) --no-print-directory equivalence $(EQ_CASE) EQ_NETLIST=tests/cases/eq_gate_copy_routed.v
	for case in eq_gate_copy_bad:u_clock_gate_1_band eq_logic_bad:_5_; do \
	    netlist=$${case%%:*}; cell=$${case#*:}; \
	    if $(MAKE) --no-print-directory equivalence $(EQ_CASE) EQ_NETLIST=tests/cases/$$netlist.v; then \
	        echo "equivalence-bad: FAIL $$netlist.v passed"; exit 1; \
	    fi; \
	    grep -q "suspect: $$cell " build/syn/eq/$$netlist/run.log \
	        || { echo "equivalence-bad: FAIL $$netlist.v failed without suspecting $$cell"; exit 1; }; \
	done
	@echo "equivalence-bad: both planted faults refused"

.DEFAULT_GOAL := $(EQUIVALENCE_GOAL)
