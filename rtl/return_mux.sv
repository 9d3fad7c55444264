// Read and fail-map return from a group of banks
module return_mux #(
  parameter int FIRST = 0,
  parameter int COUNT = 4
) (
  input  logic [COUNT*39-1:0] read_data,
  input  logic [COUNT-1:0]    read_live,
  input  logic [COUNT*41-1:0] fail_map,
  input  logic [3:0]          cpu_bank,
  input  logic [3:0]          dma_bank,
  input  logic [3:0]          fail_sel,
  output logic [38:0]         cpu_data,
  output logic                cpu_live,
  output logic [38:0]         dma_data,
  output logic                dma_live,
  output logic [40:0]         fail_row
);

  always_comb begin
    cpu_data = '0;
    cpu_live = 1'b0;
    dma_data = '0;
    dma_live = 1'b0;
    fail_row = '0;
    for (int i = 0; i < COUNT; i++) begin
      if (cpu_bank == 4'(FIRST + i)) begin
        cpu_data = cpu_data | read_data[i*39 +: 39];
        cpu_live = cpu_live | read_live[i];
      end
      if (dma_bank == 4'(FIRST + i)) begin
        dma_data = dma_data | read_data[i*39 +: 39];
        dma_live = dma_live | read_live[i];
      end
      if (fail_sel == 4'(FIRST + i)) begin
        fail_row = fail_row | fail_map[i*41 +: 41];
      end
    end
  end

endmodule
