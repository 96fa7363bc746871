# =============================================================================
# eco.mk : metal-only ECO of gpm_preselector, releases 1.2 and 1.3
# =============================================================================

ECO_DIR      ?= build/eco
ECO_SRC       = $(ECO_DIR)/src
ECO_FLOW      = $(ECO_DIR)/flow
ECO_VIEWS     = $(ECO_DIR)/views
ECO_PATCH    ?= eco/release_1_2.patch eco/release_1_3.patch
ECO_BASE      = $(FLOW_DIR)/6_final.odb
ECO_STAMP     = $(ECO_FLOW)/stamps
ECO_DB        = $(ECO_FLOW)/6_final.odb
ECO_DESIGN    = signoff/gpm_preselector_eco.toml

# Bench plusargs, by name, whose value is a folder of the copy (+cases=DIR)
ECO_PLUSARGS ?= cases

ECO_COPIED       = rtl tb model sim tests design.json
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' | LC_ALL=C sort)
ECO_RTL          = $(shell $(PYTHON3) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
ECO_PLAN        ?= eco/release_1_3_spares.csv
ECO_KEEPOUTS    ?= eco/release_1_3_keepouts.csv
ECO_SCRIPTS      = flow/eco_edit.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_final.tcl \
                   flow/eco_def.py flow/eco_check.py
# The change is routed beside the sign-off of release 1.1, on 6 threads.
ECO_THREADS     ?= 6
ECO_ENV          = FLOW_DIR=$(ECO_FLOW) ECO_BASE=$(ECO_BASE) ECO_PLAN=$(ECO_PLAN) ECO_KEEPOUTS=$(ECO_KEEPOUTS) \
                   FLOW_THREADS=$(ECO_THREADS) \
                   FLOW_ROUTE_THREADS=$(ECO_THREADS)

.PHONY: eco-inputs eco-src eco-synth eco eco-report eco-gds eco-views eco-views-commit eco-ci eco-ci-faults \
        eco-scan-check eco-scan-check-test eco-figures-check eco-figures-check-test \
        eco-pins-check eco-pins-check-test eco-frozen-test eco-stage-test eco-check-test eco-markers

eco-inputs:

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# As flow_stamp, with the file names in the hash, and a missing input stops
# the stage rather than hashing to a new stamp.
# $(1) stage, $(2) input files, $(3) settings
define eco_stamp
	@mkdir -p $(ECO_STAMP) $(ECO_FLOW)/logs
	@set -o pipefail; { sha256sum $(2) && echo '$(3)'; } | sha256sum | cut -d' ' -f1 > $(ECO_STAMP)/$(1).new \
	  || { rm -f $(ECO_STAMP)/$(1).new; echo "eco: $(1) is missing an input"; exit 1; }
	@if cmp -s $(ECO_STAMP)/$(1).new $(ECO_STAMP)/$(1); then rm -f $(ECO_STAMP)/$(1).new; \
	 else mv -f $(ECO_STAMP)/$(1).new $(ECO_STAMP)/$(1); echo "eco: $(1) inputs changed"; fi
endef

$(ECO_STAMP)/src: eco-inputs
	$(call eco_stamp,src,$(ECO_COPIED_FILES) $(ECO_PATCH) eco/design_paths.py,$(ECO_SRC) $(ECO_PLUSARGS))

$(ECO_STAMP)/synth: $(ECO_SRC)/design.json eco-inputs
	$(call eco_stamp,synth,flow/synth.tcl flow/common.tcl $(ECO_RTL),$(FLOW_LANES) $(FLOW_PERIOD_PS) $(FLOW_VT_LIST) $(FLOW_HOME))

# The last step compares the result with the DEF of release 1.1.
$(ECO_STAMP)/eco: $(ECO_BASE) eco-inputs
	$(call eco_stamp,eco,$(ECO_SCRIPTS) $(FLOW_LATE_INPUTS) $(ECO_PLAN) $(ECO_KEEPOUTS) \
	  $(ECO_BASE) $(basename $(ECO_BASE)).def,$(ECO_THREADS))

$(ECO_STAMP)/gds: $(ECO_STAMP)/eco eco-inputs
	$(call eco_stamp,gds,flow/gds.py $<,$(FLOW_VT_LIST))

$(ECO_STAMP)/views: $(ECO_STAMP)/eco eco-inputs
	$(call eco_stamp,views,flow/views.tcl flow/abstract.tcl flow/views_sdc.tcl $(FLOW_LATE_INPUTS) \
	  constraints/shift.sdc constraints/mbist.sdc $<,$(FLOW_THREADS))

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The patches apply in order, each exactly: no fuzz and no guess at a
# reversed patch, so that a hunk can never land on the wrong RTL line. A
# failed copy stays in $(ECO_SRC).new with its .rej files.
$(ECO_SRC)/design.json: $(ECO_STAMP)/src
	@echo "eco: patched copy"
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@set -o pipefail; tar -c --exclude=__pycache__ --exclude='*.pyc' $(ECO_COPIED) | tar -x -C $(ECO_SRC).new
	@rm -f $(ECO_FLOW)/logs/patch.log
	@for file in $(abspath $(ECO_PATCH)); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new -i $$file \
	    < /dev/null >> $(ECO_FLOW)/logs/patch.log 2>&1 \
	  || { cat $(ECO_FLOW)/logs/patch.log; echo "eco: $$file does not apply, see $(ECO_SRC).new"; exit 1; }; \
	done
	@$(PYTHON3) eco/design_paths.py $(ECO_SRC).new/design.json $(ECO_SRC) $(addprefix --plusarg ,$(ECO_PLUSARGS))
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The netlist is the reference of the equivalence check. The metal change
# does not read it.
$(ECO_FLOW)/1_synth.v: $(ECO_STAMP)/synth
	@echo "eco: synth"
	@FLOW_DIR=$(ECO_FLOW) FLOW_RTL="$(ECO_RTL)" $(call FLOW_TIME,synth,$(ECO_FLOW)) $(YOSYS) -c flow/synth.tcl \
	  > $(ECO_FLOW)/logs/synth.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Metal change on the release 1.1 database
# ------------------------------------------------------------------------------

# $(1) step, $(2) command
define eco_step
	@echo "eco: $(1)"
	@$(ECO_ENV) $(call FLOW_TIME,$(1),$(ECO_FLOW)) $(2) > $(ECO_FLOW)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/$(1).log; exit 1; }
