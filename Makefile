# rmap: synthesis, layout to GDS, and the floorplan check

include sram/sram.mk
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
FLOORPLAN_SETTINGS := FOOTPRINT CORE_MARGIN PLACE_SITE SRAM_MASTER \
    SRAM_EDGE_MIN SRAM_GAP SRAM_TOP_GRID SRAM_TOP_OFFSET MACRO_HALO CHANNEL_MIN \
    TAP_CELL TAP_DISTANCE
PIN_SETTINGS := FOOTPRINT
SCAN_SWAP_SETTINGS := TIE_CELL
POWER_SETTINGS := POWER_NET GROUND_NET RAIL_WIDTH MET4_STRAP_WIDTH MET4_STRAP_PITCH \
    MET5_STRAP_WIDTH MET5_STRAP_PITCH SUPPLY_PIN_LENGTH MACRO_HALO
PLACE_SETTINGS := PLACE_DENSITY PLACE_ROUTE_TARGET PLACE_MAX_DENSITY LAYER_ADJUSTMENTS SIGNAL_LAYERS DONT_USE_CELLS SRAM_MASTER MACRO_HALO \
    SRAM_REGISTER_DEPTH SRAM_REGISTER_MARGIN SRAM_REGISTER_RUN
SPARE_SETTINGS := SPARE_BIN SPARE_MIN_COVER SPARE_TILES SPARE_KEEPOUT SPARE_TILE TIE_CELL
STITCH_SETTINGS := SCAN_MAX_FLOPS SCAN_BUFFER SCAN_PORT_REACH TIE_CELL
DETAIL_SETTINGS := TIE_CELL SIGNAL_LAYERS DONT_USE_CELLS
ROUTE_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENTS DONT_USE_CELLS
CTS_SETTINGS := CTS_BUFFERS CTS_ROOT_BUFFER CTS_LEAF_BUFFER CTS_SINK_BUFFER CTS_SINK_SLEW CTS_CLUSTER_DIAMETER CLOCK_SINK_REACH CTS_MAX_SKEW HOLD_MARGIN \
    TIE_CELL SIGNAL_LAYERS CLOCK_LAYERS DONT_USE_CELLS CLOCK_TRUNK_CELL CLOCK_TRUNK_LINK CLOCK_GATE_CELL \
    CLOCK_DIRECT_CELL CLOCK_DELAY_CELLS CLOCK_DELAY_ROUNDS CLOCK_DELAY_TOLERANCE
FINAL_ROUTE_SETTINGS := $(ROUTE_SETTINGS) ANTENNA_DIODE ANTENNA_MARGIN HOLD_MARGIN SLEW_MARGIN TIE_CELL
DETAIL_ROUTE_SETTINGS := SIGNAL_LAYERS DONT_USE_CELLS
BALANCE_SETTINGS := CLOCK_BALANCE_WINDOW CLOCK_BALANCE_ROUNDS CLOCK_BALANCE_TARGET CLOCK_BALANCE_DELAY_SIZES CLOCK_BALANCE_GATE_SIZES \
    CLOCK_BALANCE_BUFFER_SIZES CLOCK_DELAY_CELLS SIGNAL_LAYERS CLOCK_LAYERS TIE_CELL DONT_USE_CELLS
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
$(RESULTS)/1_floorplan.stamp: FORCE $(NETLIST) $(SRAM_LEF_RUN) $(SRAM_LIB_RUN) $(FOOTPRINT)
	@$(call stamp,$(FLOORPLAN_SETTINGS),flow/floorplan.tcl flow/floorplan.py flow/footprint.py flow/settings.py)
$(RESULTS)/1_floorplan.odb: $(RESULTS)/1_floorplan.stamp
	$(call run_stage,1_floorplan,floorplan)

# 2 pins
$(RESULTS)/2_pins.stamp: FORCE $(RESULTS)/1_floorplan.odb $(NETLIST) $(FOOTPRINT)
	@$(call stamp,$(PIN_SETTINGS),flow/pins.tcl flow/footprint.py)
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

