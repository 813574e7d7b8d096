# ---------------------------------------------------------------------------
# ntn_sync_engine.toml : sign-off configuration of the engine
# ---------------------------------------------------------------------------
include = ["signoff/ntn_sync_engine.limits.toml", "signoff/ntn_sync_engine.feed_$revision.toml"]
name    = "ntn_sync_engine-$revision"
design  = "design.json"

[vars]
revision = "a"

[files]
synth = "build/synth/ntn_sync_engine.v"
odb   = "build/$revision/final.odb"
gds   = "build/$revision/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan added after synthesis
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL only declares the ports"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave treats SEQ like NONSEQ, so only htrans[1] (a transfer) is decoded"

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["command_toggle", "commit_toggle", "continuous", "command_ack_toggle", "commit_ack_toggle",
          "registers.report_ack_toggle", "registers.report_receiver.toggle_in", "config_valid",
          "registers.time_valid", "registers.running", "registers.searching"]
reason = "toggles of the three handshakes and single status levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["clk_reset.first_stage", "clk_reset.second_stage"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from   = ["clk_reset.second_stage"]
modes  = ["func"]
reason = "the clk domain's reset enters the hclk domain only through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["sequencer.hclk_reset_synchronizer.first_stage"]
modes  = ["func"]
reason = "hresetn enters the clk domain only through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls reset, and both resets are held inactive while the chains shift"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
modes  = ["func"]
reason = "hresetn is released synchronously to hclk by the fabric as AMBA defines it, so the hclk registers take it directly and it is timed by recovery and removal"

[[crossing]]
scheme = "qualified"
from   = ["command_start", "command_stop"]
reason = "command bits held under the command handshake, taken on the pulse of the command toggle's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["staged"]
reason = "staged configuration held under the COMMIT handshake, copied on the pulse of the commit toggle's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["report_flags", "report_cycles", "report_capture", "report_peak_cell", "report_peak_offset",
          "registers.report_peak_ramp", "report_peak_metric", "report_nco_frequency", "report_nco_rate",
          "report_gnss_tag"]
reason = "report fields held under the report handshake, taken on the pulse of the report toggle's synchronizer"
