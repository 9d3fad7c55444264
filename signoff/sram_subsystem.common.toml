# Macros, inserted logic and exceptions of the block, shared by every part.
# The supply taps follow the outline and stand in a file of each outline, and
# the crossings follow the reset scheme and stand in a file of each scheme.
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_model.sv"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# TAP reset, released in step with tck like tms, with the TAP's budget
[[timing.port]]
name = "trstn"
input_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan"

[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the flow platform's Liberty of the SRAM states its read data limit as 6.4e-14 pF, a unit slip; the SDC holds the pins to the kit's 64 fF"

[[allow]]
what = "unread_input"
names = ["cpu_htrans[0]", "dma_htrans[0]", "reg_htrans[0]"]
reason = "SEQ and NONSEQ are served alike, so only htrans[1] is read to tell a transfer from IDLE or BUSY"
