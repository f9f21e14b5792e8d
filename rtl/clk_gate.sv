// Clock gate

module clk_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic en_q;

  // Register the enable beside the gate. Reset opens the gate, so gated registers see the reset.
  always_ff @(posedge clk) begin
    en_q <= enable | rst;
  end

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (en_q),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
