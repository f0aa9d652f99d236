# Power of a sign-off run by class, unit and threshold voltage

SIGNOFF_OUT ?= build/signoff/dre
POWER_NETLIST ?= build/dre/final/dre.v
POWER_LIMITS ?= signoff/dre.limits.toml
POWER_TABLE ?= build/dre/power/table.rst

.PHONY: power-table

power-table:
	@rm -f $(POWER_TABLE)
	@mkdir -p $(dir $(POWER_TABLE))
	python3 scripts/power_table.py $(SIGNOFF_OUT) $(POWER_NETLIST) --limits $(POWER_LIMITS) --out $(POWER_TABLE)
