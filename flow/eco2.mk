# ============================================================================
# eco2.mk : change 2 as a metal-only ECO on release 2.0
# ============================================================================

# ---------------------------------------------------------------- sources
# The patch holds the RTL, model and bench changes. It is applied to a copy
# of release 2.0's rtl/ and tb/, which stay as they are.
ECO2_BUILD      := build/coadd_eco2
ECO2_SRC        := $(ECO2_BUILD)/src
ECO2_PATCH      := eco/change2.patch
ECO2_DESIGN     := designs/coadd_eco2.json
ECO2_RTL        := $(addprefix $(ECO2_SRC)/,$(RELEASE_RTL))
RELEASE_BENCH   := $(sort $(wildcard tb/*.sv tb/*.svh))
ECO2_BENCH      := $(addprefix $(ECO2_SRC)/,$(RELEASE_BENCH))

$(ECO2_RTL) $(ECO2_BENCH) &: $(call stamps,$(ECO2_PATCH) $(RELEASE_RTL) $(RELEASE_BENCH))
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	patch -p1 --batch --no-backup-if-mismatch --directory $(ECO2_SRC) < $(ECO2_PATCH)

ifeq ($(LEVEL),coadd_eco2)
BENCH_SOURCES   := $(ECO2_BENCH)
endif

# ---------------------------------------------------------------- start
# The ECO starts from release 2.0's final database as the release's stages
# rebuild it. The digest of its base (every cell's master, place and
# orientation, and the TopVia1 and TopMetal1 shapes) must equal the
# released one, or the metal masks would land on another layout.
ECO2_RELEASE    := build/coadd
ECO2_START      := $(ECO2_RELEASE)/eco
ECO2_BASE       := eco/release_2.0_base.digest

$(ECO2_BUILD)/start.ok: $(call stamps,$(ECO2_BASE) scripts/base_digest.py $(ECO2_START)/coadd.def)
	mkdir -p $(@D)
	python3 scripts/base_digest.py --def $(ECO2_START)/coadd.def --check $(ECO2_BASE) --report $(@D)/start.rpt
	touch $@

# ---------------------------------------------------------------- stage
# The netlist edit on the spare cells, the route of the changed nets alone,
# and the import of their routes with checks and extraction.
ECO2_SCRIPTS    := flow/eco2.tcl flow/eco2_route.tcl flow/eco2_finish.tcl flow/eco2_settings.tcl \
                   flow/setup.tcl flow/settings.tcl flow/scan.tcl flow/spares.tcl
ECO2_FINAL      := $(ECO2_BUILD)/eco
ECO2_OUTPUTS    := $(addprefix $(ECO2_FINAL)/,coadd.odb coadd.def coadd.v \
                   coadd_slow.spef coadd_typical.spef coadd_fast.spef) \
                   $(ECO2_BUILD)/edit/spare_ledger.tsv $(ECO2_BUILD)/edit/changed_nets.tsv

$(ECO2_OUTPUTS) &: $(ECO2_BUILD)/start.ok $(call stamps,$(ECO2_SCRIPTS) $(ECO2_START)/coadd.odb)
	rm -rf $(ECO2_BUILD)/edit $(ECO2_BUILD)/route $(ECO2_FINAL)
	mkdir -p $(ECO2_BUILD)/edit $(ECO2_BUILD)/route $(ECO2_FINAL)
	ECO_START_DB=$(ECO2_START)/coadd.odb FLOW_BUILD=$(ECO2_BUILD) \
	  $(PNR) -exit -log $(ECO2_BUILD)/edit/edit.log flow/eco2.tcl
	FLOW_BUILD=$(ECO2_BUILD) $(PNR) -exit -log $(ECO2_BUILD)/route/route.log flow/eco2_route.tcl
	FLOW_BUILD=$(ECO2_BUILD) $(PNR) -exit -log $(ECO2_FINAL)/finish.log flow/eco2_finish.tcl

# ---------------------------------------------------------------- change checks
# The spare ledger that the stage wrote equals the committed one; every net
# outside the change keeps its wiring; and once both GDS exist, only the
# metal and via masks of Metal1 to Metal5 differ from release 2.0's.
ECO2_LEDGER     := eco/spare_ledger.tsv

.PHONY: check-ledger check-held check-masks check-eco2

check-ledger: $(ECO2_BUILD)/edit/spare_ledger.tsv
	diff -u $(ECO2_LEDGER) $<
	@echo "ledger: the committed spare ledger equals the stage's"

check-held: $(ECO2_FINAL)/coadd.def $(ECO2_BUILD)/edit/changed_nets.tsv
	python3 scripts/check_held_wiring.py --before $(ECO2_START)/coadd.def --after $(ECO2_FINAL)/coadd.def \
	  --changed $(ECO2_BUILD)/edit/changed_nets.tsv --report $(ECO2_FINAL)/held_wiring.rpt

check-masks: $(ECO2_FINAL)/coadd.gds $(ECO2_START)/coadd.gds
	$(STREAM_PYTHON) scripts/compare_gds.py --before $(ECO2_START)/coadd.gds --after $(ECO2_FINAL)/coadd.gds \
	  --top coadd --report $(ECO2_FINAL)/masks.rpt

check-eco2: check-ledger check-held check-masks

# At this level the own checks add the change checks, the spare check reads
# the ledger, a sign-off run needs release 2.0's DEF for its [frozen] table,
# and the worst paths are also reported through the spare cells in use.
ifeq ($(LEVEL),coadd_eco2)
LEVEL_CHECKS    := check-eco2
SPARES_LEDGER   := $(ECO2_LEDGER)
SIGNOFF_INPUTS  := $(ECO2_START)/coadd.def
WORST_THROUGH   := $(shell tail -n +2 $(ECO2_LEDGER) | cut -f 1)
endif

# ---------------------------------------------------------------- picture
# The ECO layout with the cells and nets of change 2 in red.
$(ECO2_FINAL)/coadd_changes.png: $(call stamps,flow/picture_eco2.tcl $(ECO2_FINAL)/coadd.def $(ECO2_BUILD)/edit/changed_nets.tsv)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(ECO2_FINAL)/coadd.def) PICTURE=$(abspath $@) \
	  PICTURE_LEDGER=$(abspath $(ECO2_LEDGER)) PICTURE_NETS=$(abspath $(ECO2_BUILD)/edit/changed_nets.tsv) \
	  $(OPENROAD) -no_splash -exit -log $(@D)/picture_eco2.log flow/picture_eco2.tcl

.PHONY: picture-eco2
picture-eco2: $(ECO2_FINAL)/coadd_changes.png

# ---------------------------------------------------------------- views against release 2.0
# Release 2.1's pin order is release 2.0's file, and its abstract differs
# from release 2.0's at most in the antenna figures of its pins.
ECO2_VIEWS      := $(ECO2_BUILD)/views
RELEASE_VIEWS   := $(ECO2_RELEASE)/views

.PHONY: check-views-eco2

check-views-eco2: $(ECO2_VIEWS)/coadd.lef $(ECO2_VIEWS)/pin_order.txt $(RELEASE_VIEWS)/coadd.lef $(RELEASE_VIEWS)/pin_order.txt
	cmp $(RELEASE_VIEWS)/pin_order.txt $(ECO2_VIEWS)/pin_order.txt
	diff <(grep -v ANTENNA $(RELEASE_VIEWS)/coadd.lef) <(grep -v ANTENNA $(ECO2_VIEWS)/coadd.lef)
	@echo "views: pin order equal, abstract equal but for $$(diff $(RELEASE_VIEWS)/coadd.lef $(ECO2_VIEWS)/coadd.lef | grep -c '^>') antenna lines"
