# Layout tool for the ECO stage: laypnr, on ECO_THREADS threads.

ECO_THREADS := 4

# Checks at the end of the ECO stage, as for the base's last stage
LAYOUT_CHECKS_eco := placement power_grid timed routed route_violations antennas
LAYOUT_CHECKS_metal_final := placement routed route_violations antennas

# Errors that a stage's script catches and handles
# DRT-0073: the spare access probe lets the router stop on the pins that it
# cannot enter, takes the pins named out and routes again.
LAYOUT_HANDLED_spare_access := DRT-0073

# $(call eco_layout_stage,STAGE,SCRIPT,FOLDER) runs flow/SCRIPT.tcl and records
# the run in FOLDER/STAGE.run.json.
eco_layout_stage = STAGE_SCRIPT=flow/$(2).tcl STAGE_CHECKS="$(LAYOUT_CHECKS_$(1))" LAYOUT_ALLOW="$(LAYOUT_ALLOW)" \
    $(if $(LAYOUT_HANDLED_$(1)),STAGE_HANDLED="$(LAYOUT_HANDLED_$(1))") \
    laypnr -threads $(ECO_THREADS) -no_splash --run-record $(3)/$(1).run.json --no-guess \
    -exit tools/$(if $(LAYOUT_HANDLED_$(1)),layout_stage_handled.tcl,layout_stage.tcl)
