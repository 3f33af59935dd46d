# Testbench runs, by make -f tools/simulation.mk

PDK_ROOT ?= /opt/pdk
DESIGN_JSON ?= design.json
SIM_DIR ?= build/tb
SIM_THREADS ?= 3
TEST ?= workload
SEED ?= 1

json_list = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); v=d$(1); print(" ".join(v or []))' $(DESIGN_JSON) 2>/dev/null)
RTL_FILES := $(call json_list,["files"])
BENCH_FILES := $(or $(call json_list,.get("bench") and d["bench"]["files"]),tb/rmap_tb.sv)
PERIOD_NS := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))

# the kit's functional models of the clock gate cell and the SRAM; the SRAM
# model prints every access, which the targets below leave out of their summary
CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_MODELS := $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

SIM_BUILD := $(SIM_DIR)/verilator
SIM_BINARY := $(SIM_BUILD)/rmap_tb
SIM_SOURCES := $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES)

.PHONY: bench benches bench4 cases

$(SIM_BINARY): $(RTL_FILES) $(BENCH_FILES) $(DESIGN_JSON)
	mkdir -p $(SIM_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -DFUNCTIONAL -DUNIT_DELAY= -j $(SIM_THREADS) --top-module rmap_tb \
	    --Mdir $(SIM_BUILD) -o rmap_tb $(SIM_SOURCES) > $(SIM_BUILD)/build.log 2>&1 \
	    || (grep -E '%Error' $(SIM_BUILD)/build.log | head -30; exit 1)

# One run in Verilator, as sign-off runs it (TEST=workload SEED=1)
bench: $(SIM_BINARY)
	$(SIM_BINARY) +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$(TEST)_$(SEED).log 2>&1; \
	    grep -E '^(ERROR|FIGURE|BENCH|test |watchdog)' $(SIM_DIR)/$(TEST)_$(SEED).log | head -60; \
	    grep -E '^BENCH' $(SIM_DIR)/$(TEST)_$(SEED).log | tail -1 | grep -qx 'BENCH PASS'

# Every run of the bench key in design.json, a line each with its plusargs,
# the verdict and the wall time
benches: $(SIM_BINARY)
	@python3 -c 'import json,sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(DESIGN_JSON) | \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
	    start=$$(date +%s.%N); \
	    $(SIM_BINARY) $$plusargs +period_ns=$(PERIOD_NS) > $(SIM_DIR)/run_$$name.log 2>&1; \
	    end=$$(date +%s.%N); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/run_$$name.log | tail -1); \
	    printf '%-32s %-11s %6.2f s\n' "$$plusargs" "$${verdict:-no verdict}" $$(awk "BEGIN { print $$end - $$start }"); \
	done

# Four-state run in Poppy, on the RTL or on a netlist (NETLIST=build/rmap/synth.v)
# with the kit's cell models
NETLIST ?=
DESIGN_SOURCES := $(if $(NETLIST),-nospecify $(NETLIST),$(RTL_FILES))

bench4:
	mkdir -p $(SIM_DIR)/poppy
	poppy sim --top rmap_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --threads $(SIM_THREADS) \
	    $(KIT_MODELS) $(DESIGN_SOURCES) $(BENCH_FILES) +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) \
	    > $(SIM_DIR)/poppy/$(TEST)_$(SEED).log 2>&1; \
	    grep -E '^(ERROR|FIGURE|BENCH|test |watchdog)' $(SIM_DIR)/poppy/$(TEST)_$(SEED).log | head -60; \
	    grep -E '^BENCH' $(SIM_DIR)/poppy/$(TEST)_$(SEED).log | tail -1 | grep -qx 'BENCH PASS'

# The model's self-test and the cases of tests/cases
cases:
	python3 model/rmap_model.py
	python3 model/make_cases.py --out tests/cases
