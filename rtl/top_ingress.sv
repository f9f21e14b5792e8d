// Ingress registers of one channel

module top_ingress (
  input  logic        clk,
  input  logic [95:0] ing_data,
  input  logic        ing_sysref,
  output logic [95:0] live,
  output logic        sysref
);

  // Capture the word and its sysref flag in cycle 0
  always_ff @(posedge clk) begin
    live <= ing_data;
    sysref <= ing_sysref;
  end

endmodule
