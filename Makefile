# ============================================================================
# Makefile : synthesis, layout and sign-off of coadd
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

# ---------------------------------------------------------------- level
# coadd is the release, built from rtl/ by the layout flow. A later
# metal-only change gets a level of its own beside it. Every target below
# works on the level that LEVEL names.
LEVEL          ?= coadd
LEVELS         := coadd

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif

# ---------------------------------------------------------------- design
DESIGN         := coadd
LANES          ?= 3
RELEASE_RTL    := rtl/coadd_pkg.sv $(filter-out rtl/coadd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC       := constraints/func.sdc
SHIFT_SDC      := constraints/shift.sdc

# ---------------------------------------------------------------- build folders
# build/ is a link to a cache outside the checkout.
BUILD_DIR      := build/$(LEVEL)
SYNTH_DIR      := $(BUILD_DIR)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN).v
EQUIV_DIR      := $(BUILD_DIR)/equiv
EARLY_DIR      := $(BUILD_DIR)/early
BENCH_DIR      := $(BUILD_DIR)/bench
SIGNOFF_DIR    := $(BUILD_DIR)/signoff
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

# Each level's final database, where its sign-off configuration reads it.
FINAL_DIR      := $(BUILD_DIR)/eco
FINAL_DEF      := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS      := $(FINAL_DIR)/$(DESIGN).gds

# ---------------------------------------------------------------- content stamps
# Stages depend on the stamps of their inputs rather than on the files. A
# stamp is written again only when its file's content changes, so a file
# that is touched but unchanged (a new checkout, say) rebuilds nothing.
STAMP_DIR      := build/stamps
stamps          = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $< | cut -d ' ' -f 1 > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# ---------------------------------------------------------------- tools
include tools/tools.mk

