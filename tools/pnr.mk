# Place and route: laypnr, which takes OpenROAD's command line and Tcl

PNR_EXE     ?= laypnr
PNR_THREADS ?= 4
PNR_VERSION := $(shell $(PNR_EXE) -version)
PNR_BATCH    = PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=tools/pnr_hooks.tcl \
               $(PNR_EXE) -threads $(PNR_THREADS) -no_init -no_splash -exit
