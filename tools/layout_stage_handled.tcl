# One stage script of flow/ under laypnr's run checks, with errors that the script catches and handles
check_run -handled $::env(STAGE_HANDLED) -allow $::env(LAYOUT_ALLOW) $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
