# Layout in laypnr, which takes OpenROAD's commands

LAYOUT_THREADS := 8

# Messages that may pass
# STA-9790: the SRAM Liberty's default_connection_class, which timing ignores.
# STA-9719: the fast library repeats the slow one's cells, as it must. Each
# scene takes its delays from its own library list (define_scene -liberty).
# STA-1556: the end-of-stage checks name no scene and take the first, which is
# the slow corner that they are meant to judge.
# DRT-9890: current density and metal density rules of the technology LEF,
# which the router does not hold. Current density is judged from the drop
# analysis, and metal density by the sign-off decks.
LAYOUT_ALLOW := STA-9790 STA-9719 STA-1556 DRT-9890

# Checks at the end of a stage
# timed: no unconstrained endpoint. power_grid: every supply pin on a whole
# net. placement: every cell and macro legal. clocked: every register on a
# built tree. routed, route_violations, antennas: every net routed, with no
# marker of the router's checker and no antenna fault.
LAYOUT_CHECKS_4_power := power_grid
LAYOUT_CHECKS_5_1_gplace := timed
LAYOUT_CHECKS_5_3_dplace := placement power_grid timed
LAYOUT_CHECKS_6_groute := placement power_grid timed
LAYOUT_CHECKS_7_cts := placement power_grid timed clocked
LAYOUT_CHECKS_8_groute := placement power_grid timed
LAYOUT_CHECKS_9_droute := routed route_violations antennas
LAYOUT_CHECKS_9_balance := placement power_grid routed route_violations antennas
LAYOUT_CHECKS_10_final := placement power_grid routed route_violations antennas
LAYOUT_CHECKS_11_eco := placement power_grid timed routed route_violations antennas

# $(call layout_stage,STAGE,SCRIPT) runs flow/SCRIPT.tcl in a session of its
# own and records the run in $(RESULTS)/STAGE.run.json. The stage fails where
# the tool would drop or guess a constraint or setting (an SDC object that
# matches nothing, say), and on the checks named for it above.
layout_stage = STAGE_SCRIPT=flow/$(2).tcl STAGE_CHECKS="$(LAYOUT_CHECKS_$(1))" LAYOUT_ALLOW="$(LAYOUT_ALLOW)" \
    laypnr -threads $(LAYOUT_THREADS) -no_splash --run-record $(RESULTS)/$(1).run.json --no-guess \
    -exit tools/layout_stage.tcl

# Hand-off views
# $(call views_stage,STAGE,SCRIPT) runs flow/SCRIPT.tcl for make views on
# VIEWS_THREADS threads. Its run record goes to VIEWS_WORK, because the results
# that the views are made from may be a copy that must not change.
VIEWS_THREADS := 4

# LPN-0006: the timing view leaves out the exceptions between core_clk and
# ring_clk, since they have -to. They bound only paths between registers inside
# the block, and no port's path crosses between the clocks, so no arc of the
# view changes.
VIEWS_ALLOW := LPN-0006
views_stage = STAGE_SCRIPT=flow/$(2).tcl STAGE_CHECKS="$(LAYOUT_CHECKS_$(1))" \
    LAYOUT_ALLOW="$(LAYOUT_ALLOW) $(VIEWS_ALLOW)" \
    laypnr -threads $(VIEWS_THREADS) -no_splash --run-record $(VIEWS_WORK)/$(1).run.json --no-guess \
    -exit tools/layout_stage.tcl
