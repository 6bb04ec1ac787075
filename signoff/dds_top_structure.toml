# ============================================================================
# dds_top_structure.toml : scan, allowed structure and crossings of the top
# ============================================================================
# Shared by the released top, the ECO and the 1.2 GHz grade, whose netlists
# have the same registers, scan and clock domains.

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped for scan flops and stitched into chains 0 to 7 in layout, and chains 8 to 71 pass the top as wire to the partitions' own"

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "htrans[0] tells SEQ from NONSEQ and BUSY from IDLE, and the slave takes SEQ and NONSEQ transfers alike, so htrans[1] alone decides"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.command_request"]
to     = ["u_command.u_request_sync.first_stage"]
reason = "command request of the fabric side, a level held until acknowledged, two flops on core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.command_type", "u_ahb.command_address", "u_ahb.command_data"]
to     = ["u_command.captured_type", "u_command.captured_address", "u_command.captured_data", "u_command.profile_pending"]
reason = "command words held stable by the fabric side from the request until the acknowledge, loaded on core_clk once the synchronized request starts the command"

[[crossing]]
scheme = "synchroniser"
from   = ["u_command.command_ack"]
to     = ["u_ahb.u_ack_sync.first_stage"]
reason = "command acknowledge of the core side, two flops on fabric_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_command.command_error"]
to     = ["u_ahb.error_first"]
reason = "error flag of a command, held with the acknowledge and read on fabric_clk only once the synchronized acknowledge arrives"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.core_ready", "u_hop.overrun", "u_command.run_word", "u_channel*.sts_fraction_error"]
reason = "status levels of the core side (core ready, sticky hop overrun, applied run bits, fraction error of each channel), two flops each on fabric_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.u_sync.first_stage", "u_ahb.u_core_rst_n_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous core reset, synchronized on core_clk for the core and on fabric_clk for the fabric side's error window"

[[crossing]]
scheme = "reset"
from   = ["ahb_hresetn"]
to     = ["u_ahb.u_hresetn_sync.first_stage", "u_command.u_fabric_reset_sync.first_stage"]
modes  = ["func"]
reason = "bus reset, whose assertion may be asynchronous, synchronized on fabric_clk for the assertion and on core_clk where the core clears its run word"

[[crossing]]
scheme = "other"
from   = ["ahb_hresetn"]
to     = ["u_ahb.hresetn_seen", "u_ahb.command_request", "u_ahb.command_wait", "u_ahb.error_first", "u_ahb.error_second",
          "u_ahb.read_valid", "u_ahb.staging_write", "u_ahb.run_bits", "u_ahb.g_staging*.value", "u_ahb.g_staging*.u_gate*"]
modes  = ["func"]
reason = "the release of the bus reset is synchronous to fabric_clk and timed as an AHB input. The fabric side's internal reset is the OR of the pin with u_ahb.hresetn_seen, the pin registered, and with u_ahb.u_hresetn_sync, so a fall of the pin reaches the synchronous resets and clock gate enables of these registers only once the pin has been registered low, through the synchronizer two or three fabric edges later, also right after a release (the specification, section 6.3). u_ahb.hresetn_seen can go metastable at a fall, at an edge at which u_ahb.u_hresetn_sync reads the pin high from the edge before and holds the OR high alone"
