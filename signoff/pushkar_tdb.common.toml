# ------------------------------------------------------------------
# pushkar_tdb.common.toml
# Sign-off settings shared by the block's configurations
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# The functional constraints are a variable, so that the timing at
# another core period can name a copy (signoff/pushkar_tdb_period.toml).
[[mode]]
name = "func"
sdc  = ["$func_sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Stave banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Steering tables and filter state
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Beam FIFO
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Drivers and loads of every port, and the scan ports' budgets, as the
# specification gives them. scan_out is unused in the functional mode and
# keeps there the share of its chain's period that it has in shift.
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["scan_out*"]
modes      = ["func"]
output_pct = [0.0, 40.0]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched during layout; the RTL ties scan_out low"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Reset release
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each pin is released into its domain through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so each pin drives its domain's resets directly, bounded by one shift period"

# rx to core
[[crossing]]
scheme = "synchroniser"
from   = ["u_writer.snapshot_gray"]
to     = ["u_sequencer.g_gray_sync*.u_sync.stage[0]"]
stages = 3
reason = "snapshot count in Gray code, one bit changing at each snapshot"

[[crossing]]
scheme = "synchroniser"
from   = ["u_writer.window_full"]
to     = ["u_sequencer.u_window_sync.stage[0]"]
stages = 3
reason = "window-full level, set one rx cycle ahead of the count"

# core to rx
[[crossing]]
scheme = "synchroniser"
from   = ["u_sequencer.frame_running"]
to     = ["u_writer.u_frame_sync.stage[0]"]
stages = 2
reason = "frame-running level that holds the writer after an rx reset"

# ring to core and rx
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.core_request_toggle"]
to     = ["u_core_regs.u_port.u_request_sync.stage[0]"]
stages = 3
reason = "register request toggle into the core bank"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.core_held_addr", "u_ring.core_held_write", "u_ring.core_held_wdata"]
to     = ["u_core_regs.u_port.addr", "u_core_regs.u_port.write", "u_core_regs.u_port.wdata"]
reason = "address, write flag and data held by the ring node until acknowledged, captured through a clock gate enabled from the synchronized request toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.rx_request_toggle"]
to     = ["u_rx_regs.u_port.u_request_sync.stage[0]"]
stages = 3
reason = "register request toggle into the rx bank"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.rx_held_addr", "u_ring.rx_held_write", "u_ring.rx_held_wdata"]
to     = ["u_rx_regs.u_port.addr", "u_rx_regs.u_port.write", "u_rx_regs.u_port.wdata"]
reason = "address, write flag and data held by the ring node until acknowledged, captured through a clock gate enabled from the synchronized request toggle"

# core and rx back to ring
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.u_port.ack_toggle"]
to     = ["u_ring.u_core_ack_sync.stage[0]"]
stages = 3
reason = "acknowledge toggle from the core bank"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.u_port.ack_error", "u_core_regs.u_port.ack_rdata"]
reason = "status and read data held by the core bank until the next access, taken by the ring node on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_regs.u_port.ack_toggle"]
to     = ["u_ring.u_rx_ack_sync.stage[0]"]
stages = 3
reason = "acknowledge toggle from the rx bank"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_regs.u_port.ack_error", "u_rx_regs.u_port.ack_rdata"]
reason = "status and read data held by the rx bank until the next access, taken by the ring node on the synchronized acknowledge"

# In-reset levels, taken from the last stage of each reset synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage[1]", "u_rx_reset.stage[1]", "u_ring_reset.stage[1]"]
to     = ["u_ring.u_core_running_sync.stage[0]", "u_ring.u_rx_running_sync.stage[0]",
          "u_sequencer.u_running_sync.stage[0]",
          "u_core_regs.u_port.u_ring_running_sync.stage[0]", "u_rx_regs.u_port.u_ring_running_sync.stage[0]"]
stages = 2
reason = "each domain's in-reset level, seen by the other domains one stage ahead of its toggles and counts"

# ------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------

# Far-side handshake latency (specification section 5.3): a far clock
# held around an access and given six edges, too few to take it, or
# nine, enough for any
[[extra_bench]]
top      = "pushkar_tdb_far_edges_tb"
files    = ["tests/mutants_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Two lane sequencer mutants that the mutant check leaves open change no
# port. make mutant-proofs proves each from reset on a miter of the
# mutated RTL against the RTL (tests/proofs/build_miter.tcl, mutant.sby).
# Mutant 25 of run R16 (tests/cases/frame_len_no_swath.sed): frame_len
# with no swath enabled is read only with frame_start, which always comes
# with a swath enabled. Proved on the sequencer and beam output
# (tests/proofs/sequencer_output_cut.sv).
# Mutant 99 of run R16 (tests/cases/swath_now_after_frame.sed): swath_now
# after a frame's last swath is reloaded at the next admission, before any
# table read or valid lane stave uses it. Proved on the sequencer, the
# steering tables and the lanes (tests/proofs/sequencer_lane_cut.sv).
# make mutant-proofs-catches sees both miters fail on mutant 33, which the
# bench catches (tests/cases/event_without_rx.sed).

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload,lanes=4"

# ------------------------------------------------------------------
# Goals of release 1.5, the four-lane derivative
# ------------------------------------------------------------------

# Die of the derivative's 4:1 strip at 52% starting utilization of its
# first netlist (3,500.16 um x 884.52 um), held here until the limits
# take it
[[goal]]
figure = "die_area_um2"
max    = 3096000

# Core clock of the 130 MHz grade in the functional mode
[[goal]]
figure = "period_core_clk_ns"
max    = 7.692

# Worst clock pin slew at the typical corner, 20 ps inside the limit
[[goal]]
figure = "clock_slew_ps"
max    = 130

# Standard-cell area, spare cells included: the first placement's
# 675,712 um2 (run P5) grown by release 1.4's 10.4% from its first
# placement to its routed layout, about 746,000 um2, and 1.5% more
[[goal]]
figure = "cell_area_um2"
max    = 757000

# Workload power at 130 MHz, release 1.4's 16.936 mW by unit with the
# lanes, crossbar, lane merge, filter, beam output, tables and SRAM
# accesses doubled, the clock tree scaled by the flops (5,388 against
# 4,630) and the rest of the top by the cell area, about 27.3 mW, and
# about 2.5% more (Block Specification, section 17)
[[goal]]
figure = "power_mw"
max    = 28.0

# Mean clock insertion at the port registers at the slow corner, within
# 50 ps of the nominal 2.7 ns, which the chip balances against
[[goal]]
figure = "clock_arrival_core_clk_func_slow_1p08V_125C_ns"
min    = 2.650
max    = 2.750

[[goal]]
figure = "clock_arrival_rx_clk_func_slow_1p08V_125C_ns"
min    = 2.650
max    = 2.750

[[goal]]
figure = "clock_arrival_ring_clk_func_slow_1p08V_125C_ns"
min    = 2.650
max    = 2.750
