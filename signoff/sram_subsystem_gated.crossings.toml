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
scheme = "reset"
from = ["iso_en", "pwr_good_sw"]
to = ["u_reset_control.u_iso_sync.meta", "u_reset_control.u_iso_sync.q", "u_reset_control.u_power_good_sync.meta", "u_reset_control.u_power_good_sync.q"]
reason = "a high iso_en or a low pwr_good_sw clears both power synchronizers at once with the term that clears sw_open, so a pulse of at least 1 ns restarts the exit sequence; each is released with its input good and its second stage takes the first stage's 0"

[[crossing]]
scheme = "other"
from = ["iso_en", "pwr_good_sw"]
to = ["u_reset_control.sw_open"]
reason = "sw_open is cleared asynchronously when isolation rises or power good falls, so the clamps close at once; it is set only through the synchronizers, which the same term clears, and it feeds only the clamps"

[[crossing]]
scheme = "other"
from = ["trstn"]
reason = "IEEE 1149.1 resets the TAP asynchronously. The release is timed in step with tck, with recovery and removal at every tck flop that trstn resets. A release at any other time is safe while TMS is high, since the controller stays in Test-Logic-Reset and only the first stages of the synchronizers into tck can change; the hclk side takes trstn through the synchronizer u_jtag_tap.u_trstn_hclk"

[[crossing]]
scheme = "other"
from = ["iso_en"]
to = [
    "u_cpu_port.return_*", "u_cpu_port.alive_sample", "u_dma_port.return_*", "u_dma_port.alive_sample", "fail_row",
]
reason = "the clamps close at any time, and these registers take the clamped return words, the alive flag and the fail rows. A port takes a switched word and its live bit at E3 and uses it only if its one alive_sample register, which takes sw_alive at E4, is high, so a word torn by the clamps answers ERROR, its read-modify-write drops the buffered write with write_lost, and it logs no ECC event. A switched bank that was not open for the whole March reads as not tested, but a close during the analysis after the March is not detected (an open weakness of the fail-row readout)"