# 5 placement: global placement, spare cells, scan chains, detailed placement
$(RESULTS)/5_1_gplace.stamp: FORCE $(RESULTS)/4_power.odb $(FUNC_SDC) $(SLOW_LIB) $(SRAM_LIB_RUN)
	@$(call stamp,$(PLACE_SETTINGS),flow/global_place.tcl flow/views.tcl)
$(RESULTS)/5_1_gplace.odb: $(RESULTS)/5_1_gplace.stamp
	$(call run_stage,5_1_gplace,global_place)

$(RESULTS)/5_1_spares.stamp: FORCE $(RESULTS)/5_1_gplace.odb $(SPARE_KEEPOUT)
	@$(call stamp,$(SPARE_SETTINGS),flow/spares.tcl flow/clock_root.tcl)
$(RESULTS)/5_1_spares.odb: $(RESULTS)/5_1_spares.stamp
	$(call run_stage,5_1_spares,spares)

$(RESULTS)/5_2_stitch.stamp: FORCE $(RESULTS)/5_1_spares.odb $(RTL_SOURCES)
	@$(call stamp,$(STITCH_SETTINGS),flow/scan_stitch.tcl flow/clock_root.tcl)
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
	@$(call stamp,$(CTS_SETTINGS),flow/clock_tree.tcl flow/clock_structure.tcl flow/clock_leaves.tcl flow/corners.tcl flow/setup_repair.tcl)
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

