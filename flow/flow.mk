# =============================================================================
# flow.mk : synthesis to GDS of gpm_preselector
# =============================================================================

FLOW_DIR        ?= build/flow
FLOW_SDC        ?= constraints/func.sdc
FLOW_LANES      ?= 16
FLOW_PERIOD_PS  ?= 943
FLOW_THREADS    ?= 8
FLOW_ROUTE_THREADS ?= 14
FLOW_VT_LIST    ?= LVT RVT SLVT
FLOW_HEIGHT     ?= 181.98
FLOW_UTILIZATION ?= 0.54
FLOW_PLACE_DENSITY ?= 0.60
PYTHON3         ?= python3
YOSYS           ?= yosys
OPENROAD        ?= openroad

# RTL list from design.json, else the package ahead of every other source
FLOW_RTL ?= $(or $(shell test -f design.json && $(PYTHON3) -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))'), \
  $(filter rtl/gpm_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out rtl/gpm_pkg.sv,$(sort $(wildcard rtl/*.sv))))

export FLOW_DIR FLOW_SDC FLOW_LANES FLOW_PERIOD_PS FLOW_THREADS FLOW_ROUTE_THREADS FLOW_VT_LIST \
       FLOW_HEIGHT FLOW_UTILIZATION FLOW_PLACE_DENSITY FLOW_RTL

# $(1) stage, $(2) flow folder if not $(FLOW_DIR)
FLOW_TIME  = /usr/bin/time -f "%e s %M kB" -o $(or $(2),$(FLOW_DIR))/logs/$(1).time
FLOW_STAMP = $(FLOW_DIR)/stamps

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, never for a date:
# each stamp holds a hash of its inputs and is rewritten only when it differs.
# $(1) stage, $(2) input files, $(3) settings
define flow_stamp
	@mkdir -p $(FLOW_STAMP) $(FLOW_DIR)/logs
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } | sha256sum | cut -d' ' -f1 > $(FLOW_STAMP)/$(1).new
	@if cmp -s $(FLOW_STAMP)/$(1).new $(FLOW_STAMP)/$(1); then rm -f $(FLOW_STAMP)/$(1).new; \
	 else mv -f $(FLOW_STAMP)/$(1).new $(FLOW_STAMP)/$(1); echo "flow: $(1) inputs changed"; fi
endef

# $(1) stage, $(2) script
define flow_openroad
	@echo "flow: $(1)"
	@$(call FLOW_TIME,$(1)) $(OPENROAD) -no_init -no_splash -exit $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

.PHONY: flow-inputs
flow-inputs:

$(FLOW_STAMP)/synth: flow-inputs
	$(call flow_stamp,synth,flow/synth.tcl flow/common.tcl $(FLOW_RTL),$(FLOW_RTL) $(FLOW_LANES) $(FLOW_PERIOD_PS) $(FLOW_VT_LIST) $(FLOW_HOME))

$(FLOW_STAMP)/floorplan: $(FLOW_STAMP)/synth flow-inputs
	$(call flow_stamp,floorplan,flow/floorplan.tcl flow/common.tcl $<,$(FLOW_HEIGHT) $(FLOW_UTILIZATION) $(FLOW_WIDTH))

$(FLOW_STAMP)/scan_swap: $(FLOW_STAMP)/floorplan flow-inputs
	$(call flow_stamp,scan_swap,flow/scan_swap.tcl flow/common.tcl $<,)

$(FLOW_STAMP)/pdn: $(FLOW_STAMP)/scan_swap flow-inputs
	$(call flow_stamp,pdn,flow/pdn.tcl flow/common.tcl $<,)

$(FLOW_STAMP)/place_gp: $(FLOW_STAMP)/pdn flow-inputs
	$(call flow_stamp,place_gp,flow/place.tcl flow/common.tcl $(FLOW_SDC) $<,$(FLOW_PLACE_DENSITY) $(FLOW_THREADS))

$(FLOW_STAMP)/scan_stitch: $(FLOW_STAMP)/place_gp flow-inputs
	$(call flow_stamp,scan_stitch,flow/scan_stitch.tcl flow/common.tcl $<,)

