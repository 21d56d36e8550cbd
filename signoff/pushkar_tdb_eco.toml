# ------------------------------------------------------------------
# pushkar_tdb_eco.toml
# Sign-off of release 1.1, the ring time-out ECO
# ------------------------------------------------------------------

include = ["signoff/pushkar_tdb.limits.toml", "signoff/pushkar_tdb.sources.toml"]
design  = "eco/design.json"

[files]
synth = "build/ring_eco/synth/pushkar_tdb.v"
def   = "build/flow/orfs/results/ihp-sg13g2/pushkar_tdb/ring_eco/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/pushkar_tdb/ring_eco/6_final.gds"

# ------------------------------------------------------------------
# Frozen release 1.0
# ------------------------------------------------------------------

# The ECO starts from 1.0's routed database. The ring node is replaced
# whole, and its new flops hang from the ring_clk leaves, some of them
# from leaf buffers that the ECO adds.
[frozen]
start  = "build/flow/orfs/results/ihp-sg13g2/pushkar_tdb/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Besides the node and the new tree cells, the list holds the buffers
# and inverters that 1.0's repair put on the node's own nets or on its
# scan links, which go with it, and the cells that the routed repair
# stage resized and legalized, as run R8 gave them.
except = ["u_ring.*", "clkbuf_eco_*",
           "fanout8571", "hold10241", "hold10246", "hold10249", "hold10257", "hold10258", "hold10259",
           "hold10332", "hold10333", "hold10334", "hold10335", "hold10336", "hold10337", "hold10338",
           "hold10339", "hold10340", "hold10341", "hold10342", "hold10343", "hold10344", "hold10345",
           "hold10346", "hold10347", "hold10348", "hold10459", "hold10460", "hold10461", "hold10462",
           "hold10463", "hold10464", "hold10465", "hold10466", "hold10467", "hold10468", "hold10469",
           "hold10470", "hold10471", "hold10472", "hold10473", "hold10474", "hold10475", "hold10477",
           "hold10478", "hold10479", "hold10480", "hold10481", "hold10482", "hold10483", "hold10484",
           "hold10485", "hold10486", "hold10487", "hold10488", "hold10490", "hold10492", "hold10494",
           "hold10496", "hold10497", "hold10498", "hold10499", "hold10500", "hold10501", "hold10502",
           "hold10504", "hold10505", "hold10506", "hold10510", "hold10511", "hold10512", "hold10514",
           "hold10515", "hold10516", "hold10634", "hold10635", "hold10636", "hold10637", "hold10638",
           "hold10639", "hold10641", "hold10642", "hold10643", "hold10645", "hold10646", "hold10647",
           "hold10648", "hold10649", "hold10650", "hold10651", "hold10652", "hold10653", "hold10654",
           "hold10655", "hold10656", "hold10657", "hold10658", "hold10662", "hold10663", "hold10664",
           "hold10666", "hold10667", "hold10668", "hold10669", "hold10670", "hold10671", "hold10672",
           "hold10673", "hold10674", "hold10677", "hold10678", "hold10679", "hold10681", "hold10682",
           "hold10684", "hold10685", "hold10686", "hold10688", "hold10690", "hold10691", "hold9348",
           "hold9751", "hold9756", "hold9765", "hold9770", "hold9780", "hold9781", "hold9782",
           "load_slew8146", "load_slew8147", "rebuffer2197", "rebuffer2198", "rebuffer2199", "rebuffer2200",
           "rebuffer2201", "rebuffer2203", "rebuffer3202", "rebuffer3203", "rebuffer3204", "rebuffer3205",
           "rebuffer3207", "rebuffer3208", "rebuffer3209", "rebuffer3210", "rebuffer3211", "rebuffer3212",
           "rebuffer3213", "rebuffer3214", "rebuffer3215", "rebuffer3216", "rebuffer3217", "rebuffer3218",
           "rebuffer3219", "rebuffer3221", "rebuffer3222", "rebuffer3223", "rebuffer3224", "rebuffer3225",
           "rebuffer3226", "rebuffer3227", "rebuffer3228", "rebuffer3229", "rebuffer3230", "rebuffer3698",
           "rebuffer3699", "rebuffer3700", "rebuffer3706", "rebuffer3874", "rebuffer4444", "rebuffer4448",
           "rebuffer4450", "rebuffer5789", "rebuffer6030", "rebuffer6265", "rebuffer8779", "rebuffer8780",
           "rebuffer8781", "rebuffer8782", "rebuffer8783", "rebuffer8798", "rebuffer8807", "rebuffer8808",
           "rebuffer8809", "rebuffer9158", "rebuffer9233", "rebuffer9245", "rebuffer9258", "rebuffer9260",
           "remap8957", "remap8958",
           "rebuffer1722", "rebuffer2575", "rebuffer2580", "rebuffer2581", "rebuffer2583",
           "rebuffer2584", "rebuffer2586", "rebuffer2588", "rebuffer2594", "rebuffer2598", "rebuffer2599",
           "rebuffer2601", "rebuffer2603", "rebuffer5985"]
reason = "the ring node of 1.0 is removed with the buffers on its own nets and the resynthesized one placed in its rows; the ring flops beyond 1.0's leaf loads hang from a new ring_clk subtree that copies 1.0's path from the last root buffer down; the routed repair resizes and legalizes a few cells on the new node's paths"

# Bounds of the ECO, from the patch's synthesized size: the ring node
# is 1,112 cells, a quarter more for repair and one tree buffer for six
# new flops give the cells added; the 826 cells of the 1.0 node and its
# own buffers, and 20 outside it, bound the cells moved; two nets a
# synthesized cell bound the nets routed again.
[[goal]]
figure = "cells_added"
max    = 1410

[[goal]]
figure = "cells_moved"
max    = 846

[[goal]]
figure = "nets_rerouted"
max    = 2224

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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
# Hand-off views
# ------------------------------------------------------------------

# make handoff writes these from the routed database before the run
[[rebuilt]]
committed = "views/1.1/pushkar_tdb.lef"
built     = "build/handoff_eco/pushkar_tdb.lef"

[[rebuilt]]
committed = "views/1.1/pushkar_tdb_*.lib"
built     = "build/handoff_eco/pushkar_tdb_*.lib"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ping_data[23]", "ping_data[24]", "ping_data[25]", "ping_data[26]", "ping_data[27]",
          "ping_data[28]", "ping_data[29]", "ping_data[30]", "ping_data[31]"]
reason = "bits 31:23 of a ping request are reserved and ignored, as the interface specification gives the format"
