TOP       := kalix_mfe
BUILD     ?= build
PYTHON    ?= python3
RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CORES  ?= 4
SIGNOFF_RECORD ?=
# Whole sign-off runs wait for one of SIGNOFF_SLOTS slots, so that make signoff's chains do not run out of
# memory together.
SIGNOFF_SLOTS  ?= 2
SIGNOFF_SLOT   := SIGNOFF_SLOTS=$(SIGNOFF_SLOTS) SIGNOFF_SLOT_DIR=$(BUILD)/signoff/slots bash tests/signoff_slot.sh

.PHONY: all ci signoff signoff-run model-check unit eco-unit lp-unit lp-unit-faults lp-power-groups xcheck signoff-function signoff-early views eco-signoff-function \
  eco-signoff-run eco-views eco-drc-draws eco-drc-windows \
  eco-drc-windows-selftest eco-picture grade-views grade-signoff-function grade-signoff-early grade-signoff-run \
  grade-picture grade-drc-draws grade-drc-windows grade-drc-windows-selftest lp-views lp-signoff-function \
  lp-signoff-early lp-signoff-run lp-picture compact-views compact-signoff-early compact-signoff-run compact-picture \
  compact-power-groups access-views access-mutants access-signoff-function access-signoff-run access-picture access-power-groups \
  deep-views deep-mutants deep-signoff-function deep-signoff-early deep-signoff-run deep-power-groups deep-picture \
  deep-ir-channels deep-ir-channels-selftest

all: layout

ci:
	bash tests/ci.sh

signoff:
	bash tests/signoff.sh

# MODEL
model-check:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/make_cases.py --check

# UNIT BENCHES
unit:
	UNIT_DIR=$(BUILD)/unit bash tests/unit/run.sh

# Release 1.1's register block and status synchronizer, patched
eco-unit: eco-src
	UNIT_DIR=$(BUILD)/unit_eco UNIT_LISTS="tests/unit/eco/*.f" bash tests/unit/run.sh

# Release 1.3's gated SRAM wrapper, and the same bench on faulty copies of it, each of which must fail
lp-unit: lp-src
	UNIT_DIR=$(BUILD)/unit_lp UNIT_LISTS="tests/unit/lp/*.f" bash tests/unit/run.sh

lp-unit-faults: lp-src
	UNIT_DIR=$(BUILD)/unit_lp_faults bash tests/unit/lp/faults.sh

# FOUR-STATE RESET CHECK
xcheck:
	XCHECK_DIR=$(BUILD)/xcheck bash tests/xcheck.sh

# HAND-OFF VIEWS
# The views that are committed under views/. make views copies them from the last make handoff, and the
# sign-off command holds each new build to them.
VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_shift_ss.lib $(TOP)_shift_ff.lib \
  $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_pins.csv $(TOP)_scan_chains.csv

views:
	@for view in $(VIEWS); do \
	  if [ ! -f $(BUILD)/$(TOP)/handoff/$$view ]; then echo "views: no $(BUILD)/$(TOP)/handoff/$$view, run make handoff"; exit 1; fi; \
	done
	@mkdir -p views
	@for view in $(VIEWS); do cp $(BUILD)/$(TOP)/handoff/$$view views/$$view; done
	@echo "views: $(words $(VIEWS)) files from $$(cat $(BUILD)/$(TOP)/handoff/work/source.txt) copied to views/"

# HAND-OFF VIEWS OF RELEASE 1.1
# The views that the counter clear changes are committed under views/1.1/. The others are held by the
# sign-off to the views of release 1.0.
ECO_VIEWS := $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_shift_ss.lib $(TOP)_shift_ff.lib $(TOP)_func.sdc $(TOP)_shift.sdc \
  $(TOP)_scan_chains.csv

eco-views:
	@for view in $(ECO_VIEWS); do \
	  if [ ! -f $(BUILD)/$(TOP)_eco/handoff/$$view ]; then echo "eco-views: no $(BUILD)/$(TOP)_eco/handoff/$$view, run make eco-handoff"; exit 1; fi; \
	done
	@mkdir -p views/1.1
	@for view in $(ECO_VIEWS); do cp $(BUILD)/$(TOP)_eco/handoff/$$view views/1.1/$$view; done
	@echo "eco-views: $(words $(ECO_VIEWS)) files from $$(cat $(BUILD)/$(TOP)_eco/handoff/work/source.txt) copied to views/1.1/"

