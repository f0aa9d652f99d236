# Place and route: laypnr, which takes OpenROAD's command line and Tcl

PNR_EXE     ?= laypnr
PNR_THREADS ?= 4
PNR_BATCH    = PNR_THREADS=$(PNR_THREADS) $(PNR_EXE) -threads $(PNR_THREADS) -no_init -no_splash -exit
