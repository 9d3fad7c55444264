// Port front-end, drain and write buffer, with the reset assertion registered on hclk
module reset_block(hclk, hresetn, iso_en, test_mode, scan_en, request, alive, ready, data_out, error);
  input hclk;
  input hresetn;
  input iso_en;
  input test_mode;
  input scan_en;
  input request;
  input alive;
  output ready;
  output data_out;
  output error;
  wire high;
  wire reset_copy;
  wire count_clear_n;
  wire count_q;
  wire count_low;
  wire drain_q;
  wire drain_rstn;
  wire front_q;
  wire take;
  wire buffer_q;
  wire iso_n;
  wire alive_clamped;
  wire alive_sample;

  sg13g2_tiehi u_tie (
    .L_HI(high)
  );
  sg13g2_dfrbpq_1 \u_reset.reset_copy  (
    .Q(reset_copy),
    .CLK(hclk),
    .D(hresetn),
    .RESET_B(high)
  );

  // drain counter, cleared while the copy of hresetn is high
  sg13g2_inv_1 u_count_clear (
    .Y(count_clear_n),
    .A(reset_copy)
  );
  sg13g2_dfrbpq_1 \u_reset.count  (
    .Q(count_q),
    .CLK(hclk),
    .D(high),
    .RESET_B(count_clear_n)
  );
  sg13g2_inv_1 u_count_low (
    .Y(count_low),
    .A(count_q)
  );
  sg13g2_dfrbpq_1 \u_reset.drain  (
    .Q(drain_q),
    .CLK(hclk),
    .D(count_low),
    .RESET_B(high)
  );
  sg13g2_mux2_1 u_drain_mux (
    .X(drain_rstn),
    .A0(drain_q),
    .A1(hresetn),
    .S(test_mode)
  );

  // front-end and write buffer
  sg13g2_dfrbpq_1 \u_port.front  (
    .Q(front_q),
    .CLK(hclk),
    .D(request),
    .RESET_B(reset_copy)
  );
  sg13g2_dfrbpq_1 \u_port.hreadyout  (
    .Q(ready),
    .CLK(hclk),
    .D(request),
    .RESET_B(hresetn)
  );
  sg13g2_and2_1 u_take (
    .X(take),
    .A(front_q),
    .B(request)
  );
  sg13g2_sdfrbpq_1 \u_port.buffer  (
    .Q(buffer_q),
    .CLK(hclk),
    .D(take),
    .RESET_B(drain_rstn),
    .SCD(front_q),
    .SCE(scan_en)
  );

  // isolation clamp
  sg13g2_inv_1 u_iso_n (
    .Y(iso_n),
    .A(iso_en)
  );
  sg13g2_and2_1 \g_clamp[0].u_clamp.u_cell  (
    .X(data_out),
    .A(buffer_q),
    .B(iso_n)
  );

  // alive flag of the switched side, sampled by one register
  sg13g2_and2_1 \g_clamp[1].u_clamp.u_cell  (
    .X(alive_clamped),
    .A(alive),
    .B(iso_n)
  );
  sg13g2_dfrbpq_1 \u_port.alive_sample  (
    .Q(alive_sample),
    .CLK(hclk),
    .D(alive_clamped),
    .RESET_B(high)
  );
  sg13g2_inv_1 u_error (
    .Y(error),
    .A(alive_sample)
  );
endmodule
