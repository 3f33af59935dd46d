# rmap: synthesis, layout to GDS, and the floorplan check

include tools/synthesis.mk
include tools/equivalence.mk
include tools/layout.mk
include flow/settings.mk
include checks/checks.mk

RESULTS ?= build/rmap
NETLIST ?= $(SYNTH_OUT)
FUNC_SDC ?= constraints/rmap_func.sdc
SHIFT_SDC ?= constraints/rmap_shift.sdc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
LAYOUT_TECH_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
LAYOUT_CELL_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SRAM_LEF ?= $(SRAM_KIT)/lef/$(SRAM_MASTER).lef
SRAM_LEF_RUN ?= $(RESULTS)/views/$(SRAM_MASTER).lef
RTL_SOURCES ?= $(RTL_FILES)
FAST_LIB ?= $(SC_HD)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RC_RULES_MAX ?= $(RC_RULES).max.calibre
RC_RULES_MIN ?= $(RC_RULES).min.calibre
CELL_GDS ?= $(SC_HD)/gds/sky130_fd_sc_hd.gds
SRAM_GDS ?= $(SRAM_KIT)/gds/$(SRAM_MASTER).gds

export PYTHONDONTWRITEBYTECODE := 1

SETTINGS := $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *?=.*/\1/p' flow/settings.mk)
export $(SETTINGS)
export RESULTS NETLIST FUNC_SDC SHIFT_SDC PLATFORM_DIR LAYOUT_TECH_LEF LAYOUT_CELL_LEF
export SRAM_LEF_RUN SLOW_LIB SRAM_LIB_RUN RTL_SOURCES FAST_LIB RC_RULES_MAX RC_RULES_MIN

# Settings that each stage reads
FLOORPLAN_SETTINGS := CORE_UTILIZATION DIE_ASPECT CORE_MARGIN PLACE_SITE SRAM_MASTER \
    SRAM_EDGE_MIN SRAM_GAP SRAM_TOP_GRID SRAM_TOP_OFFSET MACRO_HALO CHANNEL_MIN \
    TAP_CELL TAP_DISTANCE
PIN_SETTINGS := PIN_LAYER_HORIZONTAL_EDGES PIN_CORNER_MARGIN NORTH_PIN_PITCH
SCAN_SWAP_SETTINGS := TIE_CELL
POWER_SETTINGS := POWER_NET GROUND_NET RAIL_WIDTH MET4_STRAP_WIDTH MET4_STRAP_PITCH \
    MET5_STRAP_WIDTH MET5_STRAP_PITCH SUPPLY_PIN_LENGTH MACRO_HALO
PLACE_SETTINGS := PLACE_DENSITY SIGNAL_LAYERS DONT_USE_CELLS SRAM_MASTER MACRO_HALO \
    SRAM_REGISTER_DEPTH SRAM_REGISTER_MARGIN SRAM_REGISTER_RUN
STITCH_SETTINGS := SCAN_MAX_FLOPS SCAN_BUFFER TIE_CELL PIN_LAYER_HORIZONTAL_EDGES NORTH_PIN_PITCH
DETAIL_SETTINGS := TIE_CELL SIGNAL_LAYERS DONT_USE_CELLS
ROUTE_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENTS DONT_USE_CELLS
CTS_SETTINGS := CTS_BUFFERS CTS_ROOT_BUFFER CTS_LEAF_BUFFER CTS_MAX_SKEW HOLD_MARGIN \
    TIE_CELL SIGNAL_LAYERS CLOCK_LAYERS DONT_USE_CELLS
FINAL_ROUTE_SETTINGS := $(ROUTE_SETTINGS) ANTENNA_DIODE ANTENNA_MARGIN HOLD_MARGIN SLEW_MARGIN TIE_CELL
DETAIL_ROUTE_SETTINGS := SIGNAL_LAYERS DONT_USE_CELLS
BALANCE_SETTINGS := CLOCK_BALANCE_SKEW CLOCK_BALANCE_ROUNDS CLOCK_BALANCE_WINDOW CLOCK_BALANCE_SIZE_ROUNDS \
    CLOCK_BALANCE_LARGER_GAIN SIGNAL_LAYERS CLOCK_LAYERS TIE_CELL DONT_USE_CELLS
FINISH_SETTINGS := FILL_CELLS POWER_NET GROUND_NET DONT_USE_CELLS
ECO_SETTINGS := ECO_SLEW_MARGIN ECO_HOLD_MARGIN ECO_ROUNDS FILL_CELLS SIGNAL_LAYERS CLOCK_LAYERS TIE_CELL \
    DONT_USE_CELLS

