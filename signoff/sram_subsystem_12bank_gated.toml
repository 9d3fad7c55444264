# Clock-gated 12-bank part at 133 MHz: the 12-bank part's function with the
# clock gates of gating/rtl.patch, in the 12-bank part's outline
include = [
    "signoff/sram_subsystem_12bank.limits.toml",
    "signoff/sram_subsystem.common.toml",
    "signoff/sram_subsystem_gated.crossings.toml",
    "signoff/sram_subsystem.133mhz.toml",
    "signoff/sram_subsystem_12bank.taps.toml",
]
design = "build/gated12/design.json"

[vars]
layout = "build/gated12/route/final"

[files]
synth = "build/gated12/synth/sram_subsystem.v"
def = "$layout.def"
gds = "$layout.gds"

# Hand-off views, which make gated12-handoff rebuilds from the part's layout
[[rebuilt]]
committed = "views/gated12/sram_subsystem.lef"
built = "build/gated12/handoff/sram_subsystem.lef"

[[rebuilt]]
committed = "views/gated12/sram_subsystem_*.lib"
built = "build/gated12/handoff/sram_subsystem_*.lib"

# Power of the parallel March, 3% below the 12-bank part's 95.1 mW of
# release 1.7
[[goal]]
figure = "power_mw"
max = 92.0

# Mutants of ECO 1's ECC log lines, planted in the part's copy. ECO 2
# rewrote the log's clock enable, so ECO 1's gate_without_write is left out
# for ECO 2's own.
[[fault]]
name = "eco1_held_without_uncorrectable"
build = "python3 tests/cases/eco1_mutant.py held_without_uncorrectable build/gated12/src"
fails = "bench"

[[fault]]
name = "eco1_overrun_never_set"
build = "python3 tests/cases/eco1_mutant.py overrun_never_set build/gated12/src"
fails = "bench"

[[fault]]
name = "eco1_overrun_always_set"
build = "python3 tests/cases/eco1_mutant.py overrun_always_set build/gated12/src"
fails = "bench"

[[fault]]
name = "eco1_overrun_cpu_only"
build = "python3 tests/cases/eco1_mutant.py overrun_cpu_only build/gated12/src"
fails = "bench"

[[fault]]
name = "eco1_overrun_dma_only"
build = "python3 tests/cases/eco1_mutant.py overrun_dma_only build/gated12/src"
fails = "bench"

[[fault]]
name = "eco1_overrun_without_event"
build = "python3 tests/cases/eco1_mutant.py overrun_without_event build/gated12/src"
fails = "bench"

[[fault]]
name = "eco1_held_fields_replaced"
build = "python3 tests/cases/eco1_mutant.py held_fields_replaced build/gated12/src"
fails = "bench"

[[fault]]
name = "eco1_held_flags_replaced"
build = "python3 tests/cases/eco1_mutant.py held_flags_replaced build/gated12/src"
fails = "bench"

[[fault]]
name = "eco1_clear_ignored"
build = "python3 tests/cases/eco1_mutant.py clear_ignored build/gated12/src"
fails = "bench"

[[fault]]
name = "eco1_clear_drops_event"
build = "python3 tests/cases/eco1_mutant.py clear_drops_event build/gated12/src"
fails = "bench"

[[fault]]
name = "eco1_clear_keeps_hold"
build = "python3 tests/cases/eco1_mutant.py clear_keeps_hold build/gated12/src"
fails = "bench"

[[fault]]
name = "eco1_decode_wrong_word"
build = "python3 tests/cases/eco1_mutant.py decode_wrong_word build/gated12/src"
fails = "bench"

[[fault]]
name = "eco1_decode_without_write"
build = "python3 tests/cases/eco1_mutant.py decode_without_write build/gated12/src"
fails = "bench"

# Mutants of ECO 2's overrun interrupt lines, planted in the part's copy
[[fault]]
name = "eco2_overrun_never_set"
build = "python3 tests/cases/eco2_mutant.py overrun_never_set build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_overrun_while_set"
build = "python3 tests/cases/eco2_mutant.py overrun_while_set build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_overrun_any_log_edge"
build = "python3 tests/cases/eco2_mutant.py overrun_any_log_edge build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_overrun_without_hold"
build = "python3 tests/cases/eco2_mutant.py overrun_without_hold build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_overrun_over_clear"
build = "python3 tests/cases/eco2_mutant.py overrun_over_clear build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_overrun_level"
build = "python3 tests/cases/eco2_mutant.py overrun_level build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_overrun_one_edge_late"
build = "python3 tests/cases/eco2_mutant.py overrun_one_edge_late build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_overrun_not_cleared"
build = "python3 tests/cases/eco2_mutant.py overrun_not_cleared build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_overrun_cleared_by_any_write"
build = "python3 tests/cases/eco2_mutant.py overrun_cleared_by_any_write build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_overrun_lost_at_clear"
build = "python3 tests/cases/eco2_mutant.py overrun_lost_at_clear build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_clear_wins"
build = "python3 tests/cases/eco2_mutant.py clear_wins build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_enable_not_written"
build = "python3 tests/cases/eco2_mutant.py enable_not_written build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_irq_without_overrun"
build = "python3 tests/cases/eco2_mutant.py irq_without_overrun build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_status_read_without_overrun"
build = "python3 tests/cases/eco2_mutant.py status_read_without_overrun build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_enable_read_without_overrun"
build = "python3 tests/cases/eco2_mutant.py enable_read_without_overrun build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_id_revision_01"
build = "python3 tests/cases/eco2_mutant.py id_revision_01 build/gated12/src"
fails = "bench"

[[fault]]
name = "eco2_gate_without_write"
build = "python3 tests/cases/eco2_mutant.py gate_without_write build/gated12/src"
fails = "bench"

# Faults that only a part of fewer than 14 banks can show
[[fault]]
name = "bank12_decode_fourteen_banks"
build = "python3 tests/cases/bank12_mutant.py decode_fourteen_banks build/gated12/src"
fails = "bench"

[[fault]]
name = "bank12_id_fourteen_banks"
build = "python3 tests/cases/bank12_mutant.py id_fourteen_banks build/gated12/src"
fails = "bench"
