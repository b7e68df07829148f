// Formal model of the kit's integrated clock gate, a latch open while the clock is low and an AND.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_open;
  logic enable_latch;

  assign enable_open = ENA | SE;

  always_latch begin
    if (!CLK) begin
      enable_latch = enable_open;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
