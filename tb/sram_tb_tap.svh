// TAP driver: inputs change on the falling edge of tck, tdo is taken on the rising edge

  localparam logic [3:0] IR_IDCODE      = 4'h1;
  localparam logic [3:0] IR_BIST_CMD    = 4'h2;
  localparam logic [3:0] IR_BIST_STATUS = 4'h3;
  localparam logic [3:0] IR_REPAIR      = 4'h4;
  localparam logic [3:0] IR_BYPASS      = 4'hF;

  realtime tap_update_time = 0;
  bit      tap_at_reset = 1;

  // after trstn the controller sits in Test-Logic-Reset, one step away from Run-Test/Idle
  always @(negedge trstn)
    tap_at_reset = 1;

  task automatic tap_leave_reset();
    bit unused;
    if (tap_at_reset) begin
      tap_step(0, 0, unused);
      tap_at_reset = 0;
    end
  endtask
  int      tap_commands = 0;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int cycles);
    bit unused;
    tap_at_reset = 0;
    for (int i = 0; i < cycles; i++)
      tap_step(0, 0, unused);
  endtask

  // five cycles with tms high reach Test-Logic-Reset from any state
  task automatic tap_reset_by_tms();
    bit unused;
    for (int i = 0; i < 5; i++)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_at_reset = 0;
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit out;
    tap_leave_reset();
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      if (tdo_en !== 1'b1)
        fail("tdo_en low while shifting the instruction register");
      captured[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("Capture-IR gave %b, its two low bits must be 01", captured));
  endtask

  // Returns at the falling edge of Update-DR, so a caller can act at a known offset from it.
  task automatic tap_shift_dr(input int bits, input logic [255:0] data_in, output logic [255:0] data_out);
    bit out;
    tap_leave_reset();
    data_out = '0;
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], out);
      if (tdo_en !== 1'b1)
        fail("tdo_en low while shifting a data register");
      data_out[i] = out;
    end
    tap_step(1, 0, out);
    @(negedge tck);
    tms = 0;
    tap_update_time = $realtime;
  endtask

  task automatic tap_read(input logic [3:0] code, input int bits, output logic [255:0] value);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    tap_shift_dr(bits, '0, value);
  endtask

  // one BIST command; the instruction register must already hold BIST_CMD
  task automatic tap_command(input logic [3:0] command);
    logic [255:0] unused;
    tap_shift_dr(4, {252'd0, command}, unused);
    tap_commands++;
  endtask

  task automatic tap_status(output logic [31:0] status);
    logic [255:0] value;
    tap_read(IR_BIST_STATUS, 32, value);
    status = value[31:0];
  endtask

  // fixed tms walk, bit 0 first
  task automatic tap_walk(input logic [15:0] tms_bits, input int steps);
    bit out;
    for (int i = 0; i < steps; i++)
      tap_step(tms_bits[i], 0, out);
  endtask

  // instruction shift with pauses
  // Capture-IR goes straight to Exit1-IR and Pause-IR before the shift, and Pause-IR comes again
  // before Update-IR.
  task automatic tap_shift_ir_paused(input logic [3:0] code, output logic [3:0] captured);
    bit out;
    tap_leave_reset();
    tap_walk(16'b0100_1011, 8);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      if (tdo_en !== 1'b1)
        fail("tdo_en low while shifting the instruction register");
      captured[i] = out;
    end
    tap_walk(16'b0110, 4);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("Capture-IR gave %b after a pause, its two low bits must be 01", captured));
  endtask

  // data shift with pauses
  // Pause-DR follows the first part bits and comes again before Update-DR. Returns at the falling
  // edge of Update-DR, as tap_shift_dr does.
  task automatic tap_shift_dr_paused(input int bits, input int part, input logic [255:0] data_in,
                                     output logic [255:0] data_out);
    bit out;
    tap_leave_reset();
    data_out = '0;
    tap_walk(16'b001, 3);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == part - 1 || i == bits - 1, data_in[i], out);
      if (tdo_en !== 1'b1)
        fail("tdo_en low while shifting a data register");
      data_out[i] = out;
      if (i == part - 1)
        tap_walk(16'b01000, 5);
    end
    tap_walk(16'b110, 3);
    @(negedge tck);
    tms = 0;
    tap_update_time = $realtime;
  endtask

  // update without a shift
  task automatic tap_capture_update();
    tap_leave_reset();
    tap_walk(16'b1101, 4);
    @(negedge tck);
    tms = 0;
    tap_update_time = $realtime;
  endtask
