# Crossings of the clock-gated 12-bank part, whose resets assert at an
# hclk edge
# The specific ones stand ahead of the general iso_en entry.
[[crossing]]
scheme = "synchroniser"
from = ["iso_en", "pwr_good_sw"]
to = ["u_reset_control.u_iso_sync.meta", "u_reset_control.u_power_good_sync.meta"]
reason = "the power controller's inputs, asynchronous to hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_registers.results_stable", "u_control_registers.tap_status", "u_jtag_tap.request_seen", "u_jtag_tap.request_toggle"]
reason = "status bits and the toggles of the command handshake between hclk and tck"

[[crossing]]
scheme = "qualified"
from = ["u_redundancy_analyzer.repair_word"]
to = ["u_jtag_tap.data_shift"]
reason = "the TAP captures the repair words only while the synchronized results_stable is high, and they change only while it is low"

[[crossing]]
scheme = "qualified"
from = ["u_jtag_tap.command_hold"]
to = ["u_jtag_tap.cmd"]
reason = "the command is held on the tck side until the synchronized request toggle has been taken on hclk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_jtag_tap.u_hresetn_tck.meta", "u_jtag_tap.u_hresetn_tck.q"]
reason = "hresetn clears the TAP side of the handshake at once and is released through a synchronizer on tck"

[[crossing]]
scheme = "other"
from = ["iso_en", "pwr_good_sw"]
to = ["u_reset_control.sw_open"]
reason = "sw_open is cleared asynchronously when isolation rises or power good falls, so the clamps close at once; it is set only through the synchronizers"

[[crossing]]
scheme = "other"
from = ["trstn"]
reason = "IEEE 1149.1 resets the TAP asynchronously. The release is timed in step with tck, with recovery and removal at every tck flop that trstn resets. A release at any other time is safe while TMS is high, since the controller stays in Test-Logic-Reset and only the first stages of the synchronizers into tck can change; the hclk side takes trstn through the synchronizer u_jtag_tap.u_trstn_hclk"

[[crossing]]
scheme = "other"
from = ["iso_en"]
reason = "the clamps close at any time. A port answers OKAY for a switched bank only with the live bit and sw_alive sampled high at E3 and again at E4, so a word torn by the clamps answers ERROR, and a switched bank that was not open for the whole March reads as not tested"