# 9.2 leaf balance of the clock tree on the routed wires
$(RESULTS)/9_balance.stamp: FORCE $(RESULTS)/9_droute.odb $(FUNC_SDC) $(SHIFT_SDC) $(SLOW_LIB) $(FAST_LIB) $(SRAM_LIB_RUN)
	@$(call stamp,$(BALANCE_SETTINGS),flow/clock_balance.tcl flow/clock_leaves.tcl flow/routed_edits.tcl flow/corners.tcl \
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
    --pin-order doc/hub_pin_order.csv --footprint $(FOOTPRINT) --rtl $(RTL_SOURCES)

check-floorplan: $(RESULTS)/5_3_dplace.odb
	$(CHECK_FLOORPLAN) --floorplan $(RESULTS)/1_floorplan.def --placed $(RESULTS)/5_3_dplace.def \
	    --flow-scripts flow/global_place.tcl flow/detail_place.tcl flow/global_route.tcl

# A deliberately bad floorplan, which the check must refuse with its own
# verdict rather than a crash, and the placed design against a footprint with
# one pin moved by a track and one with a die a row taller, each of which must
# fail the footprint alone
FOOTPRINT_BAD_CASES := tests/cases/footprint_moved_pin.csv tests/cases/footprint_changed_die.csv

check-floorplan-bad: $(SRAM_LEF_RUN) $(RESULTS)/5_3_dplace.odb
	$(CHECK_FLOORPLAN) --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
	    > $(RESULTS)/floorplan_bad.log; test $$? -eq 1
	cat $(RESULTS)/floorplan_bad.log
	grep -q 'floorplan and scan targets missed$$' $(RESULTS)/floorplan_bad.log
	for case in $(FOOTPRINT_BAD_CASES); do \
	    log=$(RESULTS)/$$(basename $$case .csv).log; \
	    $(subst --footprint $(FOOTPRINT),--footprint $$case,$(CHECK_FLOORPLAN)) --floorplan $(RESULTS)/1_floorplan.def \
	        --placed $(RESULTS)/5_3_dplace.def > $$log; test $$? -eq 1 || exit 1; \
	    grep FAIL $$log; \
	    test "$$(grep -c FAIL $$log)" -eq 1 && grep -q 'FAIL *footprint' $$log || exit 1; \
	done

# Bad footprints for the check above, written from the footprint
.PHONY: footprint-cases
footprint-cases: $(FOOTPRINT)
	sed -e '1s/^.*$$/# Generated by make footprint-cases from the footprint, with req_data[0] moved east by one track. A bad case./' \
	    -e '/^signal,req_data\[0\],/s/,\([0-9.]*\),\([0-9.]*\),\([0-9.]*\),\([0-9.]*\)$$/,X\1,\2,X\3,\4/' $< \
	    | python3 -c 'import re,sys; sys.stdout.write(re.sub(r"X([0-9.]+)", lambda m: "%g" % round(float(m.group(1)) + 0.46, 3), sys.stdin.read()))' \
	    > tests/cases/footprint_moved_pin.csv
	sed -e '1s/^.*$$/# Generated by make footprint-cases from the footprint, with the die one row (2.72 um) taller. A bad case./' \
	    -e 's/^die,rmap,,,0,0,\([0-9.]*\),1321.92$$/die,rmap,,,0,0,\1,1324.64/' $< > tests/cases/footprint_changed_die.csv

# Continuous integration
# The bench with coverage and mutants, the flow through placement with its
# stage checks, equivalence of the placed netlist with the RTL, the sign-off's
# early run on the placed layout, the floorplan check, every own check, the
# views check and the equivalence check on its deliberately bad case, and the
# bench and mutants of every ECO revision, and the ECO patch script on its
# small cases and its deliberately bad one.
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-bench ci-placed ci-equivalence ci-early signoff
ci: ci-bench ci-placed ci-equivalence ci-early check-floorplan check-floorplan-bad checks-bad views-bad \
    equivalence-bad eco-ci check-eco-patch check-eco-patch-bad sram-models-check sram-models-check-bad

ci-bench:
	signoff run signoff/rmap.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out build/signoff/ci-bench

ci-placed: $(RESULTS)/5_3_dplace.odb

ci-equivalence: $(RESULTS)/5_3_dplace.odb
	$(MAKE) equivalence EQ_NETLIST=$(RESULTS)/5_3_dplace.v

ci-early: $(RESULTS)/5_3_dplace.odb
	signoff run signoff/rmap.toml --early $(RESULTS)/5_3_dplace.def --out build/signoff/ci-early

# Sign-off
# The base to GDS, its whole sign-off, the project's own checks, the
# equivalence of its routed netlist and its hand-off views, then each revision
# on the base's routed database, with the same, each by ECO layout.
# rmap_layer_mask missed in metal alone (run r24), so it is made as an ECO
# like the other two, and make eco-metal ECO=rmap_layer_mask gives that miss.
# SIGNOFF_METAL names the revisions that make signoff makes in metal alone.
# Everything runs, and the target fails if anything does. After a change that
# moves the recorded figures, SIGNOFF_RECORD=--record writes them into
# runs/signoff.csv instead of comparing.
# The verdicts of a release come from the sign-off's release mode, in which
# nothing may stay open.
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?= --release
SIGNOFF_ECO := rmap_displaced rmap_eta_flag rmap_layer_mask
SIGNOFF_METAL :=

signoff: $(RESULTS)/final.gds
	status=0; \
	signoff run signoff/rmap.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) equivalence EQ_NETLIST=$(RESULTS)/final.v || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	for revision in $(SIGNOFF_ECO); do \
	    if $(MAKE) eco-layout ECO=$$revision; then \
	        signoff run signoff/$$revision.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) || status=1; \
	        $(MAKE) eco-checks ECO=$$revision || status=1; \
	        $(MAKE) eco-equivalence ECO=$$revision || status=1; \
	        $(MAKE) --no-print-directory views DESIGN=$$revision RESULTS=$(ECO_BUILD)/$$revision || status=1; \
	    else \
	        status=1; \
	    fi; \
	done; \
	for revision in $(SIGNOFF_METAL); do \
	    if $(MAKE) eco-metal ECO=$$revision; then \
	        signoff run signoff/$$revision.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) || status=1; \
	        $(MAKE) eco-checks ECO=$$revision ECO_BUILD=$(METAL_BUILD) || status=1; \
	        $(MAKE) eco-metal-equivalence-$$revision || status=1; \
	        $(MAKE) --no-print-directory views DESIGN=$$revision RESULTS=$(METAL_BUILD)/$$revision || status=1; \
	    else \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# The metal-only form of rmap_eta_flag on the base's spare cells, with its
