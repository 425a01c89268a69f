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
ECO1_START      := build/coadd/eco
ECO1_START_SUMS := eco/release_1.0.sha256
ECO1_SYNTH      := $(ECO1_BUILD)/synth
ECO1_FINAL      := $(ECO1_BUILD)/eco

$(ECO1_BUILD)/start.ok: $(call stamps,$(ECO1_START_SUMS) $(ECO1_START)/coadd.def $(ECO1_START)/coadd.odb)
	mkdir -p $(@D)
	sha256sum --check --strict $(ECO1_START_SUMS)
	touch $@
