# ============================================================================
# views.mk : hand-off views of the final layout and their checks
# ============================================================================

# ---------------------------------------------------------------- inputs
# The final stage writes the database, DEF, GDS and the parasitics of each
# corner (coadd_CORNER.spef) side by side.
VIEW_DATABASE   ?= $(FLOW_BUILD)/eco/coadd.odb
VIEW_DEF        ?= $(FLOW_BUILD)/eco/coadd.def
VIEW_GDS        ?= $(FLOW_BUILD)/eco/coadd.gds
VIEW_SPEF_DIR   ?= $(dir $(VIEW_DATABASE))
VIEW_FUNC_SDC   ?= constraints/func.sdc
VIEW_SIGNOFF    ?= signoff/coadd.toml
PIN_ORDER       ?= doc/pin_order.txt

VIEW_DIR        ?= $(FLOW_BUILD)/views
VIEW_SPEF        = $(patsubst %/,%,$(VIEW_SPEF_DIR))
VIEW_CHECKS      = $(VIEW_DIR)/checks
VIEW_CORNERS     = slow typical fast
VIEW_MODES       = func shift
VIEW_MODEL_SDC   = $(VIEW_DIR)/func_model.sdc
VIEW_SCRIPT      = flow/views.tcl flow/settings.tcl

VIEW_FILES       = $(VIEW_DIR)/coadd.gds $(VIEW_DIR)/coadd.lef \
                   $(VIEW_DIR)/coadd.v $(VIEW_DIR)/coadd_lvs.v \
                   $(VIEW_CORNERS:%=$(VIEW_DIR)/coadd_%.lib) \
                   $(VIEW_CORNERS:%=$(VIEW_DIR)/coadd_%_arrival.txt) \
                   $(VIEW_CORNERS:%=$(VIEW_DIR)/coadd_%.spef) \
                   $(VIEW_MODES:%=$(VIEW_DIR)/%.sdc) $(VIEW_DIR)/pin_order.txt \
                   $(VIEW_DIR)/density.rpt
VIEW_STAMPS      = $(VIEW_CHECKS)/lef.ok $(VIEW_CHECKS)/liberty.ok $(VIEW_CHECKS)/pin_order.ok \
                   $(VIEW_MODES:%=$(VIEW_CHECKS)/sdc_%.ok) $(VIEW_CHECKS)/port_arcs.ok

