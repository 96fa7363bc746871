# =============================================================================
# Makefile : build, test and sign-off entry points
# =============================================================================

SHELL    := /bin/bash
PYTHON   ?= python3
BUILD    := build
DESIGN   := signoff/gpm_preselector.toml
export TMPDIR := /tmp

.PHONY: all model cases-check unit rank ci signoff-ci early signoff xprop xprop-test rank-latency rank-latency-test

all: ci

# -----------------------------------------------------------------------------
# Reference model and vectors
# -----------------------------------------------------------------------------

# The self-test exits with 3 when its only misses are the known limits of the
# two-sample gradient grid, which stand in signoff/pending.
model:
	@mkdir -p $(BUILD)/model
	@$(PYTHON) model/gpm_model.py --selftest > $(BUILD)/model/selftest.log; status=$$?; \
	  tail -4 $(BUILD)/model/selftest.log; \
	  if [ $$status -eq 3 ] && grep -q '^model_known_limits ' signoff/pending; then exit 0; fi; exit $$status

cases-check:
	$(PYTHON) tests/gen_cases.py --check

# -----------------------------------------------------------------------------
# Unit testbenches
# -----------------------------------------------------------------------------

# The checks of the patched copy pass its design.json and testbench folder.
DESIGN_JSON ?= design.json
TB_DIR      ?= tb
RTL       := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RAMS  := sim/fakeram7_256x32.sv sim/fakeram7_128x64.sv
VERILATE  := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
             --threads 1 --build-jobs 4 --x-assign unique --x-initial unique

UNIT_RUNS := ingest_tb:+seed=1 ingest_tb:+seed=2 result_tb:+seed=1 scheduler_tb:+seed=1 \
             vote_tb: rank_tb: refine_tb: mbist_tb: mbist_tb:+ram_fault=u_pred1_m2+expect_fail=17 \
             ring_tb: clock_gate_tb:
UNIT_TBS  := $(sort $(foreach run,$(UNIT_RUNS),$(firstword $(subst :, ,$(run)))))

define unit_build
$(BUILD)/unit/$(1)/V$(1): $(TB_DIR)/$(1).sv $(RTL) $(SIM_RAMS)
	@mkdir -p $$(@D)
	@$(VERILATE) --top-module $(1) -Mdir $$(@D) $(RTL) $(SIM_RAMS) $(SIM_CELLS) $$< > $$(@D)/build.log 2>&1 \
	  || { grep -E '%Error' $$(@D)/build.log | head -20; exit 1; }
endef
$(foreach tb,$(UNIT_TBS),$(eval $(call unit_build,$(tb))))

unit: $(foreach tb,$(UNIT_TBS),$(BUILD)/unit/$(tb)/V$(tb))
	@failed=0; for run in $(UNIT_RUNS); do \
	  tb=$${run%%:*}; args=$$(echo "$${run#*:}" | tr '+' ' ' | sed 's/ / +/g'); \
	  log=$(BUILD)/unit/$$tb/run$$(echo "$$args" | tr ' +=/' '____').log; \
	  $(BUILD)/unit/$$tb/V$$tb $$args > $$log 2>&1; \
	  if grep -q 'FAIL' $$log || ! grep -q 'PASS' $$log; then echo "FAIL $$tb $$args"; failed=1; \
	  else echo "PASS $$tb $$args"; fi; \
	done; exit $$failed

# -----------------------------------------------------------------------------
# Unknown values after reset
# -----------------------------------------------------------------------------

