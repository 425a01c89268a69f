# ============================================================================
# coadd.toml : sign-off configuration of coadd
# ============================================================================

include = ["signoff/coadd.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/coadd/synth/coadd.v"
def   = "build/coadd/eco/coadd.def"
gds   = "build/coadd/eco/coadd.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- SRAM pin checks
# The main bench stays at the ports. This bench binds checkers to the SRAM
# models (tests/memory_binds.sv): no write with the read enable high, no
# word read twice in a row, and reference writes equal to the register
# writes (runs/mutants.rst). It also holds each accumulator's read data
# still from the cycle after the read until it is taken, which the
# constraints time as two cycles (tests/accum_window.sv).
[[extra_bench]]
top       = "coadd_tb"
files     = ["tb/memory_watch.sv", "tests/accum_window.sv", "tests/memory_binds.sv", "tb/coadd_model.sv", "tb/coadd_stimulus.sv", "tb/axi_master.sv", "tb/coadd_tb.sv"]
plusargs  = ["+test=workload +seed=1 +memory_watch +period_ns=6.667", "+test=flush +seed=5 +memory_watch", "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10 +memory_watch", "+test=backlog +seed=11 +memory_watch"]
timescale = "1ns/1ps"

# ---------------------------------------------------------------- twelfth run
# A bench holds twelve runs at most. The design file's bench keeps eleven
# runs and spike_zero, which also takes the test-count select with
# SPIKE_MIN_PIXELS at 1 and 2, so spike_start runs here, unchanged.
[[extra_bench]]
top       = "coadd_tb"
files     = ["tb/memory_watch.sv", "tb/coadd_model.sv", "tb/coadd_stimulus.sv", "tb/axi_master.sv", "tb/coadd_tb.sv"]
plusargs  = ["+test=spike_start +seed=12"]
timescale = "1ns/1ps"

# ---------------------------------------------------------------- request holding
# Register writes whose write channel changes as soon as it is taken, or
# carries the next write while the first crosses the bridge: the core must
# write the bytes of the strobe that came with the data. The aclk phase
# moves the request's arrival in the core against the aclk edges.
[[extra_bench]]
top       = "bridge_hold_tb"
files     = ["tests/bridge_hold_tb.sv"]
plusargs  = ["+phase_ns=3.1", "+phase_ns=11.2"]
timescale = "1ns/1ps"

# ---------------------------------------------------------------- ports
# The locked limits give the functional budgets. While the chains shift the
# functional ports keep those budgets, and the clock, reset and test pins on
# the west edge are driven like every other port.
[[timing.port]]
name     = "in_*"
modes    = ["shift"]
input_ns = [0.0, 3.1]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 7.7]
output_ns = [0.0, 7.7]
driver    = "sg13g2_buf_4"
load_ff   = 10

# The scan ports keep the tester's budget in functional mode, where they
# carry no data.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 10.0]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "aclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "aresetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sg13g2_buf_4"

# ---------------------------------------------------------------- memories
# ping and pong buffers, reference
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# window
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# accumulator
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are whole 32-bit words, so the byte offset within a word is not decoded"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps the flip-flops for scan flip-flops and stitches the chains; the RTL ties scan_out low"

# ---------------------------------------------------------------- resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a reset_sync in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "test_mode makes each reset_sync pass its pin, so the tester drives the clear pins directly"

# ---------------------------------------------------------------- register bridge
[[crossing]]
scheme = "synchroniser"
from   = ["u_axi.req_axi_q"]
reason = "request of the four-phase handshake, into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_axi.ack_core_q"]
reason = "acknowledge of the four-phase handshake, into the register side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_core.u_sync.q"]
modes  = ["func"]
reason = "the released core reset, into the register side's two-flop synchronizer that flags a core in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_axi.hold_write_q", "u_axi.hold_addr_q", "u_axi.hold_wdata_q", "u_axi.hold_wstrb_q"]
reason = "request holding registers, loaded only while the handshake is idle and read by the core only under its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_axi.read_hold_q"]
reason = "read data holding register, loaded only while the acknowledge is low and read by the register side only under its synchronized acknowledge"

# ---------------------------------------------------------------- goals
# Release 4.0 keeps release 3.0's hold margin at fast (+0.06 ns) and its
# routed wire within release 2.0's 5.907 m. The power goal is release 3.0's
# workload split (81.80 mW, of which 0.02 mW leakage) with every switching
# kind scaled from 130 to 150 MHz (94.4 mW), and 2.6 mW for the cells that
# repair and the timing fixes add (runs/release4.rst, section 2).
[[goal]]
figure = "hold_slack_ns"
min    = 0.06

[[goal]]
figure = "wire_length_um"
max    = 5907000

[[goal]]
figure = "power_mw"
max    = 97.0

# ---------------------------------------------------------------- faults
# The zero detect dropped from the test-count select, as a mutant of
# change 2's logic that the run spike_zero must catch.
[[fault]]
patch = "tests/cases/zero_detect_dropped.patch"
fails = "bench:run/test=spike_zero,seed=13,aclk_ns=15.384,period_ns=7.692"

# The accumulator taking its read data one step early, inside the window
# that the constraints time as two cycles, which the window checks of the
# SRAM pin-check bench must catch.
[[fault]]
patch   = "tests/cases/take_early.patch"
command = "make accum-window"
says    = "capture registers load at the edge after a read"
