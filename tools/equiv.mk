# Equivalence commands: eqcheck, against a reference written by gatesyn ref

EQUIV_BUDGET_S ?= 300

# Proof of a netlist with scan against the RTL: $(call prove_equivalence,NETLIST,FOLDER).
# scan_en is held at 0 and the scan outputs are left out of both sides.
define prove_equivalence
python3 tools/equiv.py --netlist $(1) --work $(2) --design $(DESIGN_FILE) \
	--stages $(SYNTH_DIR)/stages --libraries $(SYNTH_DIR)/libraries.txt $(if $(BAND),--band $(BAND)) \
	--hold scan_en=0 --drop-port scan_out --threads $(THREADS) --budget $(EQUIV_BUDGET_S)
endef