# Icarus reads neither the package tables nor the concurrent assertions, so the
# RTL is elaborated by the synthesis front end and simulated as plain Verilog.
# The clock gate is the kit's model with its timing checks cut out.
XPROP_OUT      ?= $(BUILD)/xprop
XPROP_OVERRIDE ?=
XPROP_BAD      := tests/cases/xprop_count_unreset/result.sv
XPROP_RTL       = $(foreach file,$(RTL),$(if $(filter $(notdir $(file)),$(notdir $(XPROP_OVERRIDE))),$(XPROP_OVERRIDE),$(file)))
XPROP_ICG      := /^module ICGx1_ASAP7_75t_R /||(/^primitive altos_latch \(/&&!seen++){keep=1} \
                  keep&&/specify/{skip=1} keep&&!skip{print} /endspecify/{skip=0} /^end(module|primitive)/{keep=0}

xprop:
	@mkdir -p $(XPROP_OUT)
	@set -o pipefail; awk '$(XPROP_ICG)' $(SIM_CELLS) | sed 's/delayed_//g' > $(XPROP_OUT)/icg.v
	@yosys -q -l $(XPROP_OUT)/elab.log -p "read_slang --keep-hierarchy --ignore-assertions --top gpm_preselector \
	  --blackboxed-module ICGx1_ASAP7_75t_R --blackboxed-module fakeram7_256x32 --blackboxed-module fakeram7_128x64 \
	  $(XPROP_RTL) $(SIM_RAMS) $(XPROP_OUT)/icg.v; hierarchy -top gpm_preselector; proc; \
	  setparam -unset FAULT_ADDRESS -unset FAULT_BIT t:fakeram7_*; write_verilog -noattr $(XPROP_OUT)/elab.v" \
	  > /dev/null || { echo "FAIL xprop elaboration, see $(XPROP_OUT)/elab.log"; exit 1; }
	@iverilog -g2012 -gno-assertions -s xprop_tb -o $(XPROP_OUT)/xprop.vvp $(TB_DIR)/xprop_tb.sv $(XPROP_OUT)/elab.v \
	  $(XPROP_OUT)/icg.v $(SIM_RAMS) > $(XPROP_OUT)/build.log 2>&1 \
	  || { head -20 $(XPROP_OUT)/build.log; echo "FAIL xprop compile"; exit 1; }
	@vvp -n $(XPROP_OUT)/xprop.vvp > $(XPROP_OUT)/run.log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|FAIL|XPROP)' $(XPROP_OUT)/run.log; \
	  [ $$status -eq 0 ] && grep -q '^XPROP PASS' $(XPROP_OUT)/run.log

# The bad case must run to its figure and show at least one unknown output.
xprop-test: xprop
	@rm -f $(BUILD)/xprop/bad/run.log
	@$(MAKE) --no-print-directory xprop XPROP_OVERRIDE=$(XPROP_BAD) XPROP_OUT=$(BUILD)/xprop/bad > /dev/null 2>&1; \
	  if grep -Eq '^FIGURE xprop_unknown_outputs [1-9]' $(BUILD)/xprop/bad/run.log 2> /dev/null; then \
	    echo "PASS xprop rejects $(XPROP_BAD)"; \
	  else echo "FAIL xprop accepts $(XPROP_BAD) or did not run"; exit 1; fi

# -----------------------------------------------------------------------------
# Rank latency
# -----------------------------------------------------------------------------

RANK_LATENCY_BAD := tests/cases/rank_latency_13.txt tests/cases/rank_latency_missing.txt

rank-latency: rank
	@$(PYTHON) scripts/rank_latency.py $(BUILD)/unit/rank_tb/run*.log

# Each bad log must be rejected by the script itself, not by a crash.
rank-latency-test: rank-latency
	@for log in $(RANK_LATENCY_BAD); do \
	  output=$$($(PYTHON) scripts/rank_latency.py $$log); status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL rank_latency' <<< "$$output"; then echo "PASS rank-latency rejects $$log"; \
	  else echo "FAIL rank-latency accepts $$log"; exit 1; fi; \
	done

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

signoff-ci:
	signoff run $(DESIGN) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j 6

early: place
	signoff run $(DESIGN) --early $(BUILD)/flow/3_3_place.odb --out $(BUILD)/signoff/early -j 8

# The whole pass: the flow to GDS, every sign-off check, then the project's
# own checks of what the command does not measure, for release 1.1 and for the
# ECO of the current release on its database. The ECO is built while release
# 1.1 is judged, and its own checks run beside its sign-off. The two sign-offs
# do not run side by side: with the ECO's router check beside them the machine
# runs out of memory. Each part runs even when an earlier one failed, and the
# target fails if any did.
SIGNOFF_OUT     ?= $(BUILD)/signoff/full
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/eco
SIGNOFF_JOBS    ?= 7
OWN_CHECKS      := xprop xprop-test rank-latency rank-latency-test scan-check scan-check-test \
                   figures-check figures-check-test pins-check pins-check-test macro-paths-check macro-paths-test