endef

$(ECO_DB): $(ECO_STAMP)/eco
	$(call eco_step,eco_edit,$(OPENROAD) -no_init -no_splash -exit flow/eco_edit.tcl)
	$(call eco_step,eco_route,$(OPENROAD) -no_init -no_splash -exit flow/eco_route.tcl)
	$(call eco_step,eco_splice,$(PYTHON3) flow/eco_splice.py)
	$(call eco_step,eco_final,$(OPENROAD) -no_init -no_splash -exit flow/eco_final.tcl)
	@for file in $(ECO_DB) $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v; do \
	  test $$file -nt $(ECO_STAMP)/eco || { echo "eco: eco_final did not write $$file"; exit 1; }; \
	done

# Timing of the whole block and at the rewired registers, for the run record
$(ECO_FLOW)/reports/eco_endpoints.txt: $(ECO_DB)
	@mkdir -p $(ECO_FLOW)/reports
	$(call eco_step,final_report,$(OPENROAD) -no_init -no_splash -exit flow/final_report.tcl)
	$(call eco_step,eco_report,$(OPENROAD) -no_init -no_splash -exit flow/eco_report.tcl)

eco-report: $(ECO_FLOW)/reports/eco_endpoints.txt

$(ECO_FLOW)/6_final.gds: $(ECO_STAMP)/gds $(ECO_DB)
	$(call flow_gds,$(ECO_FLOW),eco)

$(ECO_VIEWS)/done: $(ECO_STAMP)/views $(ECO_DB) $(ECO_FLOW)/6_final.gds
	$(call flow_views,$(ECO_FLOW),$(ECO_VIEWS),eco,eco-views)

eco-src: $(ECO_SRC)/design.json

eco-synth: $(ECO_FLOW)/1_synth.v

eco: $(ECO_DB) $(ECO_FLOW)/1_synth.v

