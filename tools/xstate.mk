# ============================================================================
# xstate.mk : four-state reset and scan shift simulations
# ============================================================================

POPPY         ?= poppy
XSTATE_DIR    ?= build/coadd/xstate
XSTATE_SEED   ?= 1
XSTATE_BENCH  := tests/xstate_tb.sv

# ---------------------------------------------------------------- sources
# The RTL list comes from the level's design file, package first, or else
# from rtl/.
XSTATE_DESIGN ?= design.json
XSTATE_RTL    := $(if $(wildcard $(XSTATE_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(XSTATE_DESIGN)"))["files"]))'),rtl/coadd_pkg.sv $(filter-out rtl/coadd_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# Kit models, read in place. FUNCTIONAL selects the SRAM models without
# timing checks.
XSTATE_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XSTATE_MODELS := $(XSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(XSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(XSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(XSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                 $(XSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(XSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# ---------------------------------------------------------------- run
.PHONY: xstate

xstate: $(XSTATE_DIR)/xstate.log

$(XSTATE_DIR)/xstate.log: $(call stamps,$(XSTATE_BENCH) tb/coadd_ports.svh $(XSTATE_RTL) $(XSTATE_DESIGN) tools/xstate.mk)
	@for file in $(XSTATE_RTL) $(XSTATE_MODELS); do \
	  test -f $$file || { echo "xstate: missing $$file" >&2; exit 1; }; \
	done
	mkdir -p $(XSTATE_DIR)
	printf '%s\n' +define+FUNCTIONAL --timescale 1ns/1ps $(XSTATE_RTL) $(XSTATE_BENCH) \
	  $(addprefix -v ,$(XSTATE_MODELS)) > $(XSTATE_DIR)/files.f
	$(POPPY) sim -f $(XSTATE_DIR)/files.f --top xstate_tb --seed $(XSTATE_SEED) \
	  > $(XSTATE_DIR)/run.log 2>&1 || { tail -40 $(XSTATE_DIR)/run.log; exit 1; }
	grep '^xstate: PASS' $(XSTATE_DIR)/run.log
	cp $(XSTATE_DIR)/run.log $@

# ---------------------------------------------------------------- four-state run on the netlist
# The same bench on the final netlist, spare cells in place. The spare
# flops reset with their domain and drive nothing, and the scan outputs,
# which carry the chains' last flops there, are not judged.
XSTATE_NETLIST     ?= build/coadd/eco/coadd.v
XSTATE_NETLIST_DIR ?= build/coadd/xstate_netlist

.PHONY: xstate-netlist

xstate-netlist:
	@for file in rtl/coadd_pkg.sv $(XSTATE_NETLIST) $(XSTATE_MODELS); do \
	  test -f $$file || { echo "xstate: missing $$file" >&2; exit 1; }; \
	done
	mkdir -p $(XSTATE_NETLIST_DIR)
	printf '%s\n' +define+FUNCTIONAL -nospecify --timescale 1ns/1ps rtl/coadd_pkg.sv $(XSTATE_NETLIST) \
	  $(XSTATE_BENCH) $(addprefix -v ,$(XSTATE_MODELS)) > $(XSTATE_NETLIST_DIR)/files.f
	$(POPPY) sim -f $(XSTATE_NETLIST_DIR)/files.f --top xstate_tb --seed $(XSTATE_SEED) +netlist \
	  > $(XSTATE_NETLIST_DIR)/run.log 2>&1 || { tail -40 $(XSTATE_NETLIST_DIR)/run.log; exit 1; }
	grep '^xstate: PASS' $(XSTATE_NETLIST_DIR)/run.log | sed 's/^xstate:/xstate: netlist:/'
	@echo "xstate: netlist: $$(grep -c '^ *sg13g2_sdfrbp_1 spare_' $(XSTATE_NETLIST)) spare flops (spare_*) in the run, reset with their domain, outputs open"
ifneq ($(SPARES_LEDGER),)
	@echo "xstate: netlist: $$(($$(wc -l < $(SPARES_LEDGER)) - 1)) spare gates in use ($(SPARES_LEDGER)) in the run as the change's logic"
endif

# ---------------------------------------------------------------- scan shift
# The stitched netlist of the last layout stage and the chain list that the
# placement stage writes.
SCAN_DIR      ?= build/coadd/scan_shift
SCAN_NETLIST  ?= build/coadd/eco/coadd.v
SCAN_CHAINS   ?= build/coadd/place/scan_chains.rpt
SCAN_SEED     ?= 1
SCAN_BENCH    := tests/scan_shift_tb.sv

.PHONY: scan-shift

scan-shift:
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS) $(XSTATE_MODELS); do \
	  test -f $$file || { echo "scan: missing $$file" >&2; exit 1; }; \
	done
	mkdir -p $(SCAN_DIR)
	printf '%s\n' +define+FUNCTIONAL -nospecify --timescale 1ns/1ps $(SCAN_NETLIST) $(SCAN_BENCH) \
	  $(addprefix -v ,$(XSTATE_MODELS)) > $(SCAN_DIR)/files.f
	$(POPPY) sim -f $(SCAN_DIR)/files.f --top scan_shift_tb --seed $(SCAN_SEED) \
	  +chains=$(SCAN_CHAINS) +seed=$(SCAN_SEED) \
	  > $(SCAN_DIR)/run.log 2>&1 || { tail -40 $(SCAN_DIR)/run.log; exit 1; }
	grep '^scan: PASS' $(SCAN_DIR)/run.log
	@echo "scan: $$(grep -c '^ *sg13g2_sdfrbp_1 spare_' $(SCAN_NETLIST)) spare flops (spare_*) in the netlist, on no chain, not shifted"
ifneq ($(SPARES_LEDGER),)
	@! grep -q 'sdfrbp' $(SPARES_LEDGER) || { echo "scan: FAIL, a spare flop is in use and no chain holds it" >&2; exit 1; }
	@echo "scan: $$(($$(wc -l < $(SPARES_LEDGER)) - 1)) spare gates in use ($(SPARES_LEDGER)), no flop among them, so the chains are the release's"
endif

# ---------------------------------------------------------------- accumulator read window
# The SRAM pin-check bench with the accumulator window checks on the RTL,
# running the workload at the core period of the layout's constraints.
WINDOW_DIR    ?= build/coadd/accum_window
WINDOW_BENCH  := tb/memory_watch.sv tests/accum_window.sv tests/memory_binds.sv tb/coadd_model.sv \
                 tb/coadd_stimulus.sv tb/axi_master.sv tb/coadd_tb.sv
WINDOW_PERIOD ?= $(shell sed -n 's/^set core_period *\([0-9.]*\).*/\1/p' constraints/func.sdc)

.PHONY: accum-window

accum-window:
	@for file in $(XSTATE_RTL) $(WINDOW_BENCH) $(XSTATE_MODELS); do \
	  test -f $$file || { echo "window: missing $$file" >&2; exit 1; }; \
	done
	@test -n "$(WINDOW_PERIOD)" || { echo "window: no core period in constraints/func.sdc" >&2; exit 1; }
	mkdir -p $(WINDOW_DIR)
	printf '%s\n' +define+FUNCTIONAL --timescale 1ns/1ps $(XSTATE_RTL) $(WINDOW_BENCH) \
	  $(addprefix -v ,$(XSTATE_MODELS)) > $(WINDOW_DIR)/files.f
	$(POPPY) sim -f $(WINDOW_DIR)/files.f --top coadd_tb +test=workload +seed=1 +memory_watch \
	  +period_ns=$(WINDOW_PERIOD) > $(WINDOW_DIR)/run.log 2>&1 || { grep -m 20 ERROR $(WINDOW_DIR)/run.log; exit 1; }
	@grep -q '^BENCH PASS' $(WINDOW_DIR)/run.log || { grep -m 20 ERROR $(WINDOW_DIR)/run.log; echo "window: FAIL" >&2; exit 1; }
	@test "$$(grep -c '^accumulator window .*: [1-9][0-9]* takes checked' $(WINDOW_DIR)/run.log)" -eq 3 || \
	  { echo "window: FAIL, not every lane's accumulator took read data" >&2; exit 1; }
	@echo "window: PASS, $$(grep '^accumulator window' $(WINDOW_DIR)/run.log | awk '{sum += $$(NF-2)} END {print sum}') takes of three accumulators, each two cycles after its read"

# ---------------------------------------------------------------- spike race at the core period
# The main bench's spike_zero run at the core period of the constraints,
# with aclk at twice it as its race needs.
RACE_DIR    ?= build/coadd/spike_race
RACE_BENCH  := tb/memory_watch.sv tb/coadd_model.sv tb/coadd_stimulus.sv tb/axi_master.sv tb/coadd_tb.sv

.PHONY: spike-race

spike-race:
	@for file in $(XSTATE_RTL) $(RACE_BENCH) $(XSTATE_MODELS); do \
	  test -f $$file || { echo "race: missing $$file" >&2; exit 1; }; \
	done
	@test -n "$(WINDOW_PERIOD)" || { echo "race: no core period in constraints/func.sdc" >&2; exit 1; }
	mkdir -p $(RACE_DIR)
	printf '%s\n' +define+FUNCTIONAL --timescale 1ns/1ps $(XSTATE_RTL) $(RACE_BENCH) \
	  $(addprefix -v ,$(XSTATE_MODELS)) > $(RACE_DIR)/files.f
	$(POPPY) sim -f $(RACE_DIR)/files.f --top coadd_tb +test=spike_zero +seed=13 +period_ns=$(WINDOW_PERIOD) \
	  +aclk_ns=$$(python3 -c 'print(round(2 * $(WINDOW_PERIOD), 3))') > $(RACE_DIR)/run.log 2>&1 || true
	@grep -E '^(NOTE test|ERROR)' $(RACE_DIR)/run.log | head -8
	@grep -q '^BENCH PASS' $(RACE_DIR)/run.log || { echo "race: FAIL, spike_zero at $(WINDOW_PERIOD) ns" >&2; exit 1; }
	@echo "race: PASS, spike_zero at $(WINDOW_PERIOD) ns with aclk at twice it"