stamp = python3 flow/stamp.py $@ $(filter-out FORCE,$^) $(2) tools/layout_stage.tcl -- \
    $(foreach name,$(1) LAYOUT_ALLOW,'$(name)=$($(name))') 'checks=$(LAYOUT_CHECKS_$(basename $(@F)))'

# One stage: a script of the layout tool, its log and its run time
define run_stage
	@echo "$(RESULTS)/$(1)"
	@start=$$(date +%s); \
	$(call layout_stage,$(1),$(2)) > $(RESULTS)/$(1).log 2>&1 || { tail -40 $(RESULTS)/$(1).log; exit 1; }; \
	echo "elapsed_s $$(( $$(date +%s) - start ))" | tee -a $(RESULTS)/$(1).log
endef

.PHONY: floorplan place groute cts route gds picture routed-picture ci-flow \
    check-floorplan check-floorplan-bad FORCE
floorplan: $(RESULTS)/4_power.odb
place: $(RESULTS)/5_3_dplace.odb
groute: $(RESULTS)/6_groute.odb $(RESULTS)/rmap_congestion.png
cts: $(RESULTS)/7_cts.odb
route: $(RESULTS)/final.def
gds: $(RESULTS)/final.gds
picture: $(RESULTS)/rmap_placed.png
routed-picture: $(RESULTS)/rmap_routed.png

# Run-time views
$(SRAM_LEF_RUN): $(SRAM_LEF) flow/sram_lef.py
	@mkdir -p $(@D)
	python3 flow/sram_lef.py $< $@

# 1 floorplan
$(RESULTS)/1_floorplan.stamp: FORCE $(NETLIST) $(SRAM_LEF_RUN) $(SRAM_LIB_RUN)
	@$(call stamp,$(FLOORPLAN_SETTINGS),flow/floorplan.tcl flow/floorplan.py flow/settings.py)
$(RESULTS)/1_floorplan.odb: $(RESULTS)/1_floorplan.stamp
	$(call run_stage,1_floorplan,floorplan)

# 2 pins
$(RESULTS)/2_pins.stamp: FORCE $(RESULTS)/1_floorplan.odb $(NETLIST) doc/hub_pin_order.csv
	@$(call stamp,$(PIN_SETTINGS),flow/pins.tcl flow/pins.py flow/settings.py)
$(RESULTS)/2_pins.odb: $(RESULTS)/2_pins.stamp
	$(call run_stage,2_pins,pins)

# 3 scan flip-flops
$(RESULTS)/3_scan_swap.stamp: FORCE $(RESULTS)/2_pins.odb
	@$(call stamp,$(SCAN_SWAP_SETTINGS),flow/scan_swap.tcl)
$(RESULTS)/3_scan_swap.odb: $(RESULTS)/3_scan_swap.stamp
	$(call run_stage,3_scan_swap,scan_swap)

# 4 power grid
$(RESULTS)/4_power.stamp: FORCE $(RESULTS)/3_scan_swap.odb
	@$(call stamp,$(POWER_SETTINGS),flow/power.tcl)
$(RESULTS)/4_power.odb: $(RESULTS)/4_power.stamp
	$(call run_stage,4_power,power)

# 5 placement: global placement, scan chains, detailed placement
$(RESULTS)/5_1_gplace.stamp: FORCE $(RESULTS)/4_power.odb $(FUNC_SDC) $(SLOW_LIB) $(SRAM_LIB_RUN)
	@$(call stamp,$(PLACE_SETTINGS),flow/global_place.tcl flow/views.tcl)
$(RESULTS)/5_1_gplace.odb: $(RESULTS)/5_1_gplace.stamp
	$(call run_stage,5_1_gplace,global_place)

$(RESULTS)/5_2_stitch.stamp: FORCE $(RESULTS)/5_1_gplace.odb $(RTL_SOURCES)
	@$(call stamp,$(STITCH_SETTINGS),flow/scan_stitch.tcl)
$(RESULTS)/5_2_stitch.odb: $(RESULTS)/5_2_stitch.stamp
	$(call run_stage,5_2_stitch,scan_stitch)

$(RESULTS)/5_3_dplace.stamp: FORCE $(RESULTS)/5_2_stitch.odb $(FUNC_SDC) $(SLOW_LIB) $(SRAM_LIB_RUN)
	@$(call stamp,$(DETAIL_SETTINGS),flow/detail_place.tcl flow/views.tcl)
$(RESULTS)/5_3_dplace.odb: $(RESULTS)/5_3_dplace.stamp
	$(call run_stage,5_3_dplace,detail_place)

# 6 global route, for congestion only
$(RESULTS)/6_groute.stamp: FORCE $(RESULTS)/5_3_dplace.odb
	@$(call stamp,$(ROUTE_SETTINGS),flow/global_route.tcl flow/views.tcl)
$(RESULTS)/6_groute.odb: $(RESULTS)/6_groute.stamp
	$(call run_stage,6_groute,global_route)