# HAND-OFF VIEWS OF SPEED GRADE 1333
# The grade's timing models, mode constraints and scan chain table are committed under views/1333/. Its LEF
# and pin table are those of release 1.0, which the sign-off holds the new build to.
GRADE_VIEWS := $(ECO_VIEWS)

grade-views:
	@for view in $(GRADE_VIEWS); do \
	  if [ ! -f $(BUILD)/$(TOP)_1333/handoff/$$view ]; then echo "grade-views: no $(BUILD)/$(TOP)_1333/handoff/$$view, run make grade-handoff"; exit 1; fi; \
	done
	@mkdir -p views/1333
	@for view in $(GRADE_VIEWS); do cp $(BUILD)/$(TOP)_1333/handoff/$$view views/1333/$$view; done
	@echo "grade-views: $(words $(GRADE_VIEWS)) files from $$(cat $(BUILD)/$(TOP)_1333/handoff/work/source.txt) copied to views/1333/"

# HAND-OFF VIEWS OF RELEASE 1.3
# The timing models, mode constraints and scan chain table of 1.3 are committed under views/1.3/. Its LEF and
# pin table are those of release 1.0, which the sign-off holds the new build to.
LP_VIEWS := $(ECO_VIEWS)

lp-views:
	@for view in $(LP_VIEWS); do \
	  if [ ! -f $(BUILD)/$(TOP)_lp/handoff/$$view ]; then echo "lp-views: no $(BUILD)/$(TOP)_lp/handoff/$$view, run make lp-handoff"; exit 1; fi; \
	done
	@mkdir -p views/1.3
	@for view in $(LP_VIEWS); do cp $(BUILD)/$(TOP)_lp/handoff/$$view views/1.3/$$view; done
	@echo "lp-views: $(words $(LP_VIEWS)) files from $$(cat $(BUILD)/$(TOP)_lp/handoff/work/source.txt) copied to views/1.3/"

-include tools/tools.mk
-include tools/synth.mk
-include tools/layout.mk
-include tools/checks.mk
-include tools/handoff.mk
-include tools/gate.mk
-include tools/eco.mk
-include tools/grade.mk
-include tools/lp.mk
-include tools/compact.mk
-include tools/access.mk
-include tools/deep.mk
-include tools/deep_lp.mk
-include tools/load_count.mk
-include tools/survivor.mk
-include analysis/mtbf/mtbf.mk
-include analysis/power/power.mk

# SIGN-OFF
# Each partial run writes to a folder of its own, since every run empties its folder first.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# The whole run passes only on SIGNOFF PASS; SIGNOFF OPEN exits 0 but is not signed off. SIGNOFF_RECORD=--record
# writes the run's figures to runs/signoff.csv.
signoff-run:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF_SLOT) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP) | tee $(BUILD)/signoff/$(TOP).log
	tail -n 1 $(BUILD)/signoff/$(TOP).log | grep -q '^SIGNOFF PASS'

# SIGN-OFF OF THE ECO 1.1
# The patched sources are made first, since the configuration names them in the build folder.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_RECORD ?= $(SIGNOFF_RECORD)

eco-signoff-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/eco_function

eco-signoff-run: eco-src
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF_SLOT) signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP)_eco \
	  | tee $(BUILD)/signoff/$(TOP)_eco.log
	tail -n 1 $(BUILD)/signoff/$(TOP)_eco.log | grep -q '^SIGNOFF PASS'

# PICTURE OF THE ECO
eco-picture: doc/images/layout_eco.png
doc/images/layout_eco.png: $(BUILD)/$(TOP)_eco/final/final.gds flow/eco_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/eco_picture.py --gds $< --def $(BUILD)/$(TOP)_eco/final/final.def \
	  --changes $(BUILD)/$(TOP)_eco/eco/changes.txt --out $@

# DRC WINDOWS OF THE ECO
# The deck reads a fifth of the die's windows in each draw. Further draws, each with its own seed and folder,
# run side by side on the ECO layout, and the check fails unless the whole run's draw and these together read
# every window that holds a new cell or a net routed again. The seeds were chosen so that they do.
ECO_DRC_SEEDS  ?= 2 3 4 5 6 8 10 17
ECO_DRC_DRAWS  ?= $(BUILD)/signoff/$(TOP)_eco $(foreach seed,$(ECO_DRC_SEEDS),$(BUILD)/signoff/$(TOP)_eco_drc_seed$(seed))