# ---------------------------------------------------------------- layout and parasitics
# Sign-off's GDS and the final stage's extraction, copied as they are.
$(VIEW_DIR)/coadd.gds: $(VIEW_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/coadd_%.spef: $(VIEW_SPEF)/coadd_%.spef
	mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------- timing models
# One session a corner, from the functional constraints without their
# driving cells, which would else be counted into every arc of the clock
# ports. The session also writes the mean clock arrival that the port
# budgets count from.
$(VIEW_MODEL_SDC): $(VIEW_FUNC_SDC)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	if grep -n set_driving_cell $@; then echo "$@ still sets a driving cell" >&2; exit 1; fi

$(VIEW_DIR)/coadd_%.lib $(VIEW_DIR)/coadd_%_arrival.txt &: $(VIEW_SCRIPT) $(VIEW_DATABASE) \
    $(VIEW_SPEF)/coadd_%.spef $(VIEW_MODEL_SDC)
	VIEW_TASK=timing VIEW_CORNER=$* VIEW_DATABASE=$(VIEW_DATABASE) VIEW_SPEF_DIR=$(VIEW_SPEF) \
	  VIEW_DIR=$(@D) VIEW_SDC=$(VIEW_MODEL_SDC) $(PNR) -exit -log $(@D)/timing_$*.log flow/views.tcl

# ---------------------------------------------------------------- constraints
# The stand-alone form of each mode, with the reference pins of the port
# budgets written in.
$(VIEW_MODES:%=$(VIEW_DIR)/%.sdc): $(VIEW_DIR)/%.sdc: constraints/%.sdc $(VIEW_SCRIPT) $(VIEW_DATABASE) \
    $(VIEW_SPEF)/coadd_slow.spef $(VIEW_SPEF)/coadd_fast.spef
	mkdir -p $(@D)
	VIEW_TASK=constraints VIEW_MODE=$* VIEW_MODE_SDC=$< VIEW_DATABASE=$(VIEW_DATABASE) \
	  VIEW_SPEF_DIR=$(VIEW_SPEF) VIEW_DIR=$(@D) $(PNR) -exit -log $(@D)/constraints_$*.log flow/views.tcl

# ---------------------------------------------------------------- abstract and netlists
$(VIEW_DIR)/coadd.lef $(VIEW_DIR)/coadd.v $(VIEW_DIR)/coadd_lvs.v &: $(VIEW_SCRIPT) $(VIEW_DATABASE)
	mkdir -p $(@D)
	VIEW_TASK=abstract VIEW_DATABASE=$(VIEW_DATABASE) VIEW_DIR=$(@D) \
	  $(PNR) -exit -log $(@D)/abstract.log flow/views.tcl

# ---------------------------------------------------------------- pin order
# The committed pin order is written from the layout by 'make pin-order'
# and held to the layout by its check.
$(VIEW_DIR)/pin_order.txt: $(PIN_ORDER)
	mkdir -p $(@D)
	cp $< $@

.PHONY: pin-order
pin-order:
	PIN_ORDER_DATABASE=$(VIEW_DATABASE) PIN_ORDER_FILE=$(PIN_ORDER) $(PNR) -exit scripts/pin_order.tcl

# ---------------------------------------------------------------- checks
# The report stays for reading after a failure; only a pass leaves the stamp.
$(VIEW_CHECKS)/lef.ok: scripts/views_lef_check.tcl $(VIEW_DIR)/coadd.lef $(PIN_ORDER)
	mkdir -p $(@D)
	VIEWS_LEF=$(VIEW_DIR)/coadd.lef PIN_ORDER_FILE=$(PIN_ORDER) VIEWS_REPORT=$(@:.ok=.rpt) \
	  $(PNR) -exit scripts/views_lef_check.tcl
	touch $@

$(VIEW_CHECKS)/liberty.ok: scripts/views_liberty.py $(VIEW_FUNC_SDC) $(VIEW_SIGNOFF) \
    $(VIEW_CORNERS:%=$(VIEW_DIR)/coadd_%.lib) $(VIEW_CORNERS:%=$(VIEW_DIR)/coadd_%_arrival.txt)
	mkdir -p $(@D)
	python3 scripts/views_liberty.py --sdc $(VIEW_FUNC_SDC) --cell coadd --signoff $(VIEW_SIGNOFF) \
	  $(foreach corner,$(VIEW_CORNERS),--model $(corner)=$(VIEW_DIR)/coadd_$(corner).lib=$(VIEW_DIR)/coadd_$(corner)_arrival.txt) \
	  --report $(@:.ok=.rpt)
	touch $@

# The check reads the DEF that sign-off reads, the pin order was written
# from the database.
$(VIEW_CHECKS)/pin_order.ok: scripts/pin_order_check.tcl $(VIEW_DEF) $(PIN_ORDER)
	mkdir -p $(@D)
	PIN_ORDER_DEF=$(VIEW_DEF) PIN_ORDER_FILE=$(PIN_ORDER) PIN_ORDER_REPORT=$(@:.ok=.rpt) \
	  $(PNR) -exit scripts/pin_order_check.tcl
	touch $@

$(VIEW_MODES:%=$(VIEW_CHECKS)/sdc_%.ok): $(VIEW_CHECKS)/sdc_%.ok: scripts/views_sdc_check.tcl \
    $(VIEW_DIR)/%.sdc constraints/%.sdc $(VIEW_DIR)/coadd.v
	mkdir -p $(@D)
	VIEWS_SDC=$(VIEW_DIR)/$*.sdc VIEWS_SDC_SOURCE=constraints/$*.sdc VIEWS_NETLIST=$(VIEW_DIR)/coadd.v \
	  VIEWS_SCRATCH=$(@D)/sdc_$* VIEWS_REPORT=$(@:.ok=.rpt) $(PNR) -exit scripts/views_sdc_check.tcl
	touch $@

.PHONY: views view-checks
# ---------------------------------------------------------------- port arcs against release 3.0
# Every value of every port arc of the Liberty views against release 3.0's,
# which a committed table holds. A change passes only where the integration
# notes' table of stated changes covers it.
PORT_ARC_REFERENCE ?= runs/release3.0_port_arcs.tsv
PORT_ARC_CHANGES   ?= doc/port_arc_changes.tsv
PORT_ARC_MODELS     = $(foreach corner,$(VIEW_CORNERS),--model $(corner)=$(VIEW_DIR)/coadd_$(corner).lib=$(VIEW_DIR)/coadd_$(corner)_arrival.txt)

$(VIEW_CHECKS)/port_arcs.ok: scripts/port_arcs.py $(PORT_ARC_REFERENCE) $(PORT_ARC_CHANGES) \
    $(VIEW_CORNERS:%=$(VIEW_DIR)/coadd_%.lib) $(VIEW_CORNERS:%=$(VIEW_DIR)/coadd_%_arrival.txt)
	mkdir -p $(@D)
	python3 scripts/port_arcs.py compare --reference $(PORT_ARC_REFERENCE) --new-release 4.0 --cell coadd \
	  $(PORT_ARC_MODELS) --changes $(PORT_ARC_CHANGES) --report $(@:.ok=.rpt)
	touch $@

views:       $(VIEW_FILES) $(VIEW_STAMPS)
view-checks: $(VIEW_STAMPS)

# ---------------------------------------------------------------- layer density
# Layer density of the final GDS over the die, for the chip's fill.
DENSITY_LYP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

$(VIEW_DIR)/density.rpt: scripts/metal_density.py $(VIEW_GDS)
	mkdir -p $(@D)
	$(STREAM_PYTHON) scripts/metal_density.py --gds $(VIEW_GDS) --top coadd \
	  --lyp $(DENSITY_LYP) --map $(STREAM_MAP) --report $@

.PHONY: density
density: $(VIEW_DIR)/density.rpt