eco-gds: $(ECO_FLOW)/6_final.gds

eco-views: $(ECO_VIEWS)/done

# Copies the views of the ECO over the committed ones, after a release run.
eco-views-commit: $(ECO_VIEWS)/done
	@for file in $(VIEWS_COMMITTED); do cp $(ECO_VIEWS)/$$(basename $$file) $$file; done

# ------------------------------------------------------------------------------
# Sources of the patched copy, for CI
# ------------------------------------------------------------------------------

eco-ci: $(ECO_SRC)/design.json
	signoff run $(ECO_DESIGN) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco_ci -j $(ECO_CI_JOBS)

eco-ci-faults: $(ECO_SRC)/design.json
	signoff run $(ECO_DESIGN) --only lock,faults --out $(BUILD)/signoff/eco_ci_faults -j $(ECO_CI_FAULTS_JOBS)

# The rank latency, the four-state check (each with its failing cases) and
# the ring unit testbench, on the patched copy
ECO_SRC_CHECKS = $(MAKE) --no-print-directory BUILD=$(ECO_DIR)/checks DESIGN_JSON=$(ECO_SRC)/design.json \
                 TB_DIR=$(ECO_SRC)/tb

.PHONY: eco-src-checks eco-rank-latency-test eco-xprop-test eco-unit

eco-rank-latency-test: $(ECO_SRC)/design.json
	@$(ECO_SRC_CHECKS) rank-latency-test

eco-xprop-test: $(ECO_SRC)/design.json
	@$(ECO_SRC_CHECKS) xprop-test

eco-unit: $(ECO_SRC)/design.json
	@$(ECO_SRC_CHECKS) unit UNIT_RUNS=ring_tb:

eco-src-checks: eco-rank-latency-test eco-xprop-test eco-unit

# ------------------------------------------------------------------------------
# Own checks on the ECO database
# ------------------------------------------------------------------------------

ECO_OWN_CHECKS  := eco-rank-latency-test eco-xprop-test eco-unit eco-markers eco-stage-test eco-check-test eco-scan-check eco-scan-check-test eco-figures-check eco-figures-check-test \
                   eco-pins-check eco-pins-check-test eco-frozen-test eco-macro-paths
ECO_FIGURES      = $(ECO_DIR)/figures
ECO_SPEF         = $(ECO_VIEWS)/gpm_preselector_tt.spef
ECO_SPARES_LEFT  = vote {and_functions 0} core_regs {core_flops 0 gates 0}
ECO_FROZEN_OUT   = $(BUILD)/signoff/eco_frozen_test

# The metal change leaves the chains as the stitcher of release 1.1 recorded them.
ECO_SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt

eco-scan-check: $(ECO_DB)
	@mkdir -p $(ECO_DIR)/scan
	@$(PYTHON) scripts/scan_shift.py $(ECO_FLOW)/6_final.v $(ECO_SCAN_CHAINS) > $(ECO_DIR)/scan/check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|FIGURE)' $(ECO_DIR)/scan/check.log; exit $$status

# scan_broken.tcl always writes build/scan/scan_broken.v, so the broken ECO
# netlist is copied into the ECO folder before it is checked.
eco-scan-check-test: $(ECO_DB)
	@mkdir -p $(ECO_DIR)/scan
	@SCAN_DB=$(ECO_DB) SCAN_CHAINS=$(ECO_SCAN_CHAINS) $(OPENROAD) -no_init -no_splash -exit tests/cases/scan_broken.tcl \
	  > $(ECO_DIR)/scan/scan_broken.log 2>&1 || { tail -20 $(ECO_DIR)/scan/scan_broken.log; exit 1; }
	@cp build/scan/scan_broken.v $(ECO_DIR)/scan/scan_broken.v
	@$(PYTHON) scripts/scan_shift.py $(ECO_DIR)/scan/scan_broken.v $(ECO_SCAN_CHAINS) > $(ECO_DIR)/scan/check_scan_broken.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "eco-scan-check-test: check passed a broken chain"; exit 1; fi; \
	  grep -q '^FAIL scan_chain 3 ' $(ECO_DIR)/scan/check_scan_broken.log \
	    && grep -q '^FIGURE scan_chains_passed 15$$' $(ECO_DIR)/scan/check_scan_broken.log \
	  || { echo "eco-scan-check-test: check failed, but not on chain 3 alone"; exit 1; }; \
	  echo "eco-scan-check-test: broken chain 3 rejected"