eco-drc-draws: eco-src
	@for seed in $(ECO_DRC_SEEDS); do \
	  signoff run $(ECO_SIGNOFF_CONFIG) --only drc --seed $$seed -j 2 --out $(BUILD)/signoff/$(TOP)_eco_drc_seed$$seed \
	    > $(BUILD)/signoff/$(TOP)_eco_drc_seed$$seed.log 2>&1 & \
	done; wait
	@status=0; for seed in $(ECO_DRC_SEEDS); do \
	  echo "seed $$seed: $$(tail -n 1 $(BUILD)/signoff/$(TOP)_eco_drc_seed$$seed.log)"; \
	  grep -q '^SIGNOFF PARTIAL.*1 passed' $(BUILD)/signoff/$(TOP)_eco_drc_seed$$seed.log || status=1; \
	done; exit $$status

eco-drc-windows:
	$(PYTHON) tests/checks/eco_drc_windows.py --def $(BUILD)/$(TOP)_eco/final/final.def \
	  --changes $(BUILD)/$(TOP)_eco/eco/changes.txt --nets $(BUILD)/$(TOP)_eco/eco/nets_routed_again.txt \
	  --draws $(ECO_DRC_DRAWS)

# The check must fail with the whole run's draw alone, which reads only some of the windows, and with a
# draw folder that holds no window.
eco-drc-windows-selftest:
	@mkdir -p $(BUILD)/$(TOP)_eco/checks
	@if $(MAKE) --no-print-directory eco-drc-windows ECO_DRC_DRAWS=$(BUILD)/signoff/$(TOP)_eco \
	  > $(BUILD)/$(TOP)_eco/checks/drc_windows_one_draw.log 2>&1; then echo "FAIL: one draw passed"; exit 1; fi
	@grep 'windows unread' $(BUILD)/$(TOP)_eco/checks/drc_windows_one_draw.log
	@if $(MAKE) --no-print-directory eco-drc-windows ECO_DRC_DRAWS=$(BUILD)/$(TOP)_eco/checks \
	  > $(BUILD)/$(TOP)_eco/checks/drc_windows_no_draw.log 2>&1; then echo "FAIL: a folder with no window passed"; exit 1; fi
	@grep 'no window GDS' $(BUILD)/$(TOP)_eco/checks/drc_windows_no_draw.log
	@echo "pass: one draw and a folder with no window both fail"

signoff-early: $(BUILD)/$(TOP)/place/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# SIGN-OFF OF SPEED GRADE 1333
GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_1333.toml
GRADE_SIGNOFF_RECORD ?= $(SIGNOFF_RECORD)

GRADE_FUNCTION_GROUPS ?= lock,design,bench,coverage,mutants

grade-signoff-function: grade-src
	signoff run $(GRADE_SIGNOFF_CONFIG) --only $(GRADE_FUNCTION_GROUPS) -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/grade_function

grade-signoff-early: grade-place
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(BUILD)/$(TOP)_1333/place/placed.def -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/grade_early

grade-signoff-run: grade-src
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF_SLOT) signoff run $(GRADE_SIGNOFF_CONFIG) $(GRADE_SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP)_1333 \
	  | tee $(BUILD)/signoff/$(TOP)_1333.log
	tail -n 1 $(BUILD)/signoff/$(TOP)_1333.log | grep -q '^SIGNOFF PASS'

# PICTURE OF THE GRADE
grade-picture: doc/images/layout_1333.png
doc/images/layout_1333.png: $(BUILD)/$(TOP)_1333/final/final.gds flow/layout_picture.py
	$(PYTHON) flow/layout_picture.py --gds $< --out $@

# DRC WINDOWS OF THE GRADE
# Each draw of the deck reads a fifth of the die's windows. Draws with further seeds, each in its own folder,
# run side by side on the grade's layout, and the check fails unless the whole run's draw and these together
# read every window of the die. The seeds are those drawn on the grade's layout, each chosen from the first
# minutes of a draw as the one that adds the most windows not yet read; together they do not read them all.
GRADE_DRC_SEEDS ?= 2 3 8 14 21 49 64 22 87 37 91 30 41 17 55 65 47 51 86 23 83 63 71 13 67 10 53 34 25 74 79 61 78 19
GRADE_DRC_JOBS  ?= 6
GRADE_DRC_DRAWS ?= $(BUILD)/signoff/$(TOP)_1333 $(foreach seed,$(GRADE_DRC_SEEDS),$(BUILD)/signoff/$(TOP)_1333_drc_seed$(seed))