# sign-off and own checks. It is kept apart from make signoff while it misses
# (README, Open and known limits).
.PHONY: signoff-metal
signoff-metal: $(RESULTS)/final.gds
	$(MAKE) eco-metal ECO=rmap_eta_flag
	status=0; \
	signoff run signoff/rmap_eta_flag_metal.toml -j $(SIGNOFF_JOBS) --out build/signoff/rmap_eta_flag_metal \
	    || status=1; \
	$(MAKE) eco-checks ECO=rmap_eta_flag ECO_BUILD=$(METAL_BUILD) || status=1; \
	exit $$status

# The project's own checks and the floorplan and scan check on one revision,
# whose floorplan is the base's.
# The loader proof is left out: it shows a mutant of the base harmless, and its
# comparison wraps the base's control station, whose ports eta_flag changes.
ECO_CHECK_TARGETS := check-scan check-reset-state check-reset-structure check-sizes check-clock-skew \
    check-sram-slew check-clock-gates

.PHONY: eco-checks
eco-checks:
	status=0; \
	$(MAKE) checks RESULTS=$(ECO_BUILD)/$(ECO) CHECKS_DIR=build/checks/$(ECO) CHECK_TARGETS="$(ECO_CHECK_TARGETS)" \
	    CHECKS_DESIGN=$(ECO_BUILD)/$(ECO)/design.json CHECKS_FLOORPLAN_DEF=$(RESULTS)/1_floorplan.def || status=1; \
	python3 flow/check_floorplan.py --lef $(LAYOUT_TECH_LEF) --lef $(LAYOUT_CELL_LEF) --lef $(SRAM_LEF_RUN) \
	    --pin-order doc/hub_pin_order.csv --footprint $(FOOTPRINT) \
	    --rtl $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_BUILD)/$(ECO)/design.json) \
	    --floorplan $(RESULTS)/1_floorplan.def --placed $(ECO_BUILD)/$(ECO)/final.def \
	    --flow-scripts flow/global_place.tcl flow/detail_place.tcl flow/global_route.tcl || status=1; \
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

# ----------------------------------------------------------------------------
# Hand-off views
# make views builds the views of one routed design and reads each back:
#   make views                 the base, from build/rmap into build/views/rmap
#   make views RESULTS=build/rmap PARASITICS=build/signoff/rmap/parasitics
#   make views DESIGN=rmap_eta_flag RESULTS=build/eco/rmap_eta_flag
#   make views-all             the base and both ECO revisions
# The results folder is read, never written, and is no prerequisite, so that
# the views never start the layout flow. A stamp of its final files decides
# when the views are made again. The timing views are timed on the parasitics
# that sign-off extracted from the same layout at each corner, so that they
# hold the times that were signed off.
DESIGN ?= rmap
VIEWS ?= build/views/$(DESIGN)
VIEWS_WORK ?= $(VIEWS)_work
PARASITICS ?= build/signoff/$(DESIGN)/parasitics
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
TYPICAL_LIB ?= $(SC_HD)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Cell library of each timing view
VIEW_LIB_ss_100C_1v60 := $(SLOW_LIB)
VIEW_LIB_tt_025C_1v80 := $(TYPICAL_LIB)
VIEW_LIB_ff_n40C_1v95 := $(FAST_LIB)

VIEW_SOURCES := $(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.gds
VIEW_STAMP := $(VIEWS_WORK)/results.stamp
PARASITICS_STAMP := $(VIEWS_WORK)/parasitics.stamp
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v _pg.v _max.spef _min.spef .sdc \
    $(VIEW_CORNERS:%=_%.lib) _pins.csv _spares.csv) $(VIEWS)/hub_pin_order.csv