$(FLOW_STAMP)/spares: $(FLOW_STAMP)/scan_stitch flow-inputs
	$(call flow_stamp,spares,flow/spares.tcl flow/common.tcl $<,)

$(FLOW_STAMP)/detail_place: $(FLOW_STAMP)/spares flow-inputs
	$(call flow_stamp,detail_place,flow/detail_place.tcl flow/common.tcl $(FLOW_SDC) $<,)

$(FLOW_STAMP)/report: $(FLOW_STAMP)/detail_place flow-inputs
	$(call flow_stamp,report,flow/report.tcl flow/common.tcl $(FLOW_SDC) $<,)

FLOW_LATE_INPUTS = flow/common.tcl flow/stage_report.tcl $(FLOW_SDC) constraints/clocks.tcl \
                   constraints/ports.tcl /opt/signoff/sdc.tcl

$(FLOW_STAMP)/cts: $(FLOW_STAMP)/detail_place flow-inputs
	$(call flow_stamp,cts,flow/cts.tcl $(FLOW_LATE_INPUTS) $<,$(FLOW_THREADS))

$(FLOW_STAMP)/grt: $(FLOW_STAMP)/cts flow-inputs
	$(call flow_stamp,grt,flow/route_global.tcl $(FLOW_LATE_INPUTS) $<,$(FLOW_THREADS))

$(FLOW_STAMP)/route: $(FLOW_STAMP)/grt flow-inputs
	$(call flow_stamp,route,flow/route_detail.tcl flow/common.tcl $<,$(FLOW_ROUTE_THREADS))

$(FLOW_STAMP)/extract: $(FLOW_STAMP)/route flow-inputs
	$(call flow_stamp,extract,flow/extract.tcl flow/common.tcl $<,)

$(FLOW_STAMP)/eco: $(FLOW_STAMP)/extract flow-inputs
	$(call flow_stamp,eco,flow/eco.tcl $(FLOW_LATE_INPUTS) $<,$(FLOW_THREADS))

$(FLOW_STAMP)/final: $(FLOW_STAMP)/eco flow-inputs
	$(call flow_stamp,final,flow/final.tcl flow/common.tcl $<,)

$(FLOW_STAMP)/final_report: $(FLOW_STAMP)/final flow-inputs
	$(call flow_stamp,final_report,flow/final_report.tcl $(FLOW_LATE_INPUTS) $<,$(FLOW_THREADS))

$(FLOW_STAMP)/gds: $(FLOW_STAMP)/final flow-inputs
	$(call flow_stamp,gds,flow/gds.py $<,$(FLOW_VT_LIST))

$(FLOW_STAMP)/views: $(FLOW_STAMP)/final flow-inputs
	$(call flow_stamp,views,flow/views.tcl flow/abstract.tcl flow/views_sdc.tcl $(FLOW_LATE_INPUTS) \
	  constraints/shift.sdc constraints/mbist.sdc $<,$(FLOW_THREADS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(FLOW_DIR)/1_synth.v: $(FLOW_STAMP)/synth
	@echo "flow: synth"
	@$(call FLOW_TIME,synth) $(YOSYS) -c flow/synth.tcl > $(FLOW_DIR)/logs/synth.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/synth.log; exit 1; }

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_STAMP)/floorplan $(FLOW_DIR)/1_synth.v
	$(call flow_openroad,floorplan,flow/floorplan.tcl)

$(FLOW_DIR)/2_2_scan_swap.odb: $(FLOW_STAMP)/scan_swap $(FLOW_DIR)/2_1_floorplan.odb
	$(call flow_openroad,scan_swap,flow/scan_swap.tcl)

$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_STAMP)/pdn $(FLOW_DIR)/2_2_scan_swap.odb
	$(call flow_openroad,pdn,flow/pdn.tcl)

$(FLOW_DIR)/3_1_place_gp.odb: $(FLOW_STAMP)/place_gp $(FLOW_DIR)/2_3_pdn.odb
	$(call flow_openroad,place_gp,flow/place.tcl)

$(FLOW_DIR)/3_2_scan_stitch.odb: $(FLOW_STAMP)/scan_stitch $(FLOW_DIR)/3_1_place_gp.odb
	$(call flow_openroad,scan_stitch,flow/scan_stitch.tcl)

