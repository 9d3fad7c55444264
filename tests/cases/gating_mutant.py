#!/usr/bin/env python3
"""Plants a deliberate test bug in the gated 12-bank copy: one term dropped from a clock gate's enable.

    gating_mutant.py NAME [SOURCES]
    gating_mutant.py --list

SOURCES is the copy, build/gated12/src unless given. It is edited in place, so `make gated12-sources` restores
it. --list prints each mutant with its file and the rule of the plan that it breaks.
"""

import sys

from mutant_text import plant

SOURCES = "build/gated12/src"


def enable(old, new):
    return (f".enable      ({old}),", f".enable      ({new}),")


# The front end of a port put behind a gate of its own. Its full enable is the address phase, any state
# but IDLE and the second ERROR cycle, which is IDLE with hresp high, and the cases pass with it.
FRONT_END = """  always_ff @(posedge clk) begin
    if (front_clear) begin
      state <= IDLE;"""


def front_end_gate(term):
    return (FRONT_END, f"""  logic front_clk;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      ({term}),
    .test_enable (scan_en | front_clear),
    .gclk        (front_clk)
  );

  always_ff @(posedge front_clk) begin
    if (front_clear) begin
      state <= IDLE;""")


ADDRESS = """  always_ff @(posedge clk) begin
    if (front_clear) begin
      addr_bank <= '0;"""

# broadcast valid bits moved behind the field gate
VALID_RESET = ("""      op_valid_out <= 1'b0;
      cmp_valid_out <= 1'b0;
""", "")
VALID_BITS = ("""      op_valid_out <= op_valid_in;
      cmp_valid_out <= cmp_valid_in;
""", "")
VALID_FIELDS_RESET = ("""      op_write_out <= 1'b0;
""", """      op_write_out <= 1'b0;
      op_valid_out <= 1'b0;
      cmp_valid_out <= 1'b0;
""")
VALID_FIELDS = ("""      op_write_out <= op_write_in;
""", """      op_write_out <= op_write_in;
      op_valid_out <= op_valid_in;
      cmp_valid_out <= cmp_valid_in;
""")

