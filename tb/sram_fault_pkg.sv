// Column faults of the macro models, set by the testbench
package sram_fault_pkg;

  // one mask per bank, bit c is macro column c
  logic [47:0] stuck_at_0 [16] = '{default: '0};
  logic [47:0] stuck_at_1 [16] = '{default: '0};

  function automatic void clear_faults();
    for (int b = 0; b < 16; b++) begin
      stuck_at_0[b] = '0;
      stuck_at_1[b] = '0;
    end
  endfunction

endpackage