# The starting utilization reads the floorplan, which the ECO does not change,
# so it stays with the base run. The spare count asks for nothing more, since
# the change has taken its cells, and reports the spares left near it.
eco-figures-check: private FIGURES_DIR = $(ECO_FIGURES)
eco-figures-check: $(ECO_DB) $(ECO_VIEWS)/done
	@mkdir -p $(FIGURES_DIR)/logs; rm -f $(FIGURES_DIR)/logs/failed
	$(call figures_run,slvt_share,slvt_share,$(ECO_DB),)
	$(call figures_run,utilization,utilization_final,$(ECO_DB),)
	$(call figures_run,ir_mbist,ir_mbist,$(ECO_DB),FLOW_SPEF=$(ECO_SPEF))
	$(call figures_run,spare_count,spare_count,$(ECO_DB),SPARE_NEEDS='$(ECO_SPARES_LEFT)')
	@if [ -f $(FIGURES_DIR)/logs/failed ]; then echo "eco-figures-check: failed $$(cat $(FIGURES_DIR)/logs/failed)"; exit 1; fi

# figures_case takes its database from $(FLOW_DIR). The spare case is left
# out, because the count on the ECO database has no need to fall short of.
eco-figures-check-test: private FIGURES_DIR = $(ECO_FIGURES)
eco-figures-check-test: private FLOW_DIR = $(ECO_FLOW)
eco-figures-check-test: $(ECO_DB) $(ECO_VIEWS)/done
	@mkdir -p $(FIGURES_DIR)/logs
	$(call figures_case,slvt_swap,slvt_share,[0-9.]*% SLVT,)
	$(call figures_case,util_extra_cells,utilization,[0-9.]*% of the L core,)
	$(call figures_case,ir_one_strap,ir_mbist,VDD [0-9.]*%,FLOW_SPEF=$(ECO_SPEF))

eco-pins-check: $(ECO_VIEWS)/done
	@$(PYTHON) scripts/pins_check.py doc/interface.rst $(ECO_VIEWS)/gpm_preselector_pins.csv

eco-pins-check-test: $(ECO_VIEWS)/done
	@mkdir -p $(ECO_DIR)/pins
	@sed -f tests/cases/pins_turned.sed $(ECO_VIEWS)/gpm_preselector_pins.csv > $(ECO_DIR)/pins/pins_turned.csv
	@if $(PYTHON) scripts/pins_check.py doc/interface.rst $(ECO_DIR)/pins/pins_turned.csv > $(ECO_DIR)/pins/pins_turned.log; then \
	  echo "eco-pins-check-test: check passed a turned port"; exit 1; fi
	@grep -q 'with another direction: res_ready' $(ECO_DIR)/pins/pins_turned.log \
	  || { echo "eco-pins-check-test: check failed, but not on res_ready"; exit 1; }
	@echo "eco-pins-check-test: turned port rejected"

# Sign-off's frozen check must fail on the ECO database with one base cell
# moved. Its state is read from report.json, and a missing report fails.
eco-frozen-test: $(ECO_DB)
	@mkdir -p $(ECO_DIR)/tests
	@FLOW_DB=$(ECO_DB) ECO_TESTS=$(ECO_DIR)/tests $(OPENROAD) -no_init -no_splash -exit tests/cases/eco_cell_moved.tcl \
	  > $(ECO_DIR)/tests/cell_moved.log 2>&1 || { tail -20 $(ECO_DIR)/tests/cell_moved.log; exit 1; }
	@rm -f $(ECO_FROZEN_OUT)/report.json
	@signoff run $(ECO_DESIGN) --only frozen -D eco_odb=$(ECO_DIR)/tests/cell_moved.odb --out $(ECO_FROZEN_OUT) \
	  > $(ECO_DIR)/tests/frozen.log 2>&1; \
	  state=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["frozen"]["status"])' \
	    $(ECO_FROZEN_OUT)/report.json 2> /dev/null); \
	  grep -E '^[A-Z/]+ +frozen ' $(ECO_DIR)/tests/frozen.log; \
	  if [ "$$state" = fail ]; then echo "eco-frozen-test: moved cell rejected"; \
	  elif [ -z "$$state" ]; then echo "eco-frozen-test: no frozen result, see $(ECO_DIR)/tests/frozen.log"; exit 1; \
	  else echo "eco-frozen-test: frozen check $$state on a moved cell"; exit 1; fi

