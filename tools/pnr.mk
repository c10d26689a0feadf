# ============================================================================
# pnr.mk
# Placement and routing tool for the layout flow
# ============================================================================

# Runs repeat exactly at a fixed thread count, so the count is pinned here.
PNR_THREADS ?= 6
PNR_RUN     ?= laypnr -exit -no_splash -threads $(PNR_THREADS)
PNR_LOG     ?= -log

# The flow's hook procs are defined again with laypnr's own commands.
PNR_HOOKS   ?= tools/pnr_hooks.tcl
