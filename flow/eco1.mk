# ============================================================================
# eco1.mk : change 1 (spike test start) as an ECO on release 1.0
# ============================================================================

# ---------------------------------------------------------------- sources
# The patch holds the RTL, model and bench changes. It is applied to a copy
# of release 1.0's rtl/ and tb/, which stay as they are.
ECO1_BUILD      := build/coadd_eco1
ECO1_SRC        := $(ECO1_BUILD)/src
ECO1_PATCH      := eco/change1.patch
ECO1_DESIGN     := designs/coadd_eco1.json
ECO1_RTL        := $(addprefix $(ECO1_SRC)/,$(RELEASE_RTL))
RELEASE_BENCH   := $(sort $(wildcard tb/*.sv tb/*.svh))
ECO1_BENCH      := $(addprefix $(ECO1_SRC)/,$(RELEASE_BENCH))

$(ECO1_RTL) $(ECO1_BENCH) &: $(call stamps,$(ECO1_PATCH) $(RELEASE_RTL) $(RELEASE_BENCH))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -p1 --batch --no-backup-if-mismatch --directory $(ECO1_SRC) < $(ECO1_PATCH)

# The bench runs read the patched bench of the level.
ifeq ($(LEVEL),coadd_eco1)
BENCH_SOURCES   := $(ECO1_BENCH)
endif

# ---------------------------------------------------------------- start
# The ECO starts from release 1.0's final database exactly. The release's
# stages rebuild it byte for byte, and its digest is checked before use.
ECO1_RELEASE    := build/coadd
ECO1_START      := $(ECO1_RELEASE)/eco
ECO1_START_SUMS := eco/release_1.0.sha256
ECO1_SYNTH      := $(ECO1_BUILD)/synth
ECO1_FINAL      := $(ECO1_BUILD)/eco

$(ECO1_BUILD)/start.ok: $(call stamps,$(ECO1_START_SUMS) $(ECO1_START)/coadd.def $(ECO1_START)/coadd.odb)
	mkdir -p $(@D)
	sha256sum --check --strict $(ECO1_START_SUMS)
	touch $@

# ---------------------------------------------------------------- stage
# The cones come from a scratch session on the patched netlist; the stage
# then edits the release's database and routes, fills and extracts it.
ECO1_SCRIPTS    := flow/eco1.tcl flow/eco1_netlist.tcl flow/eco1_settings.tcl \
                   flow/setup.tcl flow/settings.tcl flow/scan.tcl flow/clock_trunks.tcl
ECO1_INPUTS     := ECO_START_DB=$(ECO1_START)/coadd.odb \
                   ECO_START_CHAINS=$(ECO1_RELEASE)/place/scan_chains.rpt \
                   ECO_START_REGISTERS=$(ECO1_RELEASE)/synth/registers.tsv \
                   ECO_NETLIST=$(ECO1_SYNTH)/coadd.v \
                   ECO_REGISTERS=$(ECO1_SYNTH)/registers.tsv
ECO1_OUTPUTS    := $(addprefix $(ECO1_FINAL)/,coadd.odb coadd.def coadd.v scan_chains.rpt frozen_except.txt \
                   coadd_slow.spef coadd_typical.spef coadd_fast.spef)

$(ECO1_OUTPUTS) &: $(ECO1_BUILD)/start.ok \
    $(call stamps,$(ECO1_SCRIPTS) $(ECO1_START)/coadd.odb $(ECO1_RELEASE)/place/scan_chains.rpt \
      $(ECO1_RELEASE)/synth/registers.tsv $(ECO1_SYNTH)/coadd.v $(ECO1_SYNTH)/registers.tsv)
	rm -rf $(ECO1_FINAL)
	mkdir -p $(ECO1_FINAL)
	$(ECO1_INPUTS) FLOW_BUILD=$(ECO1_BUILD) $(PNR) -exit -log $(ECO1_FINAL)/eco1_netlist.log flow/eco1_netlist.tcl
	$(ECO1_INPUTS) FLOW_BUILD=$(ECO1_BUILD) $(PNR) -exit -log $(ECO1_FINAL)/eco1.log flow/eco1.tcl

# ---------------------------------------------------------------- frozen table
# The [frozen] table of the ECO level, made from the stage's change list.
# The committed copy in signoff/ is compared with this one by sign-off.
ECO1_FROZEN     := signoff/coadd_eco1_frozen.toml

$(ECO1_FINAL)/frozen.toml: $(call stamps,scripts/frozen_table.py $(ECO1_FINAL)/frozen_except.txt)
	python3 scripts/frozen_table.py --changes $(ECO1_FINAL)/frozen_except.txt \
	  --start $(ECO1_START)/coadd.def --keep ports,pins,pin_order,outline,placement,clock_tree \
	  --generator flow/eco1.tcl $@

.PHONY: frozen-table
frozen-table: $(ECO1_FINAL)/frozen.toml
	cp $< $(ECO1_FROZEN)

.PHONY: check-frozen-table
check-frozen-table: $(ECO1_FINAL)/frozen.toml
	diff -u $(ECO1_FROZEN) $<

# A sign-off run of the ECO level reads the table that its build made.
ifeq ($(LEVEL),coadd_eco1)
SIGNOFF_INPUTS  := $(ECO1_FINAL)/frozen.toml
endif

# ---------------------------------------------------------------- picture
# The ECO layout with the cells of the change in red.
$(ECO1_FINAL)/coadd_changes.png: $(call stamps,flow/picture_eco1.tcl $(ECO1_FINAL)/coadd.def)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(ECO1_FINAL)/coadd.def) PICTURE=$(abspath $@) \
	  $(OPENROAD) -no_splash -exit -log $(@D)/picture_eco1.log flow/picture_eco1.tcl

.PHONY: picture-eco1
picture-eco1: $(ECO1_FINAL)/coadd_changes.png