$(FLOW_DIR)/3_2_spares.odb: $(FLOW_STAMP)/spares $(FLOW_DIR)/3_2_scan_stitch.odb
	$(call flow_openroad,spares,flow/spares.tcl)

$(FLOW_DIR)/3_3_place.odb: $(FLOW_STAMP)/detail_place $(FLOW_DIR)/3_2_spares.odb
	$(call flow_openroad,detail_place,flow/detail_place.tcl)

$(FLOW_DIR)/reports/place.txt: $(FLOW_STAMP)/report $(FLOW_DIR)/3_3_place.odb
	$(call flow_openroad,report,flow/report.tcl)

# Each of the two stages writes its own reports, cts.txt and grt.txt.
$(FLOW_DIR)/4_1_cts.odb: $(FLOW_STAMP)/cts $(FLOW_DIR)/3_3_place.odb
	$(call flow_openroad,cts,flow/cts.tcl)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_STAMP)/grt $(FLOW_DIR)/4_1_cts.odb
	$(call flow_openroad,grt,flow/route_global.tcl)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_STAMP)/route $(FLOW_DIR)/5_1_grt.odb
	$(call flow_openroad,route,flow/route_detail.tcl)

$(FLOW_DIR)/5_2_route.spef: $(FLOW_STAMP)/extract $(FLOW_DIR)/5_2_route.odb
	$(call flow_openroad,extract,flow/extract.tcl)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_STAMP)/eco $(FLOW_DIR)/5_2_route.spef
	$(call flow_openroad,eco,flow/eco.tcl)

$(FLOW_DIR)/6_final.odb: $(FLOW_STAMP)/final $(FLOW_DIR)/5_3_eco.odb
	$(call flow_openroad,final,flow/final.tcl)

$(FLOW_DIR)/reports/final.txt: $(FLOW_STAMP)/final_report $(FLOW_DIR)/6_final.odb
	$(call flow_openroad,final_report,flow/final_report.tcl)

