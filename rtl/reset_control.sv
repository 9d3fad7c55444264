// Reset control derives the drain reset, which follows hresetn by 12 cycles so that buffered
// writes and locked sequences can finish, and the switched-domain reset with its open flag.
// The switched reset is released 4 cycles after power is good and isolation is off, and the
// banks open one cycle later. In test mode both derived resets follow hresetn.
module reset_control (
  input  logic clk,
  input  logic hresetn,
  input  logic iso_en,
  input  logic pwr_good_sw,
  input  logic test_mode,
  input  logic close_sw,
  input  logic sw_quiet,
  output logic drain_rstn,
  output logic sw_rstn,
  output logic sw_open,
  output logic sw_idle,
  output logic iso_sync
);

  logic count_rstn;
  logic [11:0] low_cycles;
  logic power_good;
  logic iso_released;
  logic [3:0] release_chain;
  logic open_clear_n;

  // drain reset
  // The counting chain is held clear while hresetn is high and fills with ones while it is low,
  // so drain_rstn falls 12 edges after hresetn and rises with hresetn itself. Its first stage
  // sees an asynchronous release and settles before the ones reach the last stage.
  assign count_rstn = test_mode ? hresetn : ~hresetn;

  always_ff @(posedge clk or negedge count_rstn) begin
    if (!count_rstn) begin
      low_cycles <= 12'd0;
    end else begin
      low_cycles <= {low_cycles[10:0], 1'b1};
    end
  end

  assign drain_rstn = test_mode ? hresetn : ~low_cycles[11];

  // power controller inputs
  // Isolation is synchronized inverted, so that both inputs read as unsafe while in reset.
  sync_2ff u_power_good_sync (
    .clk   (clk),
    .rst_n (drain_rstn),
    .d     (pwr_good_sw),
    .q     (power_good)
  );

  sync_2ff u_iso_sync (
    .clk   (clk),
    .rst_n (drain_rstn),
    .d     (~iso_en),
    .q     (iso_released)
  );

  assign iso_sync = ~iso_released;

  // switched reset
  always_ff @(posedge clk or negedge drain_rstn) begin
    if (!drain_rstn) begin
      release_chain <= 4'd0;
    end else if (!(power_good & iso_released)) begin
      release_chain <= 4'd0;
    end else begin
      release_chain <= {release_chain[2:0], 1'b1};
    end
  end

  assign sw_rstn = test_mode ? hresetn : release_chain[3];

  // open flag
  // The raw inputs clear it asynchronously, so the banks close at once when isolation rises or
  // power drops, ahead of the synchronizers.
  assign open_clear_n = test_mode ? hresetn : (drain_rstn & pwr_good_sw & ~iso_en);

  always_ff @(posedge clk or negedge open_clear_n) begin
    if (!open_clear_n) begin
      sw_open <= 1'b0;
    end else begin
      sw_open <= release_chain[3] & power_good & iso_released;
    end
  end

  // standby handshake
  always_ff @(posedge clk or negedge hresetn) begin
    if (!hresetn) begin
      sw_idle <= 1'b0;
    end else begin
      sw_idle <= close_sw & sw_quiet;
    end
  end

endmodule
