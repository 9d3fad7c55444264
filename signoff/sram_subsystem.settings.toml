# Settings of the 14-bank part at 133 MHz, shared by release 1.2 and its ECO
include = [
    "signoff/sram_subsystem.limits.toml",
    "signoff/sram_subsystem.common.toml",
    "signoff/sram_subsystem.crossings.toml",
    "signoff/sram_subsystem.133mhz.toml",
    "signoff/sram_subsystem.taps.toml",
]
