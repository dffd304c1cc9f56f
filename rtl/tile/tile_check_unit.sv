// Defect and time-like flag of one check

module tile_check_unit (
  input  logic clk,
  input  logic syndrome,
  input  logic previous_syndrome,
  input  logic unclaimed,
  output logic remaining,
  output logic time_like
);

  logic defect;

  assign defect = syndrome ^ previous_syndrome;
  assign remaining = defect & ~unclaimed;

  always_ff @(posedge clk) begin
    time_like <= defect & unclaimed;
  end

endmodule
