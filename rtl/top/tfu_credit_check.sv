// FIFO credit check of one walker step.
module tfu_credit_check (
  input  logic [6:0] free_credits,
  input  logic [2:0] step_pairs,                      // 1 to 4
  output logic       issue,
  output logic [2:0] pairs                            // issued pairs, trimmed to the credits
);

  assign issue = free_credits != 7'd0;
  assign pairs = (free_credits < 7'(step_pairs)) ? free_credits[2:0] : step_pairs;

endmodule
