# Layout tool: laypnr, which takes OpenROAD's command line and Tcl.
# Each stage script of flow/ runs in a session of its own on four threads, under
# the tool's run record. A stage fails where the tool would drop or guess a
# constraint or setting (an SDC object that matches nothing, say), and on the
# checks named for it below.

LAYOUT_THREADS := 4

# Messages that may pass
# STA-9790: the SRAM Liberty's default_connection_class, which timing ignores.
LAYOUT_ALLOW := STA-9790

# Checks at the end of a stage
# timed: no unconstrained endpoint. power_grid: every supply pin on a whole
# net. placement: every cell and macro legal.
LAYOUT_CHECKS_5_1_gplace := timed
LAYOUT_CHECKS_5_3_dplace := placement power_grid timed
LAYOUT_CHECKS_6_groute := placement power_grid timed

# $(call layout_stage,STAGE,SCRIPT) runs flow/SCRIPT.tcl and records the run in
# $(RESULTS)/STAGE.run.json.
layout_stage = STAGE_SCRIPT=flow/$(2).tcl STAGE_CHECKS="$(LAYOUT_CHECKS_$(1))" LAYOUT_ALLOW="$(LAYOUT_ALLOW)" \
    laypnr -threads $(LAYOUT_THREADS) -no_splash --run-record $(RESULTS)/$(1).run.json --no-guess \
    -exit tools/layout_stage.tcl
