tb/sram_fault_pkg.sv
tb/sram_model.sv
