# LOAD COUNTS OF RELEASE 1.6
# The bench's workload run in Poppy with analysis/power/load_count.sv bound into the RTL of 1.6. The
# sources are read where deep-src left them and are not rebuilt here.
LC_DIR      ?= $(DP_ROOT)/power/load_count
LC_MONITOR  ?= analysis/power/load_count.sv
LC_TEST     ?= workload
LC_GROUPS   ?= 30
LC_GATES    ?= 18
LC_THREADS  ?= 4
LC_TIMEOUT  ?= 600
LC_SIM       = poppy sim -f $(DP_SRC)/files.f -f $(DP_SRC)/bench.f $(LC_MONITOR) --top kalix_mfe_tb --seed 1 \
  --threads $(LC_THREADS) +test=$(LC_TEST) +period_ns=0.888889

.PHONY: deep-load-count

deep-load-count:
	@for file in $(DP_SRC)/files.f $(DP_SRC)/bench.f $(LC_MONITOR); do \
	  if [ ! -f $$file ]; then echo "deep-load-count: FAIL, no $$file"; exit 1; fi; done
	@rm -rf $(LC_DIR)
	@mkdir -p $(LC_DIR)
	@echo "$(LC_SIM)" > $(LC_DIR)/command.txt
	@timeout $(LC_TIMEOUT) $(LC_SIM) > $(LC_DIR)/simulation.log 2>&1; status=$$?; \
	last=$$(grep -v -e '^[[:space:]]*$$' -e '^\(group\|gate\|pairs\),' $(LC_DIR)/simulation.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then tail -n 20 $(LC_DIR)/simulation.log; \
	  echo "deep-load-count: FAIL, the run exited $$status without BENCH PASS"; exit 1; fi

	@echo "kind,name,edges,loads,changes" > $(LC_DIR)/loads.csv
	@grep -E '^(group|gate|pairs),' $(LC_DIR)/simulation.log | sort >> $(LC_DIR)/loads.csv
	@groups=$$(grep -c '^group,' $(LC_DIR)/loads.csv); gates=$$(grep -c '^gate,' $(LC_DIR)/loads.csv); \
	counted=$$(awk -F, '$$1 == "pairs" { print $$4 }' $(LC_DIR)/loads.csv); \
	delivered=$$(sed -n 's/^[0-9]* pairs accepted, \([0-9]*\) delivered,.*/\1/p' $(LC_DIR)/simulation.log); \
	if [ "$$groups" != "$(LC_GROUPS)" ] || [ "$$gates" != "$(LC_GATES)" ]; then \
	  echo "deep-load-count: FAIL, $$groups groups and $$gates gates, expected $(LC_GROUPS) and $(LC_GATES)"; \
	  exit 1; fi; \
	if [ -z "$$delivered" ] || [ "$$counted" != "$$delivered" ]; then \
	  echo "deep-load-count: FAIL, the monitor counted '$$counted' pairs, the bench delivered '$$delivered'"; \
	  exit 1; fi; \
	echo "deep-load-count: $$groups groups, $$gates clock gates, $$counted pairs, $(LC_DIR)/loads.csv"