# 7 clock trees, then setup and hold repair
$(RESULTS)/7_cts.stamp: FORCE $(RESULTS)/5_3_dplace.odb $(FUNC_SDC) $(SHIFT_SDC) $(SLOW_LIB) $(FAST_LIB) $(SRAM_LIB_RUN)
	@$(call stamp,$(CTS_SETTINGS),flow/clock_tree.tcl flow/corners.tcl flow/setup_repair.tcl)
$(RESULTS)/7_cts.odb: $(RESULTS)/7_cts.stamp
	$(call run_stage,7_cts,clock_tree)

# 8 global route and antennas
$(RESULTS)/8_groute.stamp: FORCE $(RESULTS)/7_cts.odb $(SRAM_LEF_RUN)
	@$(call stamp,$(FINAL_ROUTE_SETTINGS),flow/route_global.tcl flow/corners.tcl)
$(RESULTS)/8_groute.odb: $(RESULTS)/8_groute.stamp
	$(call run_stage,8_groute,route_global)

# 9 detailed route
$(RESULTS)/9_droute.stamp: FORCE $(RESULTS)/8_groute.odb
	@$(call stamp,$(DETAIL_ROUTE_SETTINGS),flow/route_detail.tcl flow/corners.tcl)
$(RESULTS)/9_droute.odb: $(RESULTS)/9_droute.stamp
	$(call run_stage,9_droute,route_detail)

# 9.2 clock balance on the routed wires
$(RESULTS)/9_balance.stamp: FORCE $(RESULTS)/9_droute.odb $(FUNC_SDC) $(SHIFT_SDC) $(SLOW_LIB) $(FAST_LIB) $(SRAM_LIB_RUN)
	@$(call stamp,$(BALANCE_SETTINGS),flow/clock_balance.tcl flow/routed_edits.tcl flow/corners.tcl $(LAYOUT_HOOKS) \
	    $(RC_RULES_MAX) $(RC_RULES_MIN))
$(RESULTS)/9_balance.odb: $(RESULTS)/9_balance.stamp
	$(call run_stage,9_balance,clock_balance)

# 10 fill
$(RESULTS)/10_final.stamp: FORCE $(RESULTS)/9_balance.odb
	@$(call stamp,$(FINISH_SETTINGS),flow/finish.tcl)
$(RESULTS)/10_final.odb: $(RESULTS)/10_final.stamp
	$(call run_stage,10_final,finish)

# 11 repair on extracted wires, and the final database, DEF and netlist
$(RESULTS)/11_eco.stamp: FORCE $(RESULTS)/10_final.odb $(FUNC_SDC) $(SHIFT_SDC) $(SLOW_LIB) $(FAST_LIB) $(SRAM_LIB_RUN)
	@$(call stamp,$(ECO_SETTINGS),flow/eco.tcl flow/routed_edits.tcl flow/corners.tcl $(RC_RULES_MAX) $(RC_RULES_MIN))
$(RESULTS)/final.odb: $(RESULTS)/11_eco.stamp
	$(call run_stage,11_eco,eco)
$(RESULTS)/final.def $(RESULTS)/final.v: $(RESULTS)/final.odb ;

# GDS of the routed block, merged from the cells' and the SRAM's own layouts
# The DEF is read from its own folder, where the layer map finds the LEFs that
# its vias come from.
$(RESULTS)/final.gds: $(RESULTS)/final.def flow/gds.py $(SRAM_LEF_RUN)
	klayout -zz -r flow/gds.py -rd def_file=$(abspath $(RESULTS)/final.def) -rd out=$(abspath $@) \
	    -rd tech_lef=$(abspath $(LAYOUT_TECH_LEF)) -rd cell_lef=$(abspath $(LAYOUT_CELL_LEF)) \
	    -rd sram_lef=$(abspath $(SRAM_LEF_RUN)) -rd layer_map=$(abspath $(PLATFORM_DIR)/sky130hd.lyt) \
	    -rd cell_gds=$(CELL_GDS) -rd sram_gds=$(SRAM_GDS) > $(RESULTS)/gds.log 2>&1 \
	    || { tail -20 $(RESULTS)/gds.log; exit 1; }
	tail -3 $(RESULTS)/gds.log

# Flow through global placement, for CI
# Each stage fails on its own checks: an SDC object that matches nothing stops
# any stage, the power stage checks that every supply pin is on its net, the
# floorplan holds the SRAMs to legal sites, and global placement fails on an
# unconstrained endpoint.
ci-flow: $(RESULTS)/5_1_gplace.odb

# Pictures of the placed design and of its congestion
# The viewer skips cells under a pixel, so it draws at full width and the
# picture is scaled down and reduced to a few colours afterwards.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -threads $(LAYOUT_THREADS) -no_splash -gui -exit flow/picture.tcl

