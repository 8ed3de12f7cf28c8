// Behavioural model of the kit's integrated clock-gate cell
//
// The enable latch is open while CLK is low and holds ENA | SE while CLK is high,
// so GCLK only carries whole high phases of CLK.
module ICGx1_ASAP7_75t_R (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
