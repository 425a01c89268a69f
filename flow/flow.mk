# ============================================================================
# flow.mk : layout stages of the release from netlist to final database
# ============================================================================

FLOW_BUILD   := build/coadd
FLOW_NETLIST := $(FLOW_BUILD)/synth/coadd.v
FLOW_SDC     := constraints/func.sdc
PICTURE      ?= $(FLOW_BUILD)/place/coadd.png
OPENROAD     ?= openroad

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow

export FLOW_BUILD
export FLOW_NETLIST
export FLOW_SDC
export PDK_ROOT
export FLOW_HOME

FLOW_COMMON  = flow/setup.tcl flow/settings.tcl flow/scan.tcl
FLOOR_FILES  = flow/floorplan.tcl flow/macros.tcl flow/sram_roles.tcl flow/pins.tcl flow/pin_order.tcl

# ---------------------------------------------------------------- stages
# Each stage reads the database of the one before it. Stages depend on the
# content stamps of their scripts and of the database before them.
$(FLOW_BUILD)/floorplan/coadd.odb: $(call stamps,$(FLOOR_FILES) $(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_SDC))
	mkdir -p $(@D)
	$(PNR) -exit -log $(@D)/floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/grid/coadd.odb: $(call stamps,flow/pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/floorplan/coadd.odb)
	mkdir -p $(@D)
	$(PNR) -exit -log $(@D)/grid.log flow/pdn.tcl

$(FLOW_BUILD)/place/coadd.def $(FLOW_BUILD)/place/coadd.odb $(FLOW_BUILD)/place/scan_chains.rpt &: \
    $(call stamps,flow/place.tcl flow/regions.tcl flow/sram_capture.tcl flow/spares.tcl flow/spare_common.tcl flow/spare_resets.tcl \
      $(FLOW_COMMON) $(FLOW_BUILD)/grid/coadd.odb)
	mkdir -p $(@D)
	$(PNR) -exit -log $(@D)/place.log flow/place.tcl

$(FLOW_BUILD)/cts/coadd.odb: $(call stamps,flow/cts.tcl flow/clock_split.tcl flow/clock_balance.tcl flow/sram_clock.tcl $(FLOW_COMMON) $(FLOW_BUILD)/place/coadd.odb)
	mkdir -p $(@D)
	$(PNR) -exit -log $(@D)/cts.log flow/cts.tcl

$(FLOW_BUILD)/route/coadd.v $(FLOW_BUILD)/route/coadd.odb &: \
    $(call stamps,flow/route.tcl flow/clock_trunks.tcl flow/clock_balance.tcl $(FLOW_COMMON) $(FLOW_BUILD)/cts/coadd.odb)
	mkdir -p $(@D)
	$(PNR) -exit -log $(@D)/route.log flow/route.tcl

$(FLOW_BUILD)/finish/coadd.def $(FLOW_BUILD)/finish/coadd.odb $(FLOW_BUILD)/finish/coadd_slow.spef $(FLOW_BUILD)/finish/coadd_typical.spef $(FLOW_BUILD)/finish/coadd_fast.spef &: \
    $(call stamps,flow/finish.tcl $(FLOW_COMMON) $(FLOW_BUILD)/route/coadd.odb)
	mkdir -p $(@D)
	$(PNR) -exit -log $(@D)/finish.log flow/finish.tcl

# The ECO stage repairs what the finished layout still misses with its own
# extraction, or saves it unchanged, and so gives the final database. It
# takes sign-off's parasitics instead when ECO_SPEF_SLOW and ECO_SPEF_FAST
# name them.
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=

$(FLOW_BUILD)/eco/coadd.def $(FLOW_BUILD)/eco/coadd.odb $(FLOW_BUILD)/eco/coadd.v $(FLOW_BUILD)/eco/coadd_slow.spef $(FLOW_BUILD)/eco/coadd_typical.spef $(FLOW_BUILD)/eco/coadd_fast.spef &: \
    $(call stamps,flow/eco.tcl flow/clock_trunks.tcl $(FLOW_COMMON) $(FLOW_BUILD)/finish/coadd.odb)
	mkdir -p $(@D)
	ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) $(PNR) -exit -log $(@D)/eco.log flow/eco.tcl
	touch $(@D)/coadd_slow.spef $(@D)/coadd_typical.spef $(@D)/coadd_fast.spef

# ---------------------------------------------------------------- GDS
# Each level's final DEF is streamed with the kit's cell and SRAM layouts,
# read where the kit keeps them.
KIT_REF       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS  = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                RM_IHPSG13_1P_512x64_c2_bm_bist
STREAM_MAP    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
STREAM_LEF    = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(SRAM_MASTERS:%=$(KIT_REF)/sg13g2_sram/lef/%.lef)
STREAM_GDS    = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_MASTERS:%=$(KIT_REF)/sg13g2_sram/gds/%.gds)
STREAM_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

