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
workload = "test=workload"

# ------------------------------------------------------------------
# Goals of release 1.4
# ------------------------------------------------------------------

# Die of the 4:1 strip at 52% starting utilization, fixed at RTL freeze
# (3,339.36 um x 842.94 um), which release 1.4 keeps
[[goal]]
figure = "die_area_um2"
max    = 2815000

# Core clock of the 130 MHz grade in the functional mode
[[goal]]
figure = "period_core_clk_ns"
max    = 7.692

# Worst clock pin slew at the typical corner, 20 ps inside the limit
[[goal]]
figure = "clock_slew_ps"
max    = 130

# Standard-cell area, spare cells included: release 1.3's 587,978 um2
# and about 3% for the shorter period's sizing and repeaters
[[goal]]
figure = "cell_area_um2"
max    = 605000

# Workload power at 130 MHz: release 1.3's 15.908 mW, plus the clock
# tree and register clock pins (about 5 mW) scaled by 130/117.5, about
# 0.53 mW, about 0.5 mW of upsizing and about 0.10 mW for the lower
# clock slew aim, is about 17.04 mW. The stave rate and the work per
# sample do not change.
[[goal]]
figure = "power_mw"
max    = 17.2

# Mean clock insertion at the port registers, within 50 ps of release
# 1.3's, to which the chip balances its clock (core 2.642 and 1.080 ns,
# rx 2.688 and 1.089 ns, ring 2.758 and 1.147 ns at slow and fast)
[[goal]]
figure = "clock_arrival_core_clk_func_slow_1p08V_125C_ns"
min    = 2.592
max    = 2.692

[[goal]]
figure = "clock_arrival_core_clk_func_fast_1p32V_m40C_ns"
min    = 1.030
max    = 1.130

[[goal]]
figure = "clock_arrival_rx_clk_func_slow_1p08V_125C_ns"
min    = 2.638
max    = 2.738

[[goal]]
figure = "clock_arrival_rx_clk_func_fast_1p32V_m40C_ns"
min    = 1.039
max    = 1.139

[[goal]]
figure = "clock_arrival_ring_clk_func_slow_1p08V_125C_ns"
min    = 2.708
max    = 2.808

[[goal]]
figure = "clock_arrival_ring_clk_func_fast_1p32V_m40C_ns"
min    = 1.097
max    = 1.197