# The ECO stage must stop on a base database without a spare of its plan.
eco-stage-test: $(ECO_BASE) $(ECO_PLAN)
	@mkdir -p $(ECO_DIR)/tests/flow
	@ECO_BASE=$(ECO_BASE) ECO_PLAN=$(ECO_PLAN) ECO_CASE_DB=$(ECO_DIR)/tests/spare_removed.odb $(OPENROAD) -no_init \
	  -no_splash -exit tests/cases/eco_spare_removed.tcl > $(ECO_DIR)/tests/spare_removed.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/tests/spare_removed.log; exit 1; }
	@FLOW_DIR=$(ECO_DIR)/tests/flow ECO_BASE=$(ECO_DIR)/tests/spare_removed.odb ECO_PLAN=$(ECO_PLAN) $(OPENROAD) \
	  -no_init -no_splash -exit flow/eco_edit.tcl > $(ECO_DIR)/tests/eco_edit_spare_removed.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "eco-stage-test: the ECO stage passed a missing spare"; exit 1; fi; \
	  grep -E '^FAIL eco_edit: spare spare_[0-9]+_dff_[0-9]+ of the plan is missing' \
	    $(ECO_DIR)/tests/eco_edit_spare_removed.log \
	  || { echo "eco-stage-test: the ECO stage failed, but not on the missing spare"; exit 1; }; \
	  echo "eco-stage-test: missing spare rejected"

# The ECO's own comparison must fail on its DEF with one held wire changed.
eco-check-test: $(ECO_DB)
	@mkdir -p $(ECO_DIR)/tests
	@awk -f tests/cases/eco_net_touched.awk $(ECO_FLOW)/6_final.def > $(ECO_DIR)/tests/net_touched.def \
	  || { echo "eco-check-test: no M5 segment of clk_core to move"; exit 1; }
	@FLOW_DIR=$(ECO_FLOW) $(PYTHON3) flow/eco_check.py $(basename $(ECO_BASE)).def $(ECO_DIR)/tests/net_touched.def \
	  > $(ECO_DIR)/tests/check_net_touched.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "eco-check-test: the check passed a moved clock wire"; exit 1; fi; \
	  grep -q '^FAIL eco: 1 nets outside the change were rerouted or reconnected, first clk_core$$' \
	    $(ECO_DIR)/tests/check_net_touched.log \
	  || { echo "eco-check-test: the check failed, but not on clk_core"; exit 1; }; \
	  echo "eco-check-test: moved clock wire rejected"

# The router's own check in the window of the change, against the markers
# that release 1.1 has there, on the database where every net is regular
# wiring again. It failed on run r14's database (40 new markers, the held
# nets then special wiring) and on run r15's first route (6 new markers).
# eco-keepouts adds the new markers of the present database to the keep-out
# list; the next make eco routes round them.
eco-keepouts: $(ECO_DB)
	@$(ECO_ENV) $(OPENROAD) -no_init -no_splash -exit flow/eco_markers.tcl > $(ECO_FLOW)/logs/eco_markers.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/eco_markers.log; exit 1; }
	@FLOW_DIR=$(ECO_FLOW) $(PYTHON3) flow/eco_check.py --markers --keepouts $(ECO_KEEPOUTS) || true

eco-markers: $(ECO_DB)
	@$(ECO_ENV) $(OPENROAD) -no_init -no_splash -exit flow/eco_markers.tcl > $(ECO_FLOW)/logs/eco_markers.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/eco_markers.log; exit 1; }
	@FLOW_DIR=$(ECO_FLOW) $(PYTHON3) flow/eco_check.py --markers