# name: (rule, file, [(text, replacement)]), or (rule, (file, ...), ([(text, replacement)], ...))
MUTANTS = {
    # ports: pipeline and buffer registers by their own valid bits
    "buffer_retire": ("buffered write held until it retires", "rtl/ahb_port.sv",
                      [enable("alloc_now | buffer_valid", "alloc_now")]),
    "buffer_allocation": ("buffer state taken at allocation", "rtl/ahb_port.sv",
                          [enable("alloc_now | buffer_valid", "buffer_valid")]),
    "buffer_fields": ("buffer address taken at allocation", "rtl/ahb_port.sv",
                      [enable("alloc_now", "1'b0")]),
    "stage2_rmw_read": ("pipeline stage 2 by its valid bit (read-modify-write read)",
                        "rtl/ahb_port.sv", [enable("s2_enter", "read_granted | early_granted")]),
    "stage2_early_read": ("pipeline stage 2 by its valid bit (early old-word read)",
                          "rtl/ahb_port.sv", [enable("s2_enter", "read_granted | rmw_granted")]),
    "stage3_valid": ("pipeline stage 3 by its valid bit", "rtl/ahb_port.sv",
                     [enable("s2_valid", "1'b0")]),

    # ports: locks, waits and the second ERROR cycle, which the patch leaves in the ungated front end
    "test_word_lock": ("the test's word lock taken with its first read",
                       "rtl/bank_arbiter.sv", [enable("lock_take", "1'b0")]),
    "test_first_read_wait": ("the test's first read waiting for a free cycle",
                             "rtl/bank_arbiter.sv", [enable("first_request | (|refusals)", "(|refusals)")]),
    "front_end_read_wait": ("a read's wait on a lock or a buffer", "rtl/ahb_port.sv",
                            [front_end_gate("take | hresp | ((state != IDLE) & (state != READ_REQUEST)) | read_granted")]),
    "front_end_second_error": ("the second ERROR cycle", "rtl/ahb_port.sv",
                               [front_end_gate("take | (state != IDLE)")]),
    "address_capture_gated": ("address phase captured on the ungated clock",
                              "rtl/ahb_port.sv",
                              [(ADDRESS, """  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (state != IDLE),
    .test_enable (scan_en | front_clear),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (front_clear) begin
      addr_bank <= '0;""")]),

    # engine, analyzer and broadcast from the start command to the last compare
    "engine_start": ("engine enabled by the start command", "rtl/march_engine.sv",
                     [enable("march_accept | march_busy | test_accept | tbist_busy",
                             "march_busy | test_accept | tbist_busy")]),
    "engine_run": ("engine enabled to the last compare", "rtl/march_engine.sv",
                   [enable("march_accept | march_busy | test_accept | tbist_busy",
                           "march_accept | test_accept | tbist_busy")]),
    "engine_transparent": ("engine enabled through the transparent test",
                           "rtl/march_engine.sv",
                           [enable("march_accept | march_busy | test_accept | tbist_busy",
                                   "march_accept | march_busy | test_accept")]),
    "transparent_run": ("transparent test enabled to its last read-back",
                        "rtl/march_engine.sv", [enable("test_accept | tbist_busy", "test_accept")]),
    "tested_banks_run": ("tested-bank map enabled through the March",
                         "rtl/march_engine.sv", [enable("march_accept | march_busy", "march_accept")]),
    "analyzer_run": ("analyzer enabled through its post-run work",
                     "rtl/redundancy_analyzer.sv", [enable("start | busy", "start")]),
    "analyzer_fail_map": ("analyzer's fail copy taken when its row is in",
                         "rtl/redundancy_analyzer.sv",
                         [enable("start | (row_valid & (row_bank == 4'(b)))", "start")]),
    "fail_row_readout": ("fail-map readout enabled through the analysis",
                         "rtl/sram_subsystem.sv", [enable("march_done | analyzer_busy", "march_done")]),
    "broadcast_run": ("broadcast fields enabled through the run", "rtl/bist_pipe.sv",
                      [enable("bist_active_in | bist_active_out", "bist_active_out")]),

    # one column's field gate held open by a parameter, so the other stages keep their own gate
    "broadcast_column_idle": ("broadcast fields stopped while no March runs",
                              ("rtl/bist_pipe.sv", "rtl/switched_region.sv"),
                              ([("module bist_pipe (", "module bist_pipe #(\n  parameter bit FIELD_OPEN = 1'b0\n) ("),
                                enable("bist_active_in | bist_active_out",
                                       "FIELD_OPEN | bist_active_in | bist_active_out")],
                               [("    bist_pipe u_bist_pipe (", "    bist_pipe #(.FIELD_OPEN(k == 0)) u_bist_pipe (")])),

    # the cycle that writes idle values: with the broadcast's valid bits behind the field gate, only the
    # edge after the run writes A_MEN and the compare enable at 0
    "broadcast_idle_write": ("one cycle that writes idle values after the run",
                             "rtl/bist_pipe.sv",
                             [VALID_RESET, VALID_BITS, VALID_FIELDS_RESET, VALID_FIELDS,
                              enable("bist_active_in | bist_active_out", "bist_active_in")]),

    # decoded writes and commands of the register port and the TAP
    "element_write": ("element store written by its decoded write",
                      "rtl/control_registers.sv", [enable("write_element | draining", "draining")]),
    "element_reset": ("element store reset to March C-", "rtl/control_registers.sv",
                      [enable("write_element | draining", "write_element")]),
    "command_register": ("BIST_CMD strobe of the register port",
                         "rtl/control_registers.sv",
                         [enable("write_bist_cmd | tap_cmd_valid | (|command) | tap_conflict | (|started)",
                                 "tap_cmd_valid | (|command) | tap_conflict | (|started)")]),
    "command_tap": ("BIST command strobe of the TAP", "rtl/control_registers.sv",
                    [enable("write_bist_cmd | tap_cmd_valid | (|command) | tap_conflict | (|started)",
                            "write_bist_cmd | (|command) | tap_conflict | (|started)")]),
    "config_write": ("BIST_CFG written by its decoded write", "rtl/control_registers.sv",
                     [enable("write_bist_cfg", "1'b0")]),
    "irq_enable_write": ("IRQ_ENABLE written by its decoded write",
                         "rtl/control_registers.sv", [enable("write_irq_enable", "1'b0")]),
    "irq_status_clear": ("IRQ_STATUS cleared by its decoded write",
                         "rtl/control_registers.sv", [enable("write_irq_status | (|irq_set)", "(|irq_set)")]),
    "command_self_clear": ("BIST_CMD cleared after its cycle", "rtl/control_registers.sv",
                           [enable("write_bist_cmd | tap_cmd_valid | (|command) | tap_conflict | (|started)",
                                   "write_bist_cmd | tap_cmd_valid | tap_conflict | (|started)")]),
    "command_started": ("start window closed after an accepted start", "rtl/control_registers.sv",
                        [enable("write_bist_cmd | tap_cmd_valid | (|command) | tap_conflict | (|started)",
                                "write_bist_cmd | tap_cmd_valid | (|command) | tap_conflict")]),
    "irq_status_set": ("IRQ_STATUS set by its events", "rtl/control_registers.sv",
                       [enable("write_irq_status | (|irq_set)", "write_irq_status")]),
    "inj_arm_clear": ("arm bit cleared when the port encodes", "rtl/control_registers.sv",
                      [enable("write_inj_ctrl | inj_taken_cpu | inj_taken_dma", "write_inj_ctrl | inj_taken_dma")]),
    "inj_ctrl_write": ("INJ_CTRL written by its decoded write",
                       "rtl/control_registers.sv",
                       [enable("write_inj_ctrl | inj_taken_cpu | inj_taken_dma", "inj_taken_cpu | inj_taken_dma")]),
    "ecc_count_clear": ("ECC_COUNT cleared by its decoded write", "rtl/control_registers.sv",
                        [enable("write_ecc_count | (cpu_corrected & (cpu_count != 16'hFFFF))",
                                "(cpu_corrected & (cpu_count != 16'hFFFF))")]),
    "repair_apply": ("repair registers loaded by the apply command",
                     "rtl/repair_registers.sv",
                     [("assign load = apply | (fuse_we & (fuse_bank == 4'(b)));",
                       "assign load = fuse_we & (fuse_bank == 4'(b));")]),
}


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--list":
        for name, (rule, path, _) in MUTANTS.items():
            print(f"{name}\t{path if isinstance(path, str) else ','.join(path)}\t{rule}")
        return 0
    if len(sys.argv) not in (2, 3) or sys.argv[1] not in MUTANTS:
        print(f"usage: gating_mutant.py {{{'|'.join(MUTANTS)}}} [SOURCES]", file=sys.stderr)
        return 1
    _, paths, pairs = MUTANTS[sys.argv[1]]
    if isinstance(paths, str):
        paths, pairs = (paths,), (pairs,)
    sources = sys.argv[2] if len(sys.argv) == 3 else SOURCES
    for path, file_pairs in zip(paths, pairs):
        if plant(f"{sources}/{path}", sys.argv[1], file_pairs):
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