grade-drc-draws: grade-src
	@printf '%s\n' $(GRADE_DRC_SEEDS) | xargs -P $(GRADE_DRC_JOBS) -I SEED sh -c \
	  'signoff run $(GRADE_SIGNOFF_CONFIG) --only drc --seed SEED -j 2 --out $(BUILD)/signoff/$(TOP)_1333_drc_seedSEED \
	    > $(BUILD)/signoff/$(TOP)_1333_drc_seedSEED.log 2>&1'
	@status=0; for seed in $(GRADE_DRC_SEEDS); do \
	  echo "seed $$seed: $$(tail -n 1 $(BUILD)/signoff/$(TOP)_1333_drc_seed$$seed.log)"; \
	  grep -q '^SIGNOFF PARTIAL.*1 passed' $(BUILD)/signoff/$(TOP)_1333_drc_seed$$seed.log || status=1; \
	done; exit $$status

grade-drc-windows:
	$(PYTHON) tests/checks/eco_drc_windows.py --def $(BUILD)/$(TOP)_1333/final/final.def --all-windows \
	  --draws $(GRADE_DRC_DRAWS)

grade-drc-windows-selftest:
	@mkdir -p $(BUILD)/$(TOP)_1333/checks
	@if $(MAKE) --no-print-directory grade-drc-windows GRADE_DRC_DRAWS=$(BUILD)/signoff/$(TOP)_1333 \
	  > $(BUILD)/$(TOP)_1333/checks/drc_windows_one_draw.log 2>&1; then echo "FAIL: one draw passed"; exit 1; fi
	@grep 'windows unread' $(BUILD)/$(TOP)_1333/checks/drc_windows_one_draw.log
	@if $(MAKE) --no-print-directory grade-drc-windows GRADE_DRC_DRAWS=$(BUILD)/$(TOP)_1333/checks \
	  > $(BUILD)/$(TOP)_1333/checks/drc_windows_no_draw.log 2>&1; then echo "FAIL: a folder with no window passed"; exit 1; fi
	@grep 'no window GDS' $(BUILD)/$(TOP)_1333/checks/drc_windows_no_draw.log
	@echo "pass: one draw and a folder with no window both fail"

# HAND-OFF VIEWS OF RELEASE 1.4
# Release 1.4 is a derivative for a smaller site, so its LEF and pin table are committed with its models.
CP_VIEWS := $(ECO_VIEWS) $(TOP).lef $(TOP)_pins.csv

compact-views:
	@for view in $(CP_VIEWS); do \
	  if [ ! -f $(BUILD)/$(TOP)_compact/handoff/$$view ]; then echo "compact-views: no $(BUILD)/$(TOP)_compact/handoff/$$view, run make compact-handoff"; exit 1; fi; \
	done
	@mkdir -p views/1.4
	@for view in $(CP_VIEWS); do cp $(BUILD)/$(TOP)_compact/handoff/$$view views/1.4/$$view; done
	@echo "compact-views: $(words $(CP_VIEWS)) files from $$(cat $(BUILD)/$(TOP)_compact/handoff/work/source.txt) copied to views/1.4/"

# SIGN-OFF OF RELEASE 1.3
LP_SIGNOFF_CONFIG := signoff/$(TOP)_lp.toml
LP_SIGNOFF_RECORD ?= $(SIGNOFF_RECORD)

lp-signoff-function: lp-src
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/lp_function

lp-signoff-early: lp-place
	signoff run $(LP_SIGNOFF_CONFIG) --early $(BUILD)/$(TOP)_lp/place/placed.def -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/lp_early

lp-signoff-run: lp-src
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF_SLOT) signoff run $(LP_SIGNOFF_CONFIG) $(LP_SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP)_lp \
	  | tee $(BUILD)/signoff/$(TOP)_lp.log
	tail -n 1 $(BUILD)/signoff/$(TOP)_lp.log | grep -q '^SIGNOFF PASS'

# POWER OF RELEASE 1.3 BY MODULE AND REGISTER GROUP
lp-power-groups:
	$(MAKE) --no-print-directory power-groups POWER_RUN=$(BUILD)/signoff/$(TOP)_lp \
	  POWER_NETLIST=$(BUILD)/$(TOP)_lp/final/final.v POWER_CONFIG=$(LP_SIGNOFF_CONFIG) \
	  POWER_OUT=$(BUILD)/$(TOP)_lp/power/power_groups.rst POWER_LABEL="release 1.3"

