# ---------------------------------------------------------------------------
# ntn_sync_engine.common.toml : modes, crossings and coverage of every release
# ---------------------------------------------------------------------------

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

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------
# The magnitude bounds below follow from the 12-bit rotator output. An RE is at
# most 23,176 (128 bins of at most 2,897, divided by 16), the broadcast at most
# 725, a ZC table entry at most 7.62 and a ramp coefficient at most 129.2 / 256,
# so an update is at most 5,760 in each part.
[[coverage.exclude]]
module = "search_controller"
text   = ["assign limited_i = (rounded_i > 12'sd1023)", "assign limited_q = (rounded_q > 12'sd1023)"]
reason = "an RE rounds to at most 725 in magnitude, so the limit at 1,023 never acts"

[[coverage.exclude]]
module = "ramp_rotator"
text   = ["assign limited = (rounded > 17'sd32767)"]
reason = "an update is at most 5,760 in magnitude, so neither 16-bit limit acts"

[[coverage.exclude]]
module = "accumulator_bank"
text   = ["if (total > 17'sd32767) begin", "end else if (total < -17'sd32768) begin"]
reason = "a field sums at most four updates of one window, the first of which overwrites, so it stays under 23,100 and neither 16-bit limit acts"

[[coverage.exclude]]
module = "ramp_rotator"
text   = ["2'd1 : begin", "default : begin"]
reason = "rotated_pair gets first_turns 0 for the low pair and 2 x dft_shift mod 4 for the high pair, so its first case only sees 0 and 2. The texts also match the same items of the second case, which every shift reaches"

[[coverage.exclude]]
module = "correlator_lane"
text   = ["default : zc_entry = 14'h0;"]
reason = "the ZC phase stays below 131 and phases 66 to 130 fold to 131 - phase, so every table index from 0 to 65 has its own item"

[[coverage.exclude]]
module = "sine_cosine_table"
text   = ["default : quarter_sine = 11'd0;"]
reason = "folded_sine passes angle[7:0] or 256 minus it, so every index from 0 to 256 has its own item"

[[coverage.exclude]]
module = "doppler_predictor"
text   = ["default: word_a = 32'd0;", "default: word_b = 32'd0;"]
reason = "the instruction register is loaded only from the microcode, which names operand codes A 0 to 25 and B 0 to 22 and puts 0 in write, normalize and finish words"

[[coverage.exclude]]
module = "capture_sequencer"
text   = ["default: begin"]
reason = "window_state is only assigned WINDOW_IDLE, WINDOW_ACTIVE and WINDOW_FINISH, so its fourth code never occurs"

[[coverage.exclude]]
module = "capture_sequencer"
text   = ["if (cycle_count != CYCLES_LIMIT) begin", "write_mark <= (cycle_count == CYCLES_LIMIT)"]
reason = "the count restarts at each complete capture and stops at search_done, which ends a fixed schedule of at most 16,727 cycles after the extractor's last RE, so it never reaches 65,535"
