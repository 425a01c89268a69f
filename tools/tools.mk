# ============================================================================
# tools.mk : tool names and command lines
# ============================================================================

# ---------------------------------------------------------------- tools
GATESYN       ?= gatesyn
LAYPNR        ?= laypnr
POPPY         ?= poppy
EQCHECK       ?= eqcheck
SIGNOFF       ?= signoff

# ---------------------------------------------------------------- threads
SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 8
SIGNOFF_CORES ?= 8

# ---------------------------------------------------------------- synthesis
# $(call SYNTHESIZE,DIR,RTL_FILES) writes the netlist, the stages for the
# equivalence check, the reference of the RTL and the reports into DIR.
SYNTHESIZE     = $(GATESYN) --run-record $(1)/run-record.json \
                 tools/synth.tcl $(1) $(LANES) $(SYNTH_THREADS) $(2)

# A finished synthesis names its end and its self-proof in the log.
SYNTH_CHECK    = grep -E 'FLOW-040|PROOF-001'

# ---------------------------------------------------------------- equivalence
# Proves a netlist (EQUIV_NETLIST) against the RTL in EQUIV_DIR.
EQUIVALENCE    = python3 tools/equiv.py --netlist $(EQUIV_NETLIST) \
                 --stages $(SYNTH_DIR)/stages --work $(EQUIV_DIR) \
                 --lanes $(LANES) --threads $(EQUIV_THREADS) $(RTL_FILES)

# Proves a netlist (EQUIV_NETLIST) against a golden netlist (EQUIV_GOLDEN),
# register by register, with the clock gates of both read as enables.
EQUIVALENCE_GOLDEN = python3 tools/equiv.py --golden $(EQUIV_GOLDEN) --netlist $(EQUIV_NETLIST) \
                 --work $(EQUIV_GOLDEN_DIR) --threads $(EQUIV_THREADS)

# ---------------------------------------------------------------- place and route
# The layout scripts (flow/) are OpenROAD Tcl, which laypnr runs as it is.
PNR           ?= $(LAYPNR) -no_splash -threads 8

# laypnr's hold repair also pads ends that meet the margin narrowly; the ECO
# stage repairs only the ends that miss it (flow/eco.tcl).
export HOLD_REPAIR_FLAGS := -hold_missed_only
