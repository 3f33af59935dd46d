# The project's own checks, beside sign-off

CHECKS_MK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(CHECKS_MK_DIR)/../tools/checks_sim.mk

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
RESULTS ?= build/rmap
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 3

# Inputs
# Until the routed DEF exists, the layout checks can take the placed one
# (FINAL_DEF=build/rmap/5_3_dplace.def).
FINAL_DEF ?= $(RESULTS)/final.def
SYNTH_NETLIST ?= $(RESULTS)/synth.v
SCAN_DEF ?= $(FINAL_DEF)
SCAN_NETLIST ?= $(CHECKS_DIR)/$(notdir $(basename $(SCAN_DEF))).v
SCAN_CHAINS ?= $(RESULTS)/5_2_scan_chains.tsv
CHECKS_FLOORPLAN_DEF ?= $(RESULTS)/1_floorplan.def
CHECKS_SDC ?= constraints/rmap_func.sdc
CHECKS_DESIGN ?= design.json
CHECKS_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECKS_DESIGN))

# Kit views
CHECKS_KIT := $(PDK_ROOT)/sky130A/libs.ref
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
CHECKS_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
CHECKS_LEFS = $(CHECKS_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(CHECKS_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
    $(CHECKS_KIT)/sky130_sram_macros/lef/$(CHECKS_SRAM).lef
CHECKS_MODELS = $(CHECKS_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(CHECKS_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $(CHECKS_KIT)/sky130_sram_macros/verilog/$(CHECKS_SRAM).v
CHECKS_SLOW_LIB = $(CHECKS_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CHECKS_FAST_LIB = $(CHECKS_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
CHECKS_SRAM_LIB = $(CHECKS_KIT)/sky130_sram_macros/lib/$(CHECKS_SRAM)_TT_1p8V_25C.lib
CHECKS_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Limits
# The planned size and its tolerance are read from their two fields in the
# specification, Size and LANES. The clock figures are the targets of the
# specification, Clock tree targets, for both clocks at both corners.
SIZE_PLAN := $(CHECKS_MK_DIR)/../doc/spec.rst
DIE_ASPECT_TARGET := 2.5
CLOCK_LIMITS := --limit core_clk 0.30 5.0 --limit ring_clk 0.30 5.0

CHECK_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3 $(CHECKS_MK_DIR)
CHECKS_TIMER := openroad -threads $(CHECKS_THREADS) -no_splash -exit

SCAN_SHIFT = $(CHECK_PYTHON)/scan_shift.py --models $(CHECKS_MODELS) --simulate '$(CHECKS_SIMULATE)'
# Both resets are held for the shortest time that the specification allows at
# power-up, and a domain works from the fourth rising edge after its release.
# The interface holds req_data and req_bx at 0 while req_valid is 0, and leaves
# ring_out_data free while ring_out_valid is 0.
RESET_STATE = $(CHECK_PYTHON)/reset_state.py --models $(CHECKS_MODELS) --simulate '$(CHECKS_SIMULATE)' \
    --core-period 12.475 --ring-period 50 --core-reset-cycles 16 --ring-reset-cycles 4 --settle-cycles 4 \
    --control core_clk:req_valid core_clk:req_first ring_clk:ring_out_valid \
    --quiet req_valid:req_data req_valid:req_bx
RESET_STRUCTURE = $(CHECK_PYTHON)/reset_structure.py --liberty $(CHECKS_SLOW_LIB) --rtl $(CHECKS_RTL) \
    --resets core_rst_n ring_rst_n --macros $(CHECKS_SRAM)
SIZES = $(CHECK_PYTHON)/sizes.py --lef $(CHECKS_LEFS) --plan $(SIZE_PLAN) --aspect $(DIE_ASPECT_TARGET)
CLOCK_SKEW = $(CHECK_PYTHON)/clock_skew.py --lef $(CHECKS_LEFS) $(CLOCK_LIMITS) --timer '$(CHECKS_TIMER)' \
    --corner ss_100C_1v60 '$(CHECKS_SLOW_LIB) $(CHECKS_SRAM_LIB)' $(CHECKS_RC_RULES).max.calibre \
    --corner ff_n40C_1v95 '$(CHECKS_FAST_LIB) $(CHECKS_SRAM_LIB)' $(CHECKS_RC_RULES).min.calibre \
    --estimate $(CHECKS_PLATFORM)/setRC.tcl
# The specification keeps 0.75 ns at the SRAM address and mask pins, which the
# sign-off holds to the design's 1.5 ns only.
SRAM_SLEW = $(CHECK_PYTHON)/sram_slew.py --lef $(CHECKS_LEFS) --timer '$(CHECKS_TIMER)' \
    --corner ss_100C_1v60 '$(CHECKS_SLOW_LIB) $(CHECKS_SRAM_LIB)' $(CHECKS_RC_RULES).max.calibre \
    --estimate $(CHECKS_PLATFORM)/setRC.tcl --pins '*u_macro/addr0*' '*u_macro/addr1*' '*u_macro/wmask0*'
CLOCK_GATES = $(CHECK_PYTHON)/clock_gates.py --rtl $(CHECKS_RTL) --liberty $(CHECKS_SLOW_LIB) $(CHECKS_SRAM_LIB)
LOADER_LANE = $(CHECK_PYTHON)/loader_lane.py --rtl $(CHECKS_RTL)
CONFIG_GATE = $(CHECK_PYTHON)/config_gate.py --rtl $(CHECKS_RTL)

CHECK_TARGETS := check-scan check-reset-state check-reset-structure check-sizes check-clock-skew \
    check-sram-slew check-clock-gates check-loader-lane check-config-gate
BAD_TARGETS := $(addsuffix -bad,$(CHECK_TARGETS))

.PHONY: checks checks-bad cell-origins power-units $(CHECK_TARGETS) $(BAD_TARGETS)

# Every check runs, and the target fails at the end if any of them failed.
checks checks-bad:
	@failed=0; \
	for target in $(if $(filter checks,$@),$(CHECK_TARGETS),$(BAD_TARGETS)); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=$$((failed + 1)); \
	done; \
	echo "$@: $$failed of $(words $(CHECK_TARGETS)) failed"; \
	test $$failed -eq 0

# Netlist of the layout
# The DEF is no prerequisite, so that a check never starts the layout flow.
# Its netlist is written again whenever the DEF is newer.
LAYOUT_NETLIST = \
	if [ "$(SCAN_NETLIST)" = "$(CHECKS_DIR)/$(notdir $(basename $(SCAN_DEF))).v" ]; then \
	    test -f $(SCAN_DEF) || { echo "$(1): FAIL could not run: no DEF $(SCAN_DEF)"; exit 2; }; \
	    mkdir -p $(CHECKS_DIR); \
	    if [ ! -f $(SCAN_NETLIST) ] || [ $(SCAN_DEF) -nt $(SCAN_NETLIST) ]; then \
	        TECH_LEF=$(word 1,$(CHECKS_LEFS)) CELL_LEF=$(word 2,$(CHECKS_LEFS)) SRAM_LEF=$(word 3,$(CHECKS_LEFS)) \
	        DEF=$(SCAN_DEF) NETLIST_OUT=$(SCAN_NETLIST) timeout 600 $(CHECKS_TIMER) $(CHECKS_MK_DIR)/netlist_from_def.tcl \
	            > $(SCAN_NETLIST).log 2>&1 \
	        || { rm -f $(SCAN_NETLIST); echo "$(1): FAIL could not run: no netlist from $(SCAN_DEF), see $(SCAN_NETLIST).log"; exit 2; }; \
	    fi; \
	fi

# Checks on the current build
check-scan:
	@$(call LAYOUT_NETLIST,scan shift)
	@$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS_DIR)/scan

check-reset-state:
	@$(RESET_STATE) --netlist $(SYNTH_NETLIST) --work $(CHECKS_DIR)/reset_state

# The synthesized netlist and the layout's, since layout adds buffers on the
# reset nets
check-reset-structure:
	@$(RESET_STRUCTURE) --netlist $(SYNTH_NETLIST)
	@$(call LAYOUT_NETLIST,reset structure)
	@$(RESET_STRUCTURE) --netlist $(SCAN_NETLIST)

check-sizes:
	@$(SIZES) --floorplan $(CHECKS_FLOORPLAN_DEF) --final $(FINAL_DEF)

check-clock-skew:
	@$(CLOCK_SKEW) --def $(FINAL_DEF) --sdc $(CHECKS_SDC) --work $(CHECKS_DIR)/clock_skew

check-sram-slew:
	@$(SRAM_SLEW) --def $(FINAL_DEF) --sdc $(CHECKS_SDC) --limit 0.75 --work $(CHECKS_DIR)/sram_slew

# Checks on the RTL alone
# Every clock gate's test pin is scan_mode itself, so in functional mode a
# gate passes no edge while its enable is low. The testbench cannot see this,
# because it stays at the ports.
check-clock-gates:
	@$(CLOCK_GATES) --work $(CHECKS_DIR)/clock_gates

# The table loader's lane field taken at every loader edge, rather than only
# when an access is taken, changes no output of the loader and control station.
# The proof takes about two minutes.
check-loader-lane:
	@$(LOADER_LANE) --variant tests/cases/loader_lane_mutant.patch --work $(CHECKS_DIR)/loader_lane

# Once a station access has passed a lane, every reach register of the lane
# equals the station's half-length plus the layer's bin width. The station's
# output valid keeps the configuration gate open for the edge after a write,
# which the testbench does not see. The proof takes seconds.
check-config-gate:
	@$(CONFIG_GATE) --work $(CHECKS_DIR)/config_gate

# Placed cells by origin
# A table, not a check: every stage DEF of RESULTS is read, from the floorplan
# to the final one.
cell-origins:
	@$(CHECK_PYTHON)/cell_origins.py --results $(RESULTS) --lef $(CHECKS_LEFS) --out $(CHECKS_DIR)/cell_origins.txt

# Power by group, unit and net
# A table, not a check: it reads the sign-off's power run of one design
# (POWER_SIGNOFF) with the layout and parasitics of that run.
POWER_SIGNOFF ?= build/signoff/rmap
power-units:
	@mkdir -p $(CHECKS_DIR)
	POWER_LIB=$(CHECKS_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	POWER_MACRO_LIBS="$(wildcard $(POWER_SIGNOFF)/power/macro*.lib)" \
	POWER_ODB=$(POWER_SIGNOFF)/layout/final.odb POWER_SPEF=$(POWER_SIGNOFF)/parasitics/tt_025C_1v80.spef \
	POWER_NETS=$(CHECKS_DIR)/power_nets.tsv $(CHECKS_TIMER) $(CHECKS_MK_DIR)/power_nets.tcl > $(CHECKS_DIR)/power_nets.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/power_nets.log; exit 1; }
	@$(CHECK_PYTHON)/power_units.py --signoff $(POWER_SIGNOFF) --nets $(CHECKS_DIR)/power_nets.tsv \
	    --out $(CHECKS_DIR)/power_units.txt

# Bad cases
# Each check must refuse its case with exit code 1 and name the planted fault.
# Exit code 2, a check that could not run, does not count as refusing.
check-scan-bad: BAD_RUN = $(SCAN_SHIFT) --netlist tests/cases/scan_bad.v --chains tests/cases/scan_bad.tsv \
    --work $(CHECKS_DIR)/scan_bad
check-scan-bad: BAD_FOUND = chain 1 .*comes out after 2 cycles.*chain 2 .*never comes out intact

check-reset-state-bad: BAD_RUN = $(RESET_STATE) --netlist tests/cases/reset_state_bad.v \
    --work $(CHECKS_DIR)/reset_state_bad
check-reset-state-bad: BAD_FOUND = req_first is unknown

check-reset-structure-bad: BAD_RUN = $(RESET_STRUCTURE) --netlist tests/cases/reset_structure_bad.v
check-reset-structure-bad: BAD_FOUND = outside a reset synchronizer.s first stage, such as u_output.req_valid

check-sizes-bad: BAD_RUN = $(SIZES) --floorplan tests/cases/layout_bad.def --final tests/cases/layout_bad.def
check-sizes-bad: BAD_FOUND = 8 placed cells miss the planned .*corrected in the documents.*not 2.5

check-clock-skew-bad: BAD_RUN = $(CLOCK_SKEW) --def tests/cases/layout_bad.def --sdc tests/cases/layout_bad.sdc \
    --work $(CHECKS_DIR)/clock_skew_bad
check-clock-skew-bad: BAD_FOUND = ss_100C_1v60: core_clk insertion [0-9.]+ ns, skew [0-9.]+ ns, [^;]*skew over 0.3

# No committed layout holds SRAMs, so the bad case is the placed base against a
# limit that no pin meets.
check-sram-slew-bad: BAD_RUN = $(SRAM_SLEW) --def $(RESULTS)/5_3_dplace.def --sdc $(CHECKS_SDC) --limit 0.01 \
    --work $(CHECKS_DIR)/sram_slew_bad
check-sram-slew-bad: BAD_FOUND = ss_100C_1v60: 160 pins, worst [0-9.]+ ns at \S+, [0-9]+ over 0.01 ns

check-clock-gates-bad: BAD_RUN = $(CLOCK_GATES) --edit tests/cases/clock_gate_bad.ys --work $(CHECKS_DIR)/clock_gates_bad
check-clock-gates-bad: BAD_FOUND = g_lane.2.\.u_lane\.u_station\.u_station_gate\.u_cell: SCE is constant 1, not scan_mode

check-loader-lane-bad: BAD_RUN = $(LOADER_LANE) --design-patch tests/cases/loader_lane_late.patch \
    --variant tests/cases/loader_lane_late.patch --work $(CHECKS_DIR)/loader_lane_bad
check-loader-lane-bad: BAD_FOUND = lemma fails at step [0-9]+.*variant loader_lane_late.patch differs at step [0-9]+

check-config-gate-bad: BAD_RUN = $(CONFIG_GATE) --variant tests/cases/config_gate_mutant.patch \
    --work $(CHECKS_DIR)/config_gate_bad
check-config-gate-bad: BAD_FOUND = variant config_gate_mutant.patch: reach_current of layer [0-7].* fails at step [0-9]+

$(BAD_TARGETS):
	@mkdir -p $(CHECKS_DIR)
	@$(BAD_RUN) > $(CHECKS_DIR)/$@.log 2>&1; status=$$?; cat $(CHECKS_DIR)/$@.log; \
	if [ $$status -eq 1 ] && grep -Eq -- '$(BAD_FOUND)' $(CHECKS_DIR)/$@.log; then \
	    echo "$@: refused as it must be"; \
	else \
	    echo "$@: FAIL the planted fault was not found (exit code $$status)"; exit 1; \
	fi
