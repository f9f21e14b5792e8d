// Boundary registers of one channel

module top_boundary (
  input  logic        clk,
  input  logic [95:0] live,
  input  logic [95:0] reference,
  input  logic        sysref,
  output logic [95:0] smp_live,
  output logic [95:0] smp_ref,
  output logic        smp_sysref
);

  // Register the partition's sample inputs in cycle 1
  always_ff @(posedge clk) begin
    smp_live <= live;
    smp_ref <= reference;
    smp_sysref <= sysref;
  end

endmodule