# PICTURE OF RELEASE 1.3
lp-picture: doc/images/layout_lp.png
doc/images/layout_lp.png: $(BUILD)/$(TOP)_lp/final/final.gds flow/layout_picture.py
	$(PYTHON) flow/layout_picture.py --gds $< --out $@

# SIGN-OFF OF RELEASE 1.4
CP_SIGNOFF_CONFIG := signoff/$(TOP)_compact.toml
CP_SIGNOFF_RECORD ?= $(SIGNOFF_RECORD)

compact-signoff-early: compact-place
	signoff run $(CP_SIGNOFF_CONFIG) --early $(BUILD)/$(TOP)_compact/place/placed.def -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/compact_early

compact-signoff-run: lp-src
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF_SLOT) signoff run $(CP_SIGNOFF_CONFIG) $(CP_SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP)_compact \
	  | tee $(BUILD)/signoff/$(TOP)_compact.log
	tail -n 1 $(BUILD)/signoff/$(TOP)_compact.log | grep -q '^SIGNOFF PASS'

# POWER OF RELEASE 1.4 BY MODULE AND REGISTER GROUP
compact-power-groups:
	$(MAKE) --no-print-directory power-groups POWER_RUN=$(BUILD)/signoff/$(TOP)_compact \
	  POWER_NETLIST=$(BUILD)/$(TOP)_compact/final/final.v POWER_CONFIG=$(CP_SIGNOFF_CONFIG) \
	  POWER_OUT=$(BUILD)/$(TOP)_compact/power/power_groups.rst POWER_LABEL="release 1.4"

# PICTURE OF RELEASE 1.4
compact-picture: doc/images/layout_compact.png
doc/images/layout_compact.png: $(BUILD)/$(TOP)_compact/final/final.gds flow/layout_picture.py
	$(PYTHON) flow/layout_picture.py --gds $< --out $@

# HAND-OFF VIEWS OF RELEASE 1.5
# Release 1.5 drops into 1.4's site, so its LEF and pin table are copies of 1.4's, which the sign-off checks.
AE_VIEWS := $(CP_VIEWS)

access-views:
	@for view in $(AE_VIEWS); do \
	  if [ ! -f $(BUILD)/$(TOP)_compact_eco/handoff/$$view ]; then echo "access-views: no $(BUILD)/$(TOP)_compact_eco/handoff/$$view, run make access-handoff"; exit 1; fi; \
	done
	@mkdir -p views/1.5
	@for view in $(AE_VIEWS); do cp $(BUILD)/$(TOP)_compact_eco/handoff/$$view views/1.5/$$view; done
	@echo "access-views: $(words $(AE_VIEWS)) files from $$(cat $(BUILD)/$(TOP)_compact_eco/handoff/work/source.txt) copied to views/1.5/"

# HAND-MADE MUTANTS OF THE ACCESS ERROR PATCH
# Each must fail the register block's bench or one of the top bench's access error runs.
access-mutants: access-src
	bash tests/faults/access_mutants.sh

# SIGN-OFF OF RELEASE 1.5
AE_SIGNOFF_CONFIG := signoff/$(TOP)_compact_eco.toml
AE_SIGNOFF_RECORD ?= $(SIGNOFF_RECORD)

access-signoff-function: access-src
	signoff run $(AE_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/access_function

access-signoff-run: access-src
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF_SLOT) signoff run $(AE_SIGNOFF_CONFIG) $(AE_SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP)_compact_eco \
	  | tee $(BUILD)/signoff/$(TOP)_compact_eco.log
	tail -n 1 $(BUILD)/signoff/$(TOP)_compact_eco.log | grep -q '^SIGNOFF PASS'

# POWER OF RELEASE 1.5 BY MODULE AND REGISTER GROUP
access-power-groups:
	$(MAKE) --no-print-directory power-groups POWER_RUN=$(BUILD)/signoff/$(TOP)_compact_eco \
	  POWER_NETLIST=$(BUILD)/$(TOP)_compact_eco/final/final.v POWER_CONFIG=$(AE_SIGNOFF_CONFIG) \
	  POWER_OUT=$(BUILD)/$(TOP)_compact_eco/power/power_groups.rst POWER_LABEL="release 1.5"

