// The RTL's kit cells for a build that reads no cell library
module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  logic state;

  always_ff @(posedge CLK)
    state <= D;

  assign QN = ~state;

endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;

endmodule
