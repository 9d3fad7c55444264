// Scan shift through the eight chains of the gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 64;
  localparam realtime PERIOD = 50.0;

  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         cpu_hreadyout, dma_hreadyout, reg_hreadyout;

  int chain_length [CHAINS];
  bit chain_inverted [CHAINS];
  int longest = 0;
  int errors = 0;

  // Both clocks at the shift period, in phase
  always #(PERIOD / 2) hclk = ~hclk;
  always #(PERIOD / 2) tck = ~tck;

  sram_subsystem dut (
    .hclk          (hclk),
    .hresetn       (1'b1),
    .tck           (tck),
    .trstn         (1'b1),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .tdo_en        (),
    .iso_en        (1'b0),
    .pwr_good_sw   (1'b1),
    .sw_idle       (),
    .reg_irq       (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cpu_hsel      (1'b0),
    .cpu_haddr     ('0),
    .cpu_htrans    ('0),
    .cpu_hwrite    (1'b0),
    .cpu_hsize     ('0),
    .cpu_hready    (cpu_hreadyout),
    .cpu_hwdata    ('0),
    .cpu_hrdata    (),
    .cpu_hreadyout (cpu_hreadyout),
    .cpu_hresp     (),
    .dma_hsel      (1'b0),
    .dma_haddr     ('0),
    .dma_htrans    ('0),
    .dma_hwrite    (1'b0),
    .dma_hsize     ('0),
    .dma_hready    (dma_hreadyout),
    .dma_hwdata    ('0),
    .dma_hrdata    (),
    .dma_hreadyout (dma_hreadyout),
    .dma_hresp     (),
    .reg_hsel      (1'b0),
    .reg_haddr     ('0),
    .reg_htrans    ('0),
    .reg_hwrite    (1'b0),
    .reg_hsize     ('0),
    .reg_hready    (reg_hreadyout),
    .reg_hwdata    ('0),
    .reg_hrdata    (),
    .reg_hreadyout (reg_hreadyout),
    .reg_hresp     (),
    .fuse_data     ('0),
    .fuse_valid    (1'b0),
    .fuse_ready    ()
  );

  // Bit t of chain k: 0011 repeated, then a single one whose place differs
  // from chain to chain, so a chain that is one flop long or short, or that
  // comes out on another port, cannot match
  function automatic bit pattern_bit(int chain, int t);
    if (t < 0 || t >= PATTERN)
      return 1'b0;
    if (t < PATTERN / 2)
      return t % 4 >= 2;
    return t == PATTERN / 2 + 4 + 3 * chain;
  endfunction

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), chain_length[k]) || chain_length[k] < 1)
        $fatal(1, "no length for chain %0d", k);
      void'($value$plusargs($sformatf("chain_inverted_%0d=%%d", k), chain_inverted[k]));
      if (chain_length[k] > longest)
        longest = chain_length[k];
    end
  end

  // Shift. scan_in changes just after the falling edge and scan_out is read
  // just before the driving of the next bit. The falling-edge flops lead
  // chain 7, so its first flop takes the bit half a cycle before the rising
  // edge flops would, and every chain then shows bit t at cycle t + length.
  // A falling-edge flop behind a rising-edge one moves the data two places
  // in one cycle and shows up here as a chain that is too short.
  initial begin
    @(negedge hclk);
    for (int t = 0; t < longest + PATTERN; t++) begin
      #(PERIOD / 10);
      for (int k = 0; k < CHAINS; k++) begin
        int first;
        bit expected;
        first = t - chain_length[k];
        if (first >= 0 && first < PATTERN) begin
          expected = pattern_bit(k, first) ^ chain_inverted[k];
          if (scan_out[k] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("chain %0d: cycle %0d, scan_out %b, expected bit %0d of the pattern (%b)",
                       k, t, scan_out[k], first, expected);
          end
        end
        scan_in[k] = pattern_bit(k, t);
      end
      @(negedge hclk);
    end

    for (int k = 0; k < CHAINS; k++)
      $display("chain %0d: %0d flops, %0d pattern bits shifted through", k, chain_length[k], PATTERN);
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL: %0d bits differ", errors);
    $finish;
  end

endmodule