.PHONY: signoff-base signoff-eco eco-build eco-own

signoff-base:
	@status=0; \
	  signoff run $(DESIGN) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) || status=1; \
	  $(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	  exit $$status

eco-build:
	@$(MAKE) --no-print-directory -k -j 2 eco eco-gds eco-views eco-report

signoff-eco:
	signoff run $(ECO_DESIGN) -j $(SIGNOFF_JOBS) --record --out $(ECO_SIGNOFF_OUT)

eco-own:
	@$(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS)

signoff: gds final views
	@status=0; \
	  $(MAKE) --no-print-directory -k -j 2 signoff-base eco-build || status=1; \
	  $(MAKE) --no-print-directory -k -j 2 signoff-eco eco-own || status=1; \
	  exit $$status

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The rank latency holds only inside the block, so its unit testbench runs too,
# and the four-state check runs beside it.
rank:
	@$(MAKE) --no-print-directory unit UNIT_RUNS=rank_tb:

# The faults of the release 1.2 ECO configuration are planted in a copy of
# the build folder, which no other job may change meanwhile, so they run
# first and alone, while the folder is small. The sign-off checks of the
# sources (the patched copy at 8 threads, the release at 6) then run beside
# synthesis, and the placement stages beside the rank-latency, four-state and
# ring checks of the patched copy. The floorplan check, its three failing
# cases and the early sign-off read the placed database side by side.
ECO_CI_JOBS        ?= 8
ECO_CI_FAULTS_JOBS ?= 12

ci: model cases-check rank-latency-test xprop-test
	@$(MAKE) --no-print-directory eco-ci-faults
	@$(MAKE) --no-print-directory -j 3 eco-ci signoff-ci synth
	@$(MAKE) --no-print-directory -j 2 place eco-src-checks
	@$(MAKE) --no-print-directory -j 5 flow-ci early

include flow/flow.mk
include eco/eco.mk
include scripts/macro_paths.mk

# Macro path slack of release 1.1 and of the ECO, the three corners side by side
.PHONY: macro-paths-check eco-macro-paths

macro-paths-check:
	@$(MAKE) --no-print-directory -j 3 macro-paths MACRO_THREADS=1

eco-macro-paths:
	@$(MAKE) --no-print-directory -j 3 macro-paths MACRO_THREADS=1 MACRO_FLOW_DIR=$(ECO_FLOW)

# -----------------------------------------------------------------------------
# Figures outside the sign-off
# -----------------------------------------------------------------------------

FIGURES_DIR ?= $(BUILD)/figures

.PHONY: figures-check figures-check-test spare-picture

# $(1) script, $(2) log, $(3) database, $(4) settings
define figures_run
	@FLOW_DB=$(3) FIGURES_DIR=$(FIGURES_DIR) $(4) $(OPENROAD) -no_init -no_splash -exit scripts/$(1).tcl \
	  > $(FIGURES_DIR)/logs/$(2).log 2>&1 || echo $(2) >> $(FIGURES_DIR)/logs/failed; \
	  grep -E '^(FIGURE|PASS|FAIL)' $(FIGURES_DIR)/logs/$(2).log || echo "FAIL $(2): no result, see $(FIGURES_DIR)/logs/$(2).log"
endef

# The start is the floorplan database, held to 54 +/- 1.5% of the L core.
figures-check: $(FLOW_DIR)/2_3_pdn.odb $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FIGURES_DIR)/logs; rm -f $(FIGURES_DIR)/logs/failed
	$(call figures_run,slvt_share,slvt_share,$(FLOW_DIR)/6_final.odb,)
	$(call figures_run,utilization,utilization_start,$(FLOW_DIR)/2_3_pdn.odb,UTIL_MAX=55.5)
	$(call figures_run,utilization,utilization_final,$(FLOW_DIR)/6_final.odb,)
	$(call figures_run,ir_mbist,ir_mbist,$(FLOW_DIR)/6_final.odb,)
	$(call figures_run,spare_count,spare_count,$(FLOW_DIR)/6_final.odb,)
	@if [ -f $(FIGURES_DIR)/logs/failed ]; then echo "figures-check: failed $$(cat $(FIGURES_DIR)/logs/failed)"; exit 1; fi