# One session of the layout tool; $(3) sets the variables of a timing view.
# A session that stops may have written its view already, so that is removed.
define run_view_stage
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	@echo "$(VIEWS_WORK)/$(1)"
	@DESIGN=$(DESIGN) VIEWS=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) $(3) $(call views_stage,$(1),$(2)) \
	    > $(VIEWS_WORK)/$(1).log 2>&1 \
	    || { rm -f $@; tail -40 $(VIEWS_WORK)/$(1).log; exit 1; }
endef

.PHONY: views views-check views-bad
views: $(VIEW_FILES)
	$(MAKE) --no-print-directory views-check

$(VIEW_STAMP): FORCE
	@mkdir -p $(@D)
	@for file in $(VIEW_SOURCES); do test -f $$file || { echo "views: no $$file"; exit 1; }; done
	@python3 flow/stamp.py $@ $(VIEW_SOURCES) -- 'DESIGN=$(DESIGN)'

$(VIEWS)/$(DESIGN).gds: $(VIEW_STAMP)
	@mkdir -p $(@D)
	cp $(RESULTS)/final.gds $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v &: $(VIEW_STAMP) flow/handoff_lef.tcl
	$(call run_view_stage,views_lef,handoff_lef)

$(VIEWS)/$(DESIGN)_max.spef $(VIEWS)/$(DESIGN)_min.spef &: $(VIEW_STAMP) flow/handoff_spef.tcl \
    $(RC_RULES_MAX) $(RC_RULES_MIN)
	$(call run_view_stage,views_spef,handoff_spef)

# Sign-off's parasitics, which must come from the same routed DEF
$(PARASITICS_STAMP): FORCE
	@mkdir -p $(@D)
	@python3 flow/handoff_parasitics.py $(RESULTS)/final.def $(PARASITICS) $(VIEW_CORNERS)
	@python3 flow/stamp.py $@ $(VIEW_CORNERS:%=$(PARASITICS)/%.spef)

# The integration SDC, and beside it the same constraints without the port
# drivers for the timing views
$(VIEWS)/$(DESIGN).sdc $(VIEWS_WORK)/timing_view.sdc &: $(VIEW_STAMP) $(PARASITICS_STAMP) $(FUNC_SDC) \
    $(SLOW_LIB) $(SRAM_LIB_RUN) flow/handoff_sdc.tcl flow/handoff_sdc.py
	$(call run_view_stage,views_sdc,handoff_sdc,VIEW_SPEF=$(PARASITICS)/ss_100C_1v60.spef)
	python3 flow/handoff_sdc.py $(VIEWS_WORK)/func_evaluated.sdc $(FUNC_SDC) $(VIEWS)/$(DESIGN).sdc \
	    $(VIEWS_WORK)/timing_view.sdc

# One timing view a corner, each in a session of its own, since a session with
# several corners gives the fast view the slow corner's clock-to-output times
define view_liberty
$(VIEWS)/$(DESIGN)_$(1).lib: $(VIEW_STAMP) $(PARASITICS_STAMP) $(VIEWS_WORK)/timing_view.sdc $(VIEW_LIB_$(1)) \
    $(SRAM_LIB_RUN) flow/handoff_liberty.tcl
	$$(call run_view_stage,views_liberty_$(1),handoff_liberty,VIEW_CORNER=$(1) \
	    VIEW_LIBERTY="$(VIEW_LIB_$(1)) $(SRAM_LIB_RUN)" VIEW_SPEF=$(PARASITICS)/$(1).spef \
	    VIEW_SDC=$(VIEWS_WORK)/timing_view.sdc)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_liberty,$(corner))))