# PICTURES OF RELEASE 1.5
# The register block's area with the used spares and the nets of the change, before routing (lines from
# each driver to its loads) and routed.
AE_PICTURE_LEFS = $(addprefix --lef ,$(SC_LEF) $(ADDITIONAL_LEFS))

access-picture: doc/images/layout_access.png doc/images/access_unrouted.png
doc/images/layout_access.png: $(BUILD)/$(TOP)_compact_eco/final/final.gds flow/access_picture.py flow/config_compact_eco.mk
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/access_picture.py --def $(BUILD)/$(TOP)_compact_eco/final/final.def \
	  --gds $< $(AE_PICTURE_LEFS) --changes $(BUILD)/$(TOP)_compact_eco/eco/changes.txt \
	  --used flow/config_compact_eco.mk --out $@

doc/images/access_unrouted.png: $(BUILD)/$(TOP)_compact_eco/final/final.gds flow/access_picture.py flow/config_compact_eco.mk
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/access_picture.py --def $(BUILD)/$(TOP)_compact_eco/eco/edited.def \
	  $(AE_PICTURE_LEFS) --changes $(BUILD)/$(TOP)_compact_eco/eco/changes.txt --used flow/config_compact_eco.mk --out $@

# DRC WINDOWS OF RELEASE 1.5
# As for the ECO of 1.1: draws with further seeds, each in its own folder, and a check that the whole run's
# draw and these together read every window that holds a net routed again.
AE_DRC_SEEDS  ?= 2 3 4 5
AE_DRC_DRAWS  ?= $(BUILD)/signoff/$(TOP)_compact_eco $(foreach seed,$(AE_DRC_SEEDS),$(BUILD)/signoff/$(TOP)_compact_eco_drc_seed$(seed))

.PHONY: access-drc-draws access-drc-windows access-drc-windows-selftest
access-drc-draws: access-src
	@for seed in $(AE_DRC_SEEDS); do \
	  signoff run $(AE_SIGNOFF_CONFIG) --only drc --seed $$seed -j 2 --out $(BUILD)/signoff/$(TOP)_compact_eco_drc_seed$$seed \
	    > $(BUILD)/signoff/$(TOP)_compact_eco_drc_seed$$seed.log 2>&1 & \
	done; wait
	@status=0; for seed in $(AE_DRC_SEEDS); do \
	  echo "seed $$seed: $$(tail -n 1 $(BUILD)/signoff/$(TOP)_compact_eco_drc_seed$$seed.log)"; \
	  grep -q '^SIGNOFF PARTIAL.*1 passed' $(BUILD)/signoff/$(TOP)_compact_eco_drc_seed$$seed.log || status=1; \
	done; exit $$status

access-drc-windows:
	$(PYTHON) tests/checks/eco_drc_windows.py --def $(BUILD)/$(TOP)_compact_eco/final/final.def \
	  --changes $(BUILD)/$(TOP)_compact_eco/eco/changes.txt --nets $(BUILD)/$(TOP)_compact_eco/eco/nets_routed_again.txt \
	  --draws $(AE_DRC_DRAWS)

access-drc-windows-selftest:
	@mkdir -p $(BUILD)/$(TOP)_compact_eco/checks
	@if $(MAKE) --no-print-directory access-drc-windows AE_DRC_DRAWS=$(BUILD)/$(TOP)_compact_eco/checks \
	  > $(BUILD)/$(TOP)_compact_eco/checks/drc_windows_no_draw.log 2>&1; then echo "FAIL: a folder with no window passed"; exit 1; fi
	@grep 'no window GDS' $(BUILD)/$(TOP)_compact_eco/checks/drc_windows_no_draw.log
	@echo "pass: a folder with no window fails"

# HAND-OFF VIEWS OF RELEASE 1.6
# Release 1.6 is a derivative for a new site, so its LEF and pin table are its own.
DP_VIEWS := $(CP_VIEWS)

deep-views:
	@for view in $(DP_VIEWS); do \
	  if [ ! -f $(BUILD)/$(TOP)_deep/handoff/$$view ]; then echo "deep-views: no $(BUILD)/$(TOP)_deep/handoff/$$view, run make deep-handoff"; exit 1; fi; \
	done
	@mkdir -p views/1.6
	@for view in $(DP_VIEWS); do cp $(BUILD)/$(TOP)_deep/handoff/$$view views/1.6/$$view; done
	@echo "deep-views: $(words $(DP_VIEWS)) files from $$(cat $(BUILD)/$(TOP)_deep/handoff/work/source.txt) copied to views/1.6/"

