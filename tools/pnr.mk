# ============================================================================
# pnr.mk
# Place-and-route tool invocation for the layout flow
# ============================================================================

PNR_TOOL ?= laypnr
PNR_RUN   = $(PNR_TOOL) -exit
