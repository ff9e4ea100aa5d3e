# SURVIVOR OF RELEASE 1.6
# The range-flag write enable of mfe_input with its first term stuck at 1, which no bench run of 1.6 kills,
# against 1.6's own RTL at the ports, from the two resets and with registers free. eqcheck takes no word-level
# reference as its candidate, so the mutant goes in as a netlist, which is first proved equal to the mutated
# RTL. Only exit 0 passes, because an undecided search (exit 2) proves nothing.
SV_PATCH        ?= tests/faults/deep_lp/survivor_flag_write_enable.patch
SV_DIR          ?= $(DL_ROOT)/mutants_survivor
SV_RESET_CYCLES ?= 16
SV_BUDGET_S     ?= 3600
SV_THREADS      ?= 4
SV_MUTANT_RTL   := $(addprefix $(SV_DIR)/mutant/,$(shell cat deep/files.f 2>/dev/null))

sv_comma := ,
sv_space := $(subst x, ,x)
SV_LIBERTY = [$(subst $(sv_space),$(sv_comma) ,$(foreach lib,$(DP_SYNTH_LIBS),'$(realpath $(lib))'))]

.PHONY: deep-survivor
deep-survivor: $(DP_SRC)/applied.txt $(SV_PATCH) $(DP_SYNTH_LIBS)
	@rm -rf $(SV_DIR)
	@mkdir -p $(SV_DIR)/mutant $(SV_DIR)/in $(SYNTH_SCRATCH)
	@cp -r $(DP_SRC)/rtl $(SV_DIR)/mutant/
	@chmod -R u+w $(SV_DIR)/mutant
	@cd $(SV_DIR)/mutant && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(SV_PATCH)) \
	  > ../patch.log 2>&1; status=$$?; cat ../patch.log; \
	if [ $$status -ne 0 ] || grep -Eq 'offset|fuzz|FAILED|reversed' ../patch.log; then \
	  echo "deep-survivor: FAIL, $(SV_PATCH) does not apply cleanly to release 1.6"; exit 1; fi
	@if diff -rq $(DP_SRC)/rtl $(SV_DIR)/mutant/rtl > /dev/null; then echo "deep-survivor: FAIL, $(SV_PATCH) changes nothing"; exit 1; fi

	@echo "references of release 1.6 and of the mutant, $(SV_DIR)/in"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(DP_SYNTH_LIBS)) --findings $(SV_DIR)/in/golden.findings \
	  -o $(SV_DIR)/in/golden.v $(DP_RTL) > $(SV_DIR)/golden.log 2>&1 || { tail -n 20 $(SV_DIR)/golden.log; exit 1; }
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(DP_SYNTH_LIBS)) --findings $(SV_DIR)/in/mutant.findings \
	  -o $(SV_DIR)/in/mutant.v $(SV_MUTANT_RTL) > $(SV_DIR)/mutant.log 2>&1 || { tail -n 20 $(SV_DIR)/mutant.log; exit 1; }
	@echo "netlist of the mutant, $(SV_DIR)/synth.log"
	@TMPDIR=$(SYNTH_SCRATCH) gatesyn --top $(TOP) $(addprefix --lib ,$(DP_SYNTH_LIBS)) --threads $(SV_THREADS) \
	  --same-polarity -o $(SV_DIR)/in/mutant_net.v $(SV_MUTANT_RTL) > $(SV_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SV_DIR)/synth.log; exit 1; }

	@printf '%s\n' "input_paths:" "  - ['in/mutant.v', 'in/mutant.v.boxes']" "  - ['in/mutant_net.v', 'in/mutant.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" "liberty_files: $(SV_LIBERTY)" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk_core', 'clk_fab']" "control_rule: off" \
	  "budget_wall_s: $(SV_BUDGET_S)" "threads: $(SV_THREADS)" "report_json: 'netlist.json'" > $(SV_DIR)/netlist.yaml
	@printf '%s\n' "input_paths:" "  - ['in/golden.v', 'in/golden.v.boxes']" "  - ['in/mutant_net.v', 'in/golden.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" "liberty_files: $(SV_LIBERTY)" \
	  "mode: reset" "registers: free" "golden_x: free" "coarse_cells: true" "clock: ['clk_core', 'clk_fab']" \
	  "control_rule: off" "reset: {rst_core_n: 0, rst_fab_n: 0}" "reset_cycles: $(SV_RESET_CYCLES)" \
	  "budget_wall_s: $(SV_BUDGET_S)" "threads: $(SV_THREADS)" "report_json: 'survivor.json'" \
	  "trace_vcd: 'survivor.vcd'" > $(SV_DIR)/survivor.yaml

	@echo "eqcheck of the mutant's netlist against the mutated RTL, $(SV_DIR)/netlist.log"
	@cd $$(realpath $(SV_DIR)) && eqcheck --config netlist.yaml > netlist.log 2>&1; status=$$?; \
	grep -h 'Verdict' netlist.log | tail -n 1; \
	if [ $$status -ne 0 ]; then echo "deep-survivor: FAIL, eqcheck exit $$status, the netlist is not proved equal to the mutant"; exit 1; fi
	@echo "eqcheck of the mutant against release 1.6 at the ports, $(SV_DIR)/survivor.log"
	@cd $$(realpath $(SV_DIR)) && eqcheck --config survivor.yaml > survivor.log 2>&1; status=$$?; \
	grep -h 'Verdict' survivor.log | tail -n 1; \
	case $$status in \
	  0) echo "deep-survivor: proved, no port of release 1.6 tells the mutant apart after the resets" ;; \
	  1) echo "deep-survivor: FAIL, a port tells the mutant apart, the difference is in $(SV_DIR)/survivor.vcd"; exit 1 ;; \
	  *) echo "deep-survivor: FAIL, eqcheck exit $$status, no proof"; exit 1 ;; \
	esac