# HAND-MADE MUTANTS OF THE DEEP-BUFFER PATCH
deep-mutants: deep-src
	bash tests/faults/deep_mutants.sh

# SIGN-OFF OF RELEASE 1.6
DP_SIGNOFF_CONFIG := signoff/$(TOP)_deep.toml
DP_SIGNOFF_RECORD ?= $(SIGNOFF_RECORD)

deep-signoff-function: deep-src
	signoff run $(DP_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/deep_function

deep-signoff-early: deep-place
	signoff run $(DP_SIGNOFF_CONFIG) --early $(BUILD)/$(TOP)_deep/place/placed.def -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/deep_early

deep-signoff-run: deep-src
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF_SLOT) signoff run $(DP_SIGNOFF_CONFIG) $(DP_SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP)_deep \
	  | tee $(BUILD)/signoff/$(TOP)_deep.log
	tail -n 1 $(BUILD)/signoff/$(TOP)_deep.log | grep -q '^SIGNOFF PASS'

# POWER OF RELEASE 1.6 BY MODULE AND REGISTER GROUP
deep-power-groups:
	$(MAKE) --no-print-directory power-groups POWER_RUN=$(BUILD)/signoff/$(TOP)_deep \
	  POWER_NETLIST=$(BUILD)/$(TOP)_deep/final/final.v POWER_CONFIG=$(DP_SIGNOFF_CONFIG) \
	  POWER_OUT=$(BUILD)/$(TOP)_deep/power/power_groups.rst POWER_LABEL="release 1.6"

# PICTURE OF RELEASE 1.6
deep-picture: doc/images/layout_deep.png
doc/images/layout_deep.png: $(BUILD)/$(TOP)_deep/final/final.gds flow/layout_picture.py
	$(PYTHON) flow/layout_picture.py --gds $< --out $@

# STATIC DROP IN EACH MACRO'S PIN CHANNEL OF RELEASE 1.6
# From the voltages that the sign-off's static analysis writes; it must fail where the run left none.
deep-ir-channels:
	@mkdir -p $(BUILD)/$(TOP)_deep/power
	$(PYTHON) analysis/ir/channel_drop.py --def $(BUILD)/$(TOP)_deep/final/final.def --ir $(BUILD)/signoff/$(TOP)_deep/ir \
	  --out $(BUILD)/$(TOP)_deep/power/channel_drop.csv

deep-ir-channels-selftest:
	@if $(PYTHON) analysis/ir/channel_drop.py --def $(BUILD)/$(TOP)_deep/final/final.def --ir $(BUILD)/$(TOP)_deep/power/none \
	  --out $(BUILD)/$(TOP)_deep/power/channel_drop_none.csv; then echo "FAIL: a run with no voltages passed"; exit 1; fi
	@echo "pass: a run with no voltages fails"

# HAND-OFF VIEWS OF RELEASE 1.7
# Release 1.7 is a drop-in for 1.6's site: its LEF and pin table must equal those of views/1.6/.
DL_VIEWS := $(CP_VIEWS)
DL_SAME_VIEWS := $(TOP).lef $(TOP)_pins.csv

deep-lp-views:
	@for view in $(DL_VIEWS); do \
	  if [ ! -f $(BUILD)/$(TOP)_deep_lp/handoff/$$view ]; then echo "deep-lp-views: no $(BUILD)/$(TOP)_deep_lp/handoff/$$view, run make deep-lp-handoff"; exit 1; fi; \
	done
	@$(MAKE) --no-print-directory deep-lp-same-views DL_VIEW_DIR=$(BUILD)/$(TOP)_deep_lp/handoff
	@mkdir -p views/1.7
	@for view in $(DL_VIEWS); do cp $(BUILD)/$(TOP)_deep_lp/handoff/$$view views/1.7/$$view; done
	@echo "deep-lp-views: $(words $(DL_VIEWS)) files from $$(cat $(BUILD)/$(TOP)_deep_lp/handoff/work/source.txt) copied to views/1.7/"

