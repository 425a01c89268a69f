# ============================================================================
# Makefile : synthesis, layout and sign-off of coadd
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

# ---------------------------------------------------------------- design
DESIGN         := coadd
LANES          ?= 3
RTL_FILES      := rtl/coadd_pkg.sv $(filter-out rtl/coadd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC       := constraints/func.sdc
SHIFT_SDC      := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# ---------------------------------------------------------------- build folders
# build/ is a link to a cache outside the checkout.
BUILD_DIR      := build/$(DESIGN)
SYNTH_DIR      := $(BUILD_DIR)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN).v
EQUIV_DIR      := $(BUILD_DIR)/equiv
EARLY_DIR      := $(BUILD_DIR)/early
BENCH_DIR      := $(BUILD_DIR)/bench
SIGNOFF_DIR    := $(BUILD_DIR)/signoff

# The layout flow writes its final database here, where the sign-off
# configuration reads it ([files] of signoff/coadd.toml).
FINAL_DIR      ?= $(BUILD_DIR)/eco
FINAL_DEF      ?= $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS      ?= $(FINAL_DIR)/$(DESIGN).gds

# The layout flow may name a later netlist for the equivalence check and a
# placed database for the early constraint check.
EQUIV_NETLIST  ?= $(SYNTH_NETLIST)
EARLY_DATABASE ?= $(SYNTH_NETLIST)

# ---------------------------------------------------------------- tools
include tools/tools.mk
include tools/xstate.mk

.PHONY: all synth floorplan place cts route final gds signoff early \
        check-floorplan equiv bench ci clean-synth rules clocks own-checks correlation worst-paths

all: gds

# ---------------------------------------------------------------- synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_CHECK) $(SYNTH_DIR)/synth.log

clean-synth:
	rm -rf $(SYNTH_DIR)

# ---------------------------------------------------------------- layout
# The floorplan, placement, clock tree, routing and GDS steps, and the check
# of the floorplan against its targets, come from the layout flow.
ifeq ($(wildcard flow/flow.mk),)
floorplan place cts route finish eco check-floorplan:
	@echo "$@: flow/flow.mk is missing, so there is no layout flow" >&2
	@exit 1
else
include flow/flow.mk
endif

final: eco

gds: $(FINAL_GDS)

# ---------------------------------------------------------------- equivalence
equiv: $(EQUIV_NETLIST)
	$(EQUIVALENCE)

# ---------------------------------------------------------------- sign-off
# The bench with its coverage and mutants, from the sources alone.
BENCH_CHECKS  ?= lock,design,bench,coverage,mutants

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(BENCH_CHECKS) --out $(BENCH_DIR)

early: $(EARLY_DATABASE)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(EARLY_DATABASE) --out $(EARLY_DIR)

# The whole sign-off run, then the project's own checks; either failing
# fails the target, after both have run.
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: gds power-sources
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory correlation worst-paths || status=1; \
	exit $$status

# ---------------------------------------------------------------- own checks
# The manufacturability rules, the clock figures at each corner, the
# four-state reset run and the scan shift through every chain.
rules: $(FINAL_DEF)
	RULES_DEF=$(FINAL_DEF) RULES_REPORT=$(FINAL_DIR)/rules.rpt $(PNR) -exit scripts/check_rules.tcl

clocks: $(FINAL_DEF)
	for corner in slow fast; do \
	  CLOCKS_DEF=$(FINAL_DEF) CLOCKS_CORNER=$$corner \
	  CLOCKS_SPEF=$(FINAL_DIR)/coadd_$$corner.spef CLOCKS_REPORT=$(FINAL_DIR)/clocks_$$corner.rpt \
	  $(PNR) -exit scripts/measure_clocks.tcl; \
	done

own-checks: rules clocks xstate scan-shift

# The ten worst endpoints of each mode, setup at slow and hold at fast, with
# the parasitics of the last sign-off run.
WORST_RUNS = func:slow:max:slow_1p08V_125C func:fast:min:fast_1p32V_m40C \
             shift:slow:max:slow_1p08V_125C shift:fast:min:fast_1p32V_m40C

worst-paths:
	for run in $(WORST_RUNS); do \
	  IFS=: read mode corner delay spef <<< "$$run"; \
	  WORST_DB=$(FINAL_DIR)/coadd.odb WORST_SPEF=$(SIGNOFF_DIR)/parasitics/$$spef.spef \
	  WORST_MODE=$$mode WORST_CORNER=$$corner WORST_DELAY=$$delay \
	  WORST_REPORT=$(FINAL_DIR)/worst_$${mode}_$${corner}_$$delay.rpt \
	    $(PNR) -exit scripts/worst_paths.tcl || exit 1; \
	done

# The flow's parasitics against those that the sign-off run extracted.
correlation:
	CORRELATE_DB=$(FINAL_DIR)/coadd.odb CORRELATE_FLOW=$(FINAL_DIR)/coadd \
	CORRELATE_SIGNOFF=$(SIGNOFF_DIR)/parasitics CORRELATE_REPORT=$(FINAL_DIR)/correlation.rpt \
	  $(PNR) -exit scripts/correlate.tcl

# ---------------------------------------------------------------- continuous integration
# The CI steps, each counted as passed or failed (scripts/ci.sh).
.PHONY: check-route

check-route: eco
	$(PNR) -exit scripts/check_route.tcl

ci:
	scripts/ci.sh