# Cells are streamed from the kit's GDS of each threshold voltage. The
# fakeram7 macros ship no layout and stay empty cells.
FLOW_VT_TAGS = $(subst VT,,$(FLOW_VT_LIST))
FLOW_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(foreach tag,$(FLOW_VT_TAGS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
               $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
FLOW_GDS     = $(foreach tag,$(FLOW_VT_TAGS),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# $(1) flow folder, $(2) log prefix
define flow_gds
	@echo "$(2): gds"
	@$(call FLOW_TIME,gds,$(1)) klayout -b -r flow/gds.py -rd source=$(1)/6_final.def -rd out=$(1)/6_final.gds \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd lefs="$(FLOW_LEFS)" -rd gds="$(FLOW_GDS)" \
	  -rd empty="fakeram7_*" > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
endef

$(FLOW_DIR)/6_final.gds: $(FLOW_STAMP)/gds $(FLOW_DIR)/6_final.odb
	$(call flow_gds,$(FLOW_DIR),flow)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# One session a corner for the timing models, then the abstract, the pin
# order, the netlists and the hand-off constraints of each mode.
VIEWS_DIR ?= build/views
VIEWS_COMMITTED = views/gpm_preselector.lef views/gpm_preselector_pins.csv views/gpm_preselector_spares.csv \
                  $(foreach corner,ss tt ff,views/gpm_preselector_$(corner).lib) \
                  $(foreach mode,func shift mbist,views/gpm_preselector_$(mode).sdc)

# $(1) flow folder, $(2) views folder, $(3) log prefix, $(4) target
define flow_views
	@mkdir -p $(2) $(1)/logs
	@for corner in SS TT FF; do \
	  echo "$(3): views $$corner"; \
	  FLOW_DIR=$(1) VIEW_CORNER=$$corner VIEWS_DIR=$(2) $(call FLOW_TIME,views_$$corner,$(1)) $(OPENROAD) -no_init -no_splash \
	    -exit flow/views.tcl > $(1)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(1)/logs/views_$$corner.log; exit 1; }; \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  sed -i '0,/^  comment *: "";/s//  comment : "Generated by make $(4) from the routed database";/' \
	    $(2)/gpm_preselector_$$lower.lib; \
	done
	@echo "$(3): abstract"
	@FLOW_DIR=$(1) VIEWS_DIR=$(2) $(OPENROAD) -no_init -no_splash -exit flow/abstract.tcl > $(1)/logs/abstract.log 2>&1 \
	  || { tail -20 $(1)/logs/abstract.log; exit 1; }
	@for mode in func shift mbist; do tclsh flow/views_sdc.tcl $$mode $(2) || exit 1; done
	@cp $(1)/6_final.gds $(2)/gpm_preselector.gds
	@touch $(2)/done
endef

$(VIEWS_DIR)/done: $(FLOW_STAMP)/views $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds
	$(call flow_views,$(FLOW_DIR),$(VIEWS_DIR),flow,views)

views: $(VIEWS_DIR)/done

# Copies the built views over the committed ones, after a release run.
views-commit: $(VIEWS_DIR)/done
	@for file in $(VIEWS_COMMITTED); do cp $(VIEWS_DIR)/$$(basename $$file) $$file; done

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: synth floorplan place cts grt route final gds views views-commit flow-report flow-check flow-check-test flow-ci flow-times flow-clean

synth: $(FLOW_DIR)/1_synth.v

floorplan: $(FLOW_DIR)/2_3_pdn.odb

place: $(FLOW_DIR)/reports/place.txt

cts: $(FLOW_DIR)/4_1_cts.odb

grt: $(FLOW_DIR)/5_1_grt.odb

route: $(FLOW_DIR)/5_2_route.odb

final: $(FLOW_DIR)/reports/final.txt

gds: $(FLOW_DIR)/6_final.gds

flow-report: $(FLOW_DIR)/reports/place.txt

# Floorplan, scan, supply and constraint targets on the legal placement
flow-check: $(FLOW_DIR)/3_3_place.odb
	@FLOW_DB=$(FLOW_DIR)/3_3_place.odb $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|spares:)|passed, ' $(FLOW_DIR)/logs/check.log; exit $$status

# The check must fail on a placement with a cell moved into the notch, on a
# wider outline and on a placement with one spare island taken out. Each case
# is a target of its own, so that make -j runs them side by side.
# $(1) case, $(2) item that must fail, $(3) words of the fault
define flow_check_case
	@$(OPENROAD) -no_init -no_splash -exit tests/cases/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@FLOW_DB=$(FLOW_DIR)/tests/$(1).odb $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_$(1).log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "flow-check-test: check passed $(3)"; exit 1; fi; \
	  grep -q '^FAIL $(2)' $(FLOW_DIR)/logs/check_$(1).log \
	  || { echo "flow-check-test: check failed, but not on $(2)"; exit 1; }; \
	  echo "flow-check-test: $(3) rejected"
endef

FLOW_CHECK_CASES = flow-check-notch-cell flow-check-outline-wide flow-check-spare-island-removed

.PHONY: $(FLOW_CHECK_CASES)

flow-check-notch-cell: $(FLOW_DIR)/3_3_place.odb
	$(call flow_check_case,notch_cell,notch_cells,a cell in the notch)

flow-check-outline-wide: $(FLOW_DIR)/3_3_place.odb
	$(call flow_check_case,outline_wide,outline_frozen,a wider outline)

flow-check-spare-island-removed: $(FLOW_DIR)/3_3_place.odb
	$(call flow_check_case,spare_island_removed,spare_reach,a missing spare island)

flow-check-test: $(FLOW_CHECK_CASES)

flow-ci: flow-check flow-check-test

flow-times:
	@for stage in synth floorplan scan_swap pdn place_gp scan_stitch spares detail_place report cts grt route extract eco final final_report gds; do \
	  test -f $(FLOW_DIR)/logs/$$stage.time && printf "%-14s %s\n" $$stage "$$(tail -1 $(FLOW_DIR)/logs/$$stage.time)"; \
	done; true

flow-clean:
	rm -rf $(FLOW_DIR)/stamps $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/*.odb $(FLOW_DIR)/1_synth.v \
	  $(FLOW_DIR)/6_final.*
