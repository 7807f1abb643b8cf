# Kit-update ECO command line

# One layout session on the base database, logged beside the ECO database
run_eco = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit -log $(ECO_DIR)/logs/eco.log flow/eco.tcl > /dev/null \
	|| { tail -n 30 $(ECO_DIR)/logs/eco.log; exit 1; }

# Metal-only ECO on the kit-update database, logged beside its database
run_meco = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit -log $(MECO_DIR)/logs/meco.log flow/meco.tcl > /dev/null \
	|| { tail -n 30 $(MECO_DIR)/logs/meco.log; exit 1; }
