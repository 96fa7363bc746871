# =============================================================================
# macro_paths.mk : SRAM macro path slack by corner and mode
# =============================================================================

# The same rules serve the ECO database with MACRO_FLOW_DIR=build/eco/flow.
# An empty MACRO_SPEF times the database on wires estimated from placement.
MACRO_FLOW_DIR  ?= $(FLOW_DIR)
MACRO_DB        ?= $(MACRO_FLOW_DIR)/6_final.odb
MACRO_SPEF      ?= $(MACRO_FLOW_DIR)/6_final.spef
MACRO_PATHS_DIR ?= $(MACRO_FLOW_DIR)/macro_paths
MACRO_THREADS   ?= 4
MACRO_CLOCKS    ?= propagated
MACRO_CASE      := macro_paths_addr_chain

# The final report of each flow writes its SPEF.
MACRO_INPUTS ?= $(MACRO_DB) \
  $(if $(filter $(FLOW_DIR),$(MACRO_FLOW_DIR)),$(FLOW_DIR)/reports/final.txt) \
  $(if $(and $(ECO_FLOW),$(filter $(ECO_FLOW),$(MACRO_FLOW_DIR))),$(ECO_FLOW)/reports/eco_endpoints.txt)

MACRO_CORNER_TARGETS := macro-paths-ss macro-paths-tt macro-paths-ff

.PHONY: macro-paths macro-paths-test $(MACRO_CORNER_TARGETS)

# $(1) database, $(2) corner, $(3) output folder, $(4) log
define macro_paths_run
	env FLOW_DB=$(1) FLOW_SPEF=$(MACRO_SPEF) MACRO_CORNER=$(2) MACRO_PATHS_DIR=$(3) MACRO_THREADS=$(MACRO_THREADS) \
	  MACRO_CLOCKS=$(MACRO_CLOCKS) $(OPENROAD) -no_init -no_splash -exit scripts/macro_paths.tcl > $(4) 2>&1
endef

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# One session a corner, so that make -j runs the three side by side. Each
# keeps its exit status for the summary.
$(MACRO_CORNER_TARGETS): macro-paths-%: $(MACRO_INPUTS)
	@mkdir -p $(MACRO_PATHS_DIR)
	@rm -f $(MACRO_PATHS_DIR)/macro_paths_$*.status
	@/usr/bin/time -f "%e s %M kB" -o $(MACRO_PATHS_DIR)/macro_paths_$*.time \
	  $(call macro_paths_run,$(MACRO_DB),$(shell echo $* | tr a-z A-Z),$(MACRO_PATHS_DIR),$(MACRO_PATHS_DIR)/macro_paths_$*.log); \
	  echo $$? > $(MACRO_PATHS_DIR)/macro_paths_$*.status; \
	  grep -E '^(PASS|FAIL)' $(MACRO_PATHS_DIR)/macro_paths_$*.log \
	  || echo "FAIL macro_paths: no result at $*, see $(MACRO_PATHS_DIR)/macro_paths_$*.log"

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# Worst slack by check and mode, one column a corner, then every figure
define MACRO_TABLE
/^FIGURE macro_(into|out)_(setup|hold)_/ || /^FIGURE other_(setup|hold)_/ {
  count = split($$2, word, "_")
  corner = toupper(word[count - 1])
  mode = word[count - 2]
  check = word[1] == "other" ? "other " word[2] : word[2] " " word[3]
  key = check SUBSEP mode
  if (!(key in seen)) { seen[key] = 1; order[++rows] = key }
  value[key, corner] = $$3
}
END {
  printf "%-12s %-6s %9s %9s %9s\n", "path", "mode", "SS_ps", "TT_ps", "FF_ps"
  for (row = 1; row <= rows; row++) {
    split(order[row], part, SUBSEP)
    printf "%-12s %-6s", part[1], part[2]
    for (column = 1; column <= 3; column++) {
      corner = substr("SSTTFF", 2 * column - 1, 2)
      printf " %9s", ((order[row], corner) in value) ? value[order[row], corner] : "-"
    }
    printf "\n"
  }
}
endef
export MACRO_TABLE

macro-paths: $(MACRO_CORNER_TARGETS)
	@summary=$(MACRO_PATHS_DIR)/macro_paths.txt; failed=""; \
	  for corner in ss tt ff; do \
	    log=$(MACRO_PATHS_DIR)/macro_paths_$$corner.log; \
	    if [ "$$(cat $(MACRO_PATHS_DIR)/macro_paths_$$corner.status 2> /dev/null)" != 0 ] \
	       || ! grep -q '^PASS macro_paths' $$log; then failed="$$failed $$corner"; fi; \
	  done; \
	  { echo "Macro path slack, database $(MACRO_DB)"; \
	    grep -h '^parasitics:' $(MACRO_PATHS_DIR)/macro_paths_ss.log 2> /dev/null; echo; \
	    cat $(MACRO_PATHS_DIR)/macro_paths_{ss,tt,ff}.log 2> /dev/null | awk "$$MACRO_TABLE"; echo; \
	    grep -h -E '^(FIGURE|PASS|FAIL)' $(MACRO_PATHS_DIR)/macro_paths_{ss,tt,ff}.log 2> /dev/null; \
	  } > $$summary; \
	  echo "macro-paths: summary in $$summary"; \
	  if [ -n "$$failed" ]; then echo "macro-paths: failed at$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# Failing case
# ------------------------------------------------------------------------------

# The check must fail at SS on a copy of the database with a delay chain
# ahead of one address pin of u_src0_m0, and on that pin.
macro-paths-test: $(MACRO_INPUTS)
	@mkdir -p $(MACRO_PATHS_DIR)/tests
	@FLOW_DB=$(MACRO_DB) MACRO_PATHS_DIR=$(MACRO_PATHS_DIR) $(OPENROAD) -no_init -no_splash -exit \
	  tests/cases/$(MACRO_CASE).tcl > $(MACRO_PATHS_DIR)/tests/$(MACRO_CASE).log 2>&1 \
	  || { tail -20 $(MACRO_PATHS_DIR)/tests/$(MACRO_CASE).log; exit 1; }
	@$(call macro_paths_run,$(MACRO_PATHS_DIR)/tests/$(MACRO_CASE).odb,SS,$(MACRO_PATHS_DIR)/tests,$(MACRO_PATHS_DIR)/tests/check_$(MACRO_CASE).log); \
	  if [ $$? -eq 0 ]; then echo "macro-paths-test: check passed $(MACRO_CASE)"; exit 1; fi; \
	  grep -q '^FAIL macro_paths: into setup func SS -[0-9.]* ps, .* to u_mem_array\.u_src0_m0\.u_ram/addr_in\[0\]$$' \
	    $(MACRO_PATHS_DIR)/tests/check_$(MACRO_CASE).log \
	  || { echo "macro-paths-test: check failed on $(MACRO_CASE), but not on its address path"; exit 1; }; \
	  echo "macro-paths-test: $(MACRO_CASE) rejected by macro_paths"
