// Rounding of Q20.16 channels to 16-bit integers, half away from zero, with saturation.
module tfu_round
  import tfu_pkg::*;
(
  input  logic signed [NORM_W-1:0]     norm [4],
  output logic signed [CHANNEL_W-1:0]  channel [4]
);

  localparam int CHANNELS = 4;
  localparam int WHOLE_W = NORM_W - NORM_FRAC;
  localparam logic signed [WHOLE_W:0] OUT_MAX = (WHOLE_W + 1)'(2 ** (CHANNEL_W - 1) - 1);
  localparam logic signed [WHOLE_W:0] OUT_MIN = -(WHOLE_W + 1)'(2 ** (CHANNEL_W - 1));

  always_comb begin
    for (int index = 0; index < CHANNELS; index++) begin
      logic signed [WHOLE_W-1:0] whole;
      logic                      guard;
      logic                      sticky;
      logic                      round_up;
      logic signed [WHOLE_W:0]   rounded;
      whole = norm[index][NORM_W-1:NORM_FRAC];
      guard = norm[index][NORM_FRAC-1];
      sticky = |norm[index][NORM_FRAC-2:0];

      // A tie rounds up only for a positive value, half away from zero
      round_up = guard && (sticky || !norm[index][NORM_W-1]);

      rounded = (WHOLE_W + 1)'(whole) + (WHOLE_W + 1)'(round_up);
      if (rounded > OUT_MAX) begin
        channel[index] = OUT_MAX[CHANNEL_W-1:0];
      end else if (rounded < OUT_MIN) begin
        channel[index] = OUT_MIN[CHANNEL_W-1:0];
      end else begin
        channel[index] = rounded[CHANNEL_W-1:0];
      end
    end
  end

endmodule
