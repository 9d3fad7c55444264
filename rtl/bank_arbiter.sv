// Each bank goes to one requester a cycle. An urgent test access comes first,
// then a port's urgent access (a retire that the other port waits on), then
// the CPU before the DMA, and last a test access that no port competes with.
// When the test's first read of a word has been refused 16 times, the test
// claims its bank, and the ports hold back new writes of the bank until the
// read is granted. The arbiter also holds the test's word lock from its first
// read until the test leaves the word.
module bank_arbiter #(
  parameter int NUM_BANKS = 14
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [NUM_BANKS-1:0] cpu_req,
  input  logic                 cpu_urgent,
  input  logic [NUM_BANKS-1:0] dma_req,
  input  logic                 dma_urgent,

  input  logic                 tt_req,
  input  logic [1:0]           tt_bank,
  input  logic [7:0]           tt_addr,
  input  logic                 tt_urgent,
  input  logic                 tt_lock,
  input  logic                 draining,

  // buffered writes, which hold off the test's first read
  input  logic                 cpu_buffer_valid,
  input  logic [3:0]           cpu_buffer_bank,
  input  logic [7:0]           cpu_buffer_word,
  input  logic                 dma_buffer_valid,
  input  logic [3:0]           dma_buffer_bank,
  input  logic [7:0]           dma_buffer_word,

  output logic [NUM_BANKS-1:0] sel_cpu,
  output logic [NUM_BANKS-1:0] sel_dma,
  output logic [3:0]           sel_tt,
  output logic                 cpu_grant,
  output logic                 dma_grant,
  output logic                 tt_grant,

  output logic                 lock_valid,
  output logic [3:0]           lock_bank,
  output logic [7:0]           lock_word,

  output logic                 claim_valid,
  output logic [3:0]           claim_bank
);

  // Test request
  // While hresetn drains the block, the test takes no new word. A word that
  // it has already read finishes its inversion and restore well within the
  // drain, before drain_rstn resets the engine.
  // The test also starts no word while either buffer holds a word of its
  // bank, whichever word that is. A port read can wait on such a buffer, and
  // a test word started then would add its inversion, read-back and restore
  // to that wait.
  logic [1:0] held_bank;
  logic [7:0] held_word;
  logic       tt_same_word;
  logic       tt_first;
  logic       tt_buffered;
  logic       tt_allowed;

  assign tt_same_word = lock_valid & (held_bank == tt_bank) & (held_word == tt_addr);
  assign tt_first = tt_lock & ~tt_same_word;
  assign tt_buffered = (cpu_buffer_valid & (cpu_buffer_bank == {2'b00, tt_bank}))
                     | (dma_buffer_valid & (dma_buffer_bank == {2'b00, tt_bank}));
  assign tt_allowed = tt_req & ~(tt_first & (tt_buffered | draining));

  // Bank claim
  // The claimed first read still takes only free cycles. Ahead of the ports
  // it could take the cycle of a read that a retire has just freed, and that
  // read would then wait on the lock as well. Once the buffers have drained,
  // only port reads compete, and each port sends at most one in five cycles.
  logic       first_request;
  logic [3:0] refusals;

  assign first_request = tt_req & tt_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      refusals <= '0;
    end else if (!first_request || tt_grant || draining) begin
      claim_valid <= 1'b0;
      refusals <= '0;
    end else if (!claim_valid) begin
      claim_valid <= &refusals;
      refusals <= refusals + 4'd1;
    end
  end

  assign claim_bank = {2'b00, tt_bank};

  // DMA fairness
  logic [1:0] dma_losses;
  logic       dma_turn;

  assign dma_turn = dma_losses == 2'd2;

  // Per-bank choice
  always_comb begin
    sel_cpu = '0;
    sel_dma = '0;
    sel_tt = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (b < 4 && tt_allowed && tt_urgent && tt_bank == 2'(b)) begin
        sel_tt[b % 4] = 1'b1;
      end else if (cpu_req[b] && cpu_urgent) begin
        sel_cpu[b] = 1'b1;
      end else if (dma_req[b] && dma_urgent) begin
        sel_dma[b] = 1'b1;
      end else if (cpu_req[b] && !(dma_req[b] && dma_turn)) begin
        sel_cpu[b] = 1'b1;
      end else if (dma_req[b]) begin
        sel_dma[b] = 1'b1;
      end else if (b < 4 && tt_allowed && tt_bank == 2'(b)) begin
        sel_tt[b % 4] = 1'b1;
      end
    end
  end

  assign cpu_grant = |sel_cpu;
  assign dma_grant = |sel_dma;
  assign tt_grant = |sel_tt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_losses <= '0;
    end else if (dma_grant) begin
      dma_losses <= '0;
    end else if (|(dma_req & sel_cpu) && !dma_turn) begin
      dma_losses <= dma_losses + 2'd1;
    end
  end

  // Test word lock
  // The lock is taken by the granted first read and dropped with tt_lock, or
  // as soon as the test asks for another word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      held_bank <= '0;
      held_word <= '0;
    end else if (!tt_lock) begin
      lock_valid <= 1'b0;
    end else if (tt_grant && tt_first) begin
      lock_valid <= 1'b1;
      held_bank <= tt_bank;
      held_word <= tt_addr;
    end else if (tt_req && !tt_same_word) begin
      lock_valid <= 1'b0;
    end
  end

  assign lock_bank = {2'b00, held_bank};
  assign lock_word = held_word;

endmodule
