# ============================================================================
# flow.mk : layout stages from netlist to routed database
# ============================================================================

FLOW_BUILD   ?= build/coadd
FLOW_NETLIST ?= $(FLOW_BUILD)/synth/coadd.v
FLOW_SDC     ?= constraints/func.sdc
PICTURE      ?= $(FLOW_BUILD)/place/coadd.png
OPENROAD     ?= openroad

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow

export FLOW_BUILD
export FLOW_NETLIST
export FLOW_SDC
export PDK_ROOT
export FLOW_HOME

# The early constraint check reads the placed design with its scan ports, and
# the equivalence check the routed netlist.
EARLY_DATABASE = $(FLOW_BUILD)/place/coadd.def
EQUIV_NETLIST  = $(FLOW_BUILD)/route/coadd.v

FLOW_COMMON  = flow/setup.tcl flow/settings.tcl flow/scan.tcl
FLOOR_FILES  = flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_order.tcl

# ---------------------------------------------------------------- stages
# Each stage reads the database of the one before it.
$(FLOW_BUILD)/floorplan/coadd.odb: $(FLOOR_FILES) $(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_SDC)
	mkdir -p $(@D)
	$(PNR) -exit -log $(@D)/floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/grid/coadd.odb: flow/pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/floorplan/coadd.odb
	mkdir -p $(@D)
	$(PNR) -exit -log $(@D)/grid.log flow/pdn.tcl

$(FLOW_BUILD)/place/coadd.def $(FLOW_BUILD)/place/coadd.odb: flow/place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/grid/coadd.odb
	mkdir -p $(@D)
	$(PNR) -exit -log $(@D)/place.log flow/place.tcl

$(FLOW_BUILD)/cts/coadd.odb: flow/cts.tcl flow/sram_clock.tcl $(FLOW_COMMON) $(FLOW_BUILD)/place/coadd.odb
	mkdir -p $(@D)
	$(PNR) -exit -log $(@D)/cts.log flow/cts.tcl

$(FLOW_BUILD)/route/coadd.v $(FLOW_BUILD)/route/coadd.odb: flow/route.tcl $(FLOW_COMMON) $(FLOW_BUILD)/cts/coadd.odb
	mkdir -p $(@D)
	$(PNR) -exit -log $(@D)/route.log flow/route.tcl

$(FLOW_BUILD)/finish/coadd.odb: flow/finish.tcl $(FLOW_COMMON) $(FLOW_BUILD)/route/coadd.odb
	mkdir -p $(@D)
	$(PNR) -exit -log $(@D)/finish.log flow/finish.tcl

# ---------------------------------------------------------------- checks and views
# The report stays for reading after a failure; only a pass leaves the stamp.
$(FLOW_BUILD)/place/check_floorplan.ok: scripts/check_floorplan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/place/coadd.odb
	CHECK_STAGE=place CHECK_REPORT=$(@:.ok=.rpt) $(PNR) -exit scripts/check_floorplan.tcl
	touch $@

$(PICTURE): flow/picture.tcl $(FLOW_BUILD)/place/coadd.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FLOW_BUILD)/place/coadd.def) PICTURE=$(abspath $@) \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl

.PHONY: floorplan grid place cts route finish check-floorplan picture
floorplan:       $(FLOW_BUILD)/floorplan/coadd.odb
grid:            $(FLOW_BUILD)/grid/coadd.odb
place:           $(FLOW_BUILD)/place/coadd.odb
cts:             $(FLOW_BUILD)/cts/coadd.odb
route:           $(FLOW_BUILD)/route/coadd.odb
finish:          $(FLOW_BUILD)/finish/coadd.odb
check-floorplan: $(FLOW_BUILD)/place/check_floorplan.ok
picture:         $(PICTURE)
