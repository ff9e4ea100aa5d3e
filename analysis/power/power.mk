# POWER BY MODULE AND REGISTER GROUP
BUILD         ?= build
PYTHON        ?= python3
POWER_RUN     ?= $(BUILD)/signoff/kalix_mfe_eco
POWER_NETLIST ?= $(BUILD)/kalix_mfe_eco/final/final.v
POWER_CONFIG  ?= signoff/kalix_mfe_eco.toml
POWER_OUT     ?= $(BUILD)/power/power_groups.rst
POWER_LABEL   ?= release 1.1
POWER_SCRATCH ?= $(BUILD)/power/selftest

.PHONY: power-groups power-groups-selftest

power-groups:
	$(PYTHON) analysis/power/power_groups.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) --config $(POWER_CONFIG) \
	  --out $(POWER_OUT) --label "$(POWER_LABEL)" --rule "make power-groups"

power-groups-selftest:
	PYTHON=$(PYTHON) POWER_RUN=$(POWER_RUN) POWER_NETLIST=$(POWER_NETLIST) POWER_CONFIG=$(POWER_CONFIG) \
	  POWER_SCRATCH=$(POWER_SCRATCH) bash analysis/power/selftest.sh