# ---------------------------------------------------------------- sources
BENCH_SOURCES  := $(sort $(wildcard tb/*.sv tb/*.svh))
RTL_FILES      := $(RELEASE_RTL)
DESIGN_JSON    := design.json

# ---------------------------------------------------------------- own simulations
XSTATE_DESIGN  := $(DESIGN_JSON)
XSTATE_DIR     := $(BUILD_DIR)/xstate
SCAN_DIR       := $(BUILD_DIR)/scan_shift
SCAN_NETLIST   := $(FINAL_DIR)/$(DESIGN).v
XSTATE_NETLIST := $(FINAL_DIR)/$(DESIGN).v
XSTATE_NETLIST_DIR := $(BUILD_DIR)/xstate_netlist
SCAN_CHAINS    := build/coadd/place/scan_chains.rpt
include tools/xstate.mk

# ---------------------------------------------------------------- hand-off views
VIEW_DATABASE  := $(FINAL_DIR)/$(DESIGN).odb
VIEW_DEF       := $(FINAL_DEF)
VIEW_GDS       := $(FINAL_GDS)
VIEW_SIGNOFF   := $(SIGNOFF_CONFIG)
VIEW_DIR       := $(BUILD_DIR)/views

.PHONY: all synth floorplan place cts route final gds signoff signoff-inputs signoff-level early \
        check-floorplan equiv equiv-release bench ci clean-synth rules clocks own-checks correlation worst-paths

all: gds

# ---------------------------------------------------------------- synthesis
define synthesis_rule
build/$(1)/synth/$(DESIGN).v build/$(1)/synth/registers.tsv &: \
    $$(call stamps,$(2) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$$(call SYNTHESIZE,$$(@D),$(2)) > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	$$(SYNTH_CHECK) $$(@D)/synth.log
endef

$(eval $(call synthesis_rule,coadd,$(RELEASE_RTL)))

# Release 2.1's RTL, as merged at the commit below, and its synthesis: the
# reference against which the clock gates of release 3.0 are proved to be
# enables and nothing more.
RELEASE21_COMMIT := 9f28536
RELEASE21_SRC    := build/release2.1/src
RELEASE21_FILES  := $(shell git ls-tree --name-only $(RELEASE21_COMMIT) rtl/ 2>/dev/null)
RELEASE21_RTL    := $(addprefix $(RELEASE21_SRC)/,rtl/coadd_pkg.sv $(filter-out rtl/coadd_pkg.sv,$(RELEASE21_FILES)))

$(RELEASE21_RTL) &:
	test -n "$(RELEASE21_FILES)" || { echo "release 2.1: commit $(RELEASE21_COMMIT) not in this checkout" >&2; exit 1; }
	rm -rf $(RELEASE21_SRC)
	mkdir -p $(RELEASE21_SRC)
	git archive $(RELEASE21_COMMIT) rtl | tar -x -C $(RELEASE21_SRC)

$(eval $(call synthesis_rule,release2.1,$(RELEASE21_RTL)))

synth: $(SYNTH_NETLIST)

clean-synth:
	rm -rf $(SYNTH_DIR)

# ---------------------------------------------------------------- layout
# The floorplan, placement, clock tree, routing and GDS steps, and the check
# of the floorplan against its targets, come from the layout flow.
include flow/flow.mk

# The equivalence check proves the routed netlist; the early constraint
# check reads the placed design.
EQUIV_NETLIST  := $(FLOW_BUILD)/route/$(DESIGN).v
EARLY_DATABASE := $(FLOW_BUILD)/place/$(DESIGN).def

final: $(FINAL_DIR)/$(DESIGN).odb

gds: $(FINAL_GDS)

# ---------------------------------------------------------------- equivalence
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(EQUIVALENCE)

# The final netlist against release 2.1's synthesis, the clock gates read as
# enables, so that no gate changes what its registers hold.
EQUIV_GOLDEN     := build/release2.1/synth/$(DESIGN).v
EQUIV_GOLDEN_DIR := $(BUILD_DIR)/equiv_release

equiv-release: EQUIV_NETLIST := $(FINAL_DIR)/$(DESIGN).v
equiv-release: $(FINAL_DIR)/$(DESIGN).v $(EQUIV_GOLDEN)
	$(EQUIVALENCE_GOLDEN)

# ---------------------------------------------------------------- sign-off
# The bench with its coverage and mutants, from the sources alone.
BENCH_CHECKS  ?= lock,design,bench,coverage,mutants

bench: $(RTL_FILES) $(BENCH_SOURCES)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(BENCH_CHECKS) --out $(BENCH_DIR)

early: $(EARLY_DATABASE) $(RTL_FILES)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(EARLY_DATABASE) --out $(EARLY_DIR)

# Every level: the whole sign-off run, then the project's own checks. The
# levels are built one after the other, since a metal-only change starts
# from coadd's database, and then signed off side by side, each on part of
# the cores and with its own log. Any failure fails the target, after all
# have run. SIGNOFF_FLAGS=--record writes the figures into runs/signoff.csv.
SIGNOFF_FLAGS       ?=
SIGNOFF_LEVEL_CORES ?= 12

signoff:
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory signoff-inputs LEVEL=$$level; \
	done
	status=0; \
	pids=""; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level SIGNOFF_CORES=$(SIGNOFF_LEVEL_CORES) \
	    > build/signoff_$$level.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do \
	  wait $$pid || status=1; \
	done; \
	for level in $(LEVELS); do \
	  echo "$$level: build/signoff_$$level.log"; \
	  grep -E '^(SIGNOFF |rules: |xstate: |scan: |window: |race: |floorplan check|equiv: |clocks: )' \
	    build/signoff_$$level.log || status=1; \
	done; \
	exit $$status

signoff-inputs: gds power-sources $(SYNTH_NETLIST) $(RTL_FILES) $(BENCH_SOURCES)

signoff-level: signoff-inputs
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory correlation worst-paths || status=1; \
	exit $$status

# ---------------------------------------------------------------- own checks
# The manufacturability rules, the clock figures at each corner, the
# four-state reset run on the RTL and on the final netlist, the scan shift
# through every chain, the accumulator read window, the spike race at the
# core period and the floorplan targets.
rules: $(FINAL_DEF)
	RULES_DEF=$(FINAL_DEF) RULES_REPORT=$(FINAL_DIR)/rules.rpt $(PNR) -exit scripts/check_rules.tcl

# Both corners are measured, and a miss at either fails the target.
clocks: $(FINAL_DEF)
	status=0; \
	for corner in slow fast; do \
	  CLOCKS_DEF=$(FINAL_DEF) CLOCKS_CORNER=$$corner \
	  CLOCKS_SPEF=$(FINAL_DIR)/coadd_$$corner.spef CLOCKS_REPORT=$(FINAL_DIR)/clocks_$$corner.rpt \
	  $(PNR) -exit scripts/measure_clocks.tcl || status=1; \
	done; \
	exit $$status

own-checks: rules clocks xstate xstate-netlist scan-shift accum-window spike-race check-floorplan equiv-release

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
	  if [ -n "$(WORST_THROUGH)" ]; then \
	    WORST_DB=$(FINAL_DIR)/coadd.odb WORST_SPEF=$(SIGNOFF_DIR)/parasitics/$$spef.spef \
	    WORST_MODE=$$mode WORST_CORNER=$$corner WORST_DELAY=$$delay WORST_THROUGH='$(WORST_THROUGH)' \
	    WORST_REPORT=$(FINAL_DIR)/worst_new_$${mode}_$${corner}_$$delay.rpt \
	      $(PNR) -exit scripts/worst_paths.tcl || exit 1; \
	  fi; \
	done

# The flow's parasitics against those that the sign-off run extracted.
correlation:
	CORRELATE_DB=$(FINAL_DIR)/coadd.odb CORRELATE_FLOW=$(FINAL_DIR)/coadd \
	CORRELATE_SIGNOFF=$(SIGNOFF_DIR)/parasitics CORRELATE_REPORT=$(FINAL_DIR)/correlation.rpt \
	  $(PNR) -exit scripts/correlate.tcl

# ---------------------------------------------------------------- continuous integration
# The CI steps, each counted as passed or failed (scripts/ci.sh).
.PHONY: check-route

ROUTE_DRC      := $(FLOW_BUILD)/route/drc.rpt

check-route: $(FINAL_DIR)/$(DESIGN).odb
	ROUTE_DB=$(FINAL_DIR)/$(DESIGN).odb ROUTE_DRC=$(ROUTE_DRC) \
	ROUTE_TIMING=$(FINAL_DIR)/timing.rpt ROUTE_REPORT=$(FINAL_DIR)/check_route.rpt \
	  $(PNR) -exit scripts/check_route.tcl

ci:
	scripts/ci.sh