# The LEF and the pin table of a folder of views against those of release 1.6, byte for byte.
DL_VIEW_DIR ?= views/1.7
deep-lp-same-views:
	@status=0; for view in $(DL_SAME_VIEWS); do \
	  if [ ! -f $(DL_VIEW_DIR)/$$view ] || [ ! -f views/1.6/$$view ]; then echo "FAIL: no $(DL_VIEW_DIR)/$$view or views/1.6/$$view"; status=1; \
	  elif cmp -s $(DL_VIEW_DIR)/$$view views/1.6/$$view; then echo "pass: $(DL_VIEW_DIR)/$$view equals views/1.6/$$view"; \
	  else echo "FAIL: $(DL_VIEW_DIR)/$$view differs from views/1.6/$$view"; status=1; fi; \
	done; exit $$status

deep-lp-same-views-selftest:
	@mkdir -p $(BUILD)/$(TOP)_deep_lp/checks/same_views
	@cp views/1.6/$(TOP).lef views/1.6/$(TOP)_pins.csv $(BUILD)/$(TOP)_deep_lp/checks/same_views/
	@sed -i '0,/SIZE/s/SIZE \([0-9.]*\)/SIZE 1\1/' $(BUILD)/$(TOP)_deep_lp/checks/same_views/$(TOP).lef
	@if $(MAKE) --no-print-directory deep-lp-same-views DL_VIEW_DIR=$(BUILD)/$(TOP)_deep_lp/checks/same_views \
	  > $(BUILD)/$(TOP)_deep_lp/checks/same_views.log 2>&1; then echo "FAIL: a LEF of another size passed"; exit 1; fi
	@grep 'FAIL: .*lef differs' $(BUILD)/$(TOP)_deep_lp/checks/same_views.log
	@echo "pass: a LEF of another size fails"

# SIGN-OFF OF RELEASE 1.7
DL_SIGNOFF_CONFIG := signoff/$(TOP)_deep_lp.toml
DL_SIGNOFF_RECORD ?= $(SIGNOFF_RECORD)

.PHONY: deep-lp-views deep-lp-same-views deep-lp-same-views-selftest deep-lp-signoff-function deep-lp-signoff-early \
  deep-lp-signoff-run deep-lp-power-groups deep-lp-picture deep-lp-ir-channels

deep-lp-signoff-function: deep-lp-src
	signoff run $(DL_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/deep_lp_function

deep-lp-signoff-early: deep-lp-place
	signoff run $(DL_SIGNOFF_CONFIG) --early $(BUILD)/$(TOP)_deep_lp/place/placed.def -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/deep_lp_early

deep-lp-signoff-run: deep-lp-src
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF_SLOT) signoff run $(DL_SIGNOFF_CONFIG) $(DL_SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP)_deep_lp \
	  | tee $(BUILD)/signoff/$(TOP)_deep_lp.log
	tail -n 1 $(BUILD)/signoff/$(TOP)_deep_lp.log | grep -q '^SIGNOFF PASS'

# POWER OF RELEASE 1.7 BY MODULE AND REGISTER GROUP
DL_POWER_RUN ?= $(BUILD)/signoff/$(TOP)_deep_lp
deep-lp-power-groups:
	$(MAKE) --no-print-directory power-groups POWER_RUN=$(DL_POWER_RUN) \
	  POWER_NETLIST=$(BUILD)/$(TOP)_deep_lp/final/final.v POWER_CONFIG=$(DL_SIGNOFF_CONFIG) \
	  POWER_OUT=$(BUILD)/$(TOP)_deep_lp/power/power_groups.rst POWER_LABEL="release 1.7"

# PICTURE OF RELEASE 1.7
deep-lp-picture: doc/images/layout_deep_lp.png
doc/images/layout_deep_lp.png: $(BUILD)/$(TOP)_deep_lp/final/final.gds flow/layout_picture.py
	$(PYTHON) flow/layout_picture.py --gds $< --out $@

# STATIC DROP IN EACH MACRO'S PIN CHANNEL OF RELEASE 1.7
deep-lp-ir-channels:
	@mkdir -p $(BUILD)/$(TOP)_deep_lp/power
	$(PYTHON) analysis/ir/channel_drop.py --def $(BUILD)/$(TOP)_deep_lp/final/final.def --ir $(DL_POWER_RUN)/ir \
	  --out $(BUILD)/$(TOP)_deep_lp/power/channel_drop.csv

# HAND-MADE MUTANTS OF THE REGISTER GATES
.PHONY: deep-lp-mutants
deep-lp-mutants: deep-lp-src
	bash tests/faults/deep_lp_mutants.sh
