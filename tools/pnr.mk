# router
PNR = laypnr

# One stage is one session of the router, which stops with an error status on
# any Tcl error of the stage script. The thread count is set by the settings.
pnr_stage = $(PNR) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