define stream_rule
$(1)/coadd.gds: $$(call stamps,flow/stream.py $(1)/coadd.def)
	$$(STREAM_PYTHON) flow/stream.py --def $(1)/coadd.def --top coadd \
	  --map $$(STREAM_MAP) $$(STREAM_LEF:%=--lef %) $$(STREAM_GDS:%=--gds %) \
	  --report $$(@D)/stream.rpt $$@
endef

$(eval $(call stream_rule,$(FINAL_DIR)))

# ---------------------------------------------------------------- IR-drop feed points
# The crossings of the chip's TopMetal2 straps with the block's TopMetal1
# straps, for the sign-off configuration to include.
POWER_SOURCES ?= signoff/power_sources.toml

$(POWER_SOURCES): $(call stamps,scripts/power_sources.py $(FLOW_BUILD)/eco/coadd.def)
	$(STREAM_PYTHON) scripts/power_sources.py --def $(FLOW_BUILD)/eco/coadd.def \
	  --report $(FLOW_BUILD)/eco/power_sources.rpt $@

# ---------------------------------------------------------------- checks and views
# The report stays for reading after a failure; only a pass leaves the stamp.
# The check reads the level's final database, where utilization is the
# routed one. The lane column shares are measured on the placed and on the
# final layout, and the SRAM places against the integration notes.
CHECK_FILES = scripts/check_floorplan.tcl scripts/check_columns.tcl scripts/check_srams.tcl \
              scripts/check_spares.tcl flow/regions.tcl flow/spare_common.tcl flow/sram_roles.tcl \
              doc/integration.rst

$(FINAL_DIR)/check_floorplan.ok: $(call stamps,$(CHECK_FILES) $(FLOW_COMMON) $(FLOW_BUILD)/place/coadd.odb $(FINAL_DIR)/coadd.odb)
	CHECK_STAGE=eco CHECK_DB=$(FINAL_DIR)/coadd.odb CHECK_REPORT=$(@:.ok=.rpt) \
	  $(PNR) -exit scripts/check_floorplan.tcl
	COLUMNS_DB=$(FLOW_BUILD)/place/coadd.odb COLUMNS_REPORT=$(FLOW_BUILD)/place/columns.rpt \
	  $(PNR) -exit scripts/check_columns.tcl
	COLUMNS_DB=$(FINAL_DIR)/coadd.odb COLUMNS_REPORT=$(FINAL_DIR)/columns.rpt \
	  $(PNR) -exit scripts/check_columns.tcl
	SRAMS_DB=$(FINAL_DIR)/coadd.odb SRAMS_DOC=doc/integration.rst SRAMS_REPORT=$(FINAL_DIR)/srams.rpt \
	  $(PNR) -exit scripts/check_srams.tcl
	SPARES_DB=$(FINAL_DIR)/coadd.odb SPARES_REPORT=$(FINAL_DIR)/spares.rpt \
	  $(PNR) -exit scripts/check_spares.tcl
	touch $@

$(PICTURE): flow/picture.tcl $(FLOW_BUILD)/place/coadd.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FLOW_BUILD)/place/coadd.def) PICTURE=$(abspath $@) \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl

# The upper levels of the clk tree and the SRAM clock nets over the
# floorplan, from the final layout, at 3 um per pixel.
$(FLOW_BUILD)/eco/clock_tree.png: flow/picture_tree.tcl flow/settings.tcl $(FLOW_BUILD)/eco/coadd.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FLOW_BUILD)/eco/coadd.def) PICTURE=$(abspath $@) \
	  PICTURE_RESOLUTION=3 $(OPENROAD) -no_splash -exit -log $(@D)/picture_tree.log flow/picture_tree.tcl

# The placed design coloured by unit: each lane and the shared logic.
$(FLOW_BUILD)/place/coadd_units.png: flow/picture_units.tcl flow/settings.tcl $(FLOW_BUILD)/place/coadd.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FLOW_BUILD)/place/coadd.def) PICTURE=$(abspath $@) \
	  $(OPENROAD) -no_splash -exit -log $(@D)/picture_units.log flow/picture_units.tcl

.PHONY: floorplan grid place cts route finish eco check-floorplan picture picture-units picture-tree power-sources
floorplan:       $(FLOW_BUILD)/floorplan/coadd.odb
grid:            $(FLOW_BUILD)/grid/coadd.odb
place:           $(FLOW_BUILD)/place/coadd.odb
cts:             $(FLOW_BUILD)/cts/coadd.odb
route:           $(FLOW_BUILD)/route/coadd.odb
finish:          $(FLOW_BUILD)/finish/coadd.odb
eco:             $(FLOW_BUILD)/eco/coadd.odb
check-floorplan: $(FINAL_DIR)/check_floorplan.ok
picture:         $(PICTURE)
picture-units:   $(FLOW_BUILD)/place/coadd_units.png
picture-tree:    $(FLOW_BUILD)/eco/clock_tree.png
power-sources:   $(POWER_SOURCES)

include flow/views.mk
