include = "signoff/sram_subsystem.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/sram_subsystem.v"
def = "build/route/final.def"
gds = "build/route/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_model.sv"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan"

# Reset, released in step with hclk
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 3.0]

# Standby handshake to the power controller
[[timing.port]]
name = "sw_idle"
output_ns = [0.0, 3.0]

# Scan ends and test controls, 40% of the period as on the TAP
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]

# Bus ports while scan shifts, with the functional budgets
[[timing.port]]
name = "cpu_h*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "dma_h*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "fuse_*"
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the flow platform's Liberty of the SRAM states its read data limit as 6.4e-14 pF, a unit slip; the SDC holds the pins to the kit's 64 fF"
