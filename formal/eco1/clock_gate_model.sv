// Formal model of the kit's ICGx1 clock gate

// The kit's cell is a latch that is open while CLK is low, on ENA or SE, followed by an AND
// with CLK. We model that function as it stands, without the timing checks, so that sby
// with multiclock sees the same gated edges as the cell.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