# Every view of the base and of each revision, one design after the other,
# as make signoff builds them
.PHONY: views-all
views-all:
	$(MAKE) --no-print-directory views
	for revision in $(SIGNOFF_ECO); do \
	    $(MAKE) --no-print-directory views DESIGN=$$revision RESULTS=$(ECO_BUILD)/$$revision || exit 1; \
	done
	for revision in $(SIGNOFF_METAL); do \
	    $(MAKE) --no-print-directory views DESIGN=$$revision RESULTS=$(METAL_BUILD)/$$revision || exit 1; \
	done

$(VIEWS)/$(DESIGN)_pins.csv: $(VIEW_STAMP) flow/handoff_pins.py
	python3 flow/handoff_pins.py $(RESULTS)/final.def $@

# Places of the spare cells, and which of them a change has taken
$(VIEWS)/$(DESIGN)_spares.csv: $(VIEW_STAMP) flow/handoff_spares.py
	python3 flow/handoff_spares.py $(RESULTS)/final.def $@

$(VIEWS)/hub_pin_order.csv: doc/hub_pin_order.csv
	@mkdir -p $(@D)
	cp $< $@

# Read-back of every view
CHECK_VIEWS = PYTHONDONTWRITEBYTECODE=1 $(VIEWS_PYTHON) checks/views.py --pin-order doc/hub_pin_order.csv \
    --timer 'sta -threads $(VIEWS_THREADS) -no_splash -exit'

views-check:
	$(CHECK_VIEWS) --design $(DESIGN) --views $(VIEWS) --def $(RESULTS)/final.def --corners $(VIEW_CORNERS) \
	    --libraries $(SLOW_LIB) $(SRAM_LIB_RUN) --work $(VIEWS_WORK)/check

# Broken views, which the read-back must refuse with every planted fault named
VIEWS_BAD := build/views/bad
VIEWS_BAD_FOUND := 'netlist: tiny_pg.v lacks 1 ports, such as VSS' 'sdc: names a machine path' \
    "sdc: the timer reports .*port 'c' not found" 'sdc: 1 ports have no clock, delay, case or exception, such as y' \
    'sdc: check_setup reports' 'spef: the timer' 'lef: no pin shape for b' 'lef: pin y has no ANTENNADIFFAREA' \
    'lef: no obstruction on met4' 'gds: label a lies on no pin shape' 'gds: no label y' \
    'liberty ss_100C_1v60: nominal conditions 25' 'liberty ss_100C_1v60: pin b has no timing arc' \
    'liberty ss_100C_1v60: no ground pin VSS' 'liberty ff_n40C_1v95: 1 of 1 outputs not faster than at ss_100C_1v60' \
    'pin order: hub_pin_order.csv differs'

views-bad:
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)/views
	@cp tests/cases/views_bad/tiny* tests/cases/views_bad/hub_pin_order.csv $(VIEWS_BAD)/views/
	@$(VIEWS_PYTHON) tests/cases/views_bad/make_tiny_gds.py $(VIEWS_BAD)/views/tiny.gds
	@$(CHECK_VIEWS) --design tiny --views $(VIEWS_BAD)/views --def tests/cases/views_bad/tiny.def \
	    --corners ss_100C_1v60 ff_n40C_1v95 --libraries $(SLOW_LIB) --work $(VIEWS_BAD)/check > $(VIEWS_BAD)/check.log 2>&1; \
	status=$$?; cat $(VIEWS_BAD)/check.log; \
	test $$status -eq 1 || { echo "views-bad: FAIL exit code $$status, not 1"; exit 1; }; \
	missing=0; \
	for found in $(VIEWS_BAD_FOUND); do \
	    grep -Eq -- "$$found" $(VIEWS_BAD)/check.log || { echo "views-bad: FAIL not found: $$found"; missing=1; }; \
	done; \
	test $$missing -eq 0 && echo "views-bad: refused as it must be"

# ECO revisions
# Each revision is a patch to the frozen RTL, applied to a copy under build/eco/
# together with its bench, and has its own synthesis and sign-off configuration.
include eco/eco.mk
include tools/eco_synthesis.mk
include flow/eco.mk