# $(1) case, $(2) script, $(3) start of the failure line, $(4) settings
define figures_case
	@FLOW_DB=$(FLOW_DIR)/6_final.odb FIGURES_DIR=$(FIGURES_DIR) $(OPENROAD) -no_init -no_splash -exit \
	  tests/cases/$(1).tcl > $(FIGURES_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FIGURES_DIR)/logs/$(1).log; exit 1; }
	@FLOW_DB=$(FIGURES_DIR)/tests/$(1).odb FIGURES_DIR=$(FIGURES_DIR) $(4) $(OPENROAD) -no_init -no_splash -exit \
	  scripts/$(2).tcl > $(FIGURES_DIR)/logs/check_$(1).log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "figures-check-test: $(2) passed $(1)"; exit 1; fi; \
	  grep -q '^FAIL $(2): $(3)' $(FIGURES_DIR)/logs/check_$(1).log \
	  || { echo "figures-check-test: $(2) failed on $(1), but not on its limit"; exit 1; }; \
	  echo "figures-check-test: $(1) rejected by $(2)"
endef

# Each script must fail on its own bad database, and on its limit.
figures-check-test: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FIGURES_DIR)/logs
	$(call figures_case,slvt_swap,slvt_share,[0-9.]*% SLVT,)
	$(call figures_case,util_extra_cells,utilization,[0-9.]*% of the L core,)
	$(call figures_case,ir_one_strap,ir_mbist,VDD [0-9.]*%,FLOW_SPEF=$(FLOW_DIR)/6_final.spef)
	$(call figures_case,spares_vote_removed,spare_count,vote,)

# Map of the spare islands, for the run record
spare-picture: $(FLOW_DIR)/6_final.odb
	@FLOW_DB=$< SPARE_PICTURE=$(FIGURES_DIR)/spares.png $(OPENROAD) -no_init -no_splash -exit \
	  scripts/spare_picture.tcl | grep '^spare picture'

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_CHAINS  ?= $(FLOW_DIR)/scan_chains.txt

.PHONY: scan-check scan-check-test

# -----------------------------------------------------------------------------
# Pin order against the port table
# -----------------------------------------------------------------------------

pins-check: $(VIEWS_DIR)/done
	@$(PYTHON) scripts/pins_check.py doc/interface.rst $(VIEWS_DIR)/gpm_preselector_pins.csv

# The check must fail on a pin order with one port turned round.
pins-check-test: $(VIEWS_DIR)/done
	@mkdir -p $(BUILD)/pins
	@sed -f tests/cases/pins_turned.sed $(VIEWS_DIR)/gpm_preselector_pins.csv > $(BUILD)/pins/pins_turned.csv
	@if $(PYTHON) scripts/pins_check.py doc/interface.rst $(BUILD)/pins/pins_turned.csv > $(BUILD)/pins/pins_turned.log; then \
	  echo "pins-check-test: check passed a turned port"; exit 1; fi
	@grep -q 'with another direction: res_ready' $(BUILD)/pins/pins_turned.log \
	  || { echo "pins-check-test: check failed, but not on res_ready"; exit 1; }
	@echo "pins-check-test: turned port rejected"

scan-check: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(BUILD)/scan
	@$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) > $(BUILD)/scan/check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|FIGURE)' $(BUILD)/scan/check.log; exit $$status

# The check must fail on a netlist with two SI pins of chain 3 swapped.
scan-check-test: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(BUILD)/scan
	@$(OPENROAD) -no_init -no_splash -exit tests/cases/scan_broken.tcl > $(BUILD)/scan/scan_broken.log 2>&1 \
	  || { tail -20 $(BUILD)/scan/scan_broken.log; exit 1; }
	@$(PYTHON) scripts/scan_shift.py $(BUILD)/scan/scan_broken.v $(SCAN_CHAINS) > $(BUILD)/scan/check_scan_broken.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "scan-check-test: check passed a broken chain"; exit 1; fi; \
	  grep -q '^FAIL scan_chain 3 ' $(BUILD)/scan/check_scan_broken.log \
	    && grep -q '^FIGURE scan_chains_passed 15$$' $(BUILD)/scan/check_scan_broken.log \
	  || { echo "scan-check-test: check failed, but not on chain 3 alone"; exit 1; }; \
	  echo "scan-check-test: broken chain 3 rejected"
