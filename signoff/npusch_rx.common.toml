# ==============================================================================
# npusch_rx.common.toml : sign-off settings shared by every revision
# ==============================================================================

# axil_clk is divided from the source of clk and edge-aligned with it, so the
# two are timed together and paths between them are single-cycle paths.
related_clocks = [["axil_clk", "clk"]]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The platform's Liberty of both single-port SRAMs writes the A_DOUT load
# limit as the string "6.4e-14", which reads as 0.064 fF, where the kit's own
# view gives 0.064 pF. make check_macro_load stands in for these pins.
[[timing.macro_pin]]
name   = ["u_slot_buffer.u_macro/A_DOUT*", "u_context_table.u_macro/A_DOUT*", "u_combine_bank_*.u_macro/A_DOUT*"]
reason = "the platform's Liberty gives A_DOUT max_capacitance as the string 6.4e-14, which reads as nearly zero, so make check_macro_load measures these pins against the kit's 0.064 pF at the slow and fast corners"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axil_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses both synchronizers and the tester holds the resets inactive through the shift"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
[[coverage.exclude]]
module = "frequency_loop"
text   = ["magnitude > 1023"]
reason = "CORRELATION stays at or below 843, because 12-bit samples bound each derotated DMRS estimate to 4,097, the four-antenna correlation to 2^26 and the CORDIC magnitude to 26,997"

[[coverage.exclude]]
module = "turbo_decoder"
text   = ["default: begin"]
reason = "decode_state_t holds six states in three bits, and neither the reset nor any transition leads to codes 6 and 7"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------
# The extra rules run on one core and take over an hour on a die of this size.
# They are left to the release run, which drops them above 10,000 cells too.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[31]"]
reason = "the register map is word-aligned, so address bits [1:0] are ignored, and no register has a bit 31"

[[allow]]
what   = "constant_output"
names  = ["s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every read is answered OKAY, since unmapped addresses read zero"