$(RESULTS)/rmap_placed.png: $(RESULTS)/5_3_dplace.odb flow/picture.tcl
	DEF=$(RESULTS)/5_3_dplace.def PICTURE=$(RESULTS)/picture_full.png PICTURE_WIDTH=1400 \
	    $(PICTURE_RUN) > $(RESULTS)/picture.log 2>&1 || { tail -20 $(RESULTS)/picture.log; exit 1; }
	convert $(RESULTS)/picture_full.png -resize 1000x -colors 8 $@

$(RESULTS)/rmap_congestion.png: $(RESULTS)/6_groute.odb flow/picture.tcl
	DEF=$(RESULTS)/5_3_dplace.def CONGESTION=$(RESULTS)/6_congestion.rpt PICTURE=$(RESULTS)/congestion_full.png \
	    PICTURE_WIDTH=1600 $(PICTURE_RUN) > $(RESULTS)/congestion_picture.log 2>&1 \
	    || { tail -20 $(RESULTS)/congestion_picture.log; exit 1; }
	convert $(RESULTS)/congestion_full.png -colors 16 $@

# Picture of the routed design
$(RESULTS)/rmap_routed.png: $(RESULTS)/final.def flow/picture.tcl
	DEF=$(RESULTS)/final.def ROUTED=1 PICTURE=$(RESULTS)/routed_full.png PICTURE_WIDTH=1400 \
	    $(PICTURE_RUN) > $(RESULTS)/routed_picture.log 2>&1 || { tail -20 $(RESULTS)/routed_picture.log; exit 1; }
	convert $(RESULTS)/routed_full.png -resize 1000x -colors 16 $@

# Floorplan and scan targets
CHECK_FLOORPLAN = python3 flow/check_floorplan.py --lef $(LAYOUT_TECH_LEF) --lef $(LAYOUT_CELL_LEF) --lef $(SRAM_LEF_RUN) \
    --pin-order doc/hub_pin_order.csv --rtl $(RTL_SOURCES)

check-floorplan: $(RESULTS)/5_3_dplace.odb
	$(CHECK_FLOORPLAN) --floorplan $(RESULTS)/1_floorplan.def --placed $(RESULTS)/5_3_dplace.def \
	    --flow-scripts flow/global_place.tcl flow/detail_place.tcl flow/global_route.tcl

# A deliberately bad floorplan, which the check must refuse with its own
# verdict rather than a crash
check-floorplan-bad: $(SRAM_LEF_RUN)
	$(CHECK_FLOORPLAN) --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
	    > $(RESULTS)/floorplan_bad.log; test $$? -eq 1
	cat $(RESULTS)/floorplan_bad.log
	grep -q 'floorplan and scan targets missed$$' $(RESULTS)/floorplan_bad.log

# Continuous integration
# The bench with coverage and mutants, the flow through placement with its
# stage checks, equivalence of the placed netlist with the RTL, the sign-off's
# early run on the placed layout, the floorplan check, and every own check on
# its deliberately bad case.
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-bench ci-placed ci-equivalence ci-early signoff
ci: ci-bench ci-placed ci-equivalence ci-early check-floorplan check-floorplan-bad checks-bad

ci-bench:
	signoff run signoff/rmap.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out build/signoff/ci-bench

ci-placed: $(RESULTS)/5_3_dplace.odb

ci-equivalence: $(RESULTS)/5_3_dplace.odb
	$(MAKE) equivalence EQ_NETLIST=$(RESULTS)/5_3_dplace.v

ci-early: $(RESULTS)/5_3_dplace.odb
	signoff run signoff/rmap.toml --early $(RESULTS)/5_3_dplace.def --out build/signoff/ci-early

# Sign-off
# Everything to GDS, then the whole sign-off and the project's own checks. Both
# always run, and the target fails if either does.
signoff: $(RESULTS)/final.gds
	status=0; \
	signoff run signoff/rmap.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# SRAM read path margin
# The SRAMs have a typical view only, so this margin is an estimate and is
# reported apart from the signed-off slack. It reads the slow corner's
# parasitics that the last sign-off run extracted.
SRAM_PATH_SPEF ?= build/signoff/rmap/parasitics/ss_100C_1v60.spef
.PHONY: sram-path
sram-path: $(RESULTS)/final.def
	SPEF=$(SRAM_PATH_SPEF) openroad -threads 4 -no_splash -exit flow/sram_path.tcl > $(RESULTS)/sram_path.rpt 2>&1 \
	    || { tail -20 $(RESULTS)/sram_path.rpt; exit 1; }
	grep -E 'slack|data arrival|data required' $(RESULTS)/sram_path.rpt | head -8
