# One stage script of flow/, under laypnr's run checks
check_run -allow $::env(LAYOUT_ALLOW) $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
