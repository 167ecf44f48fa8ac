// Counts the cycles in which each register of a group loads or is reset.
module power_duty #(
  parameter string GROUP = "",
  parameter int    BITS = 1,                      // flops behind each enable
  parameter int    COUNT = 1
) (
  input logic             clk,
  input logic [COUNT-1:0] load
);

  string  path;
  longint cycles = 0;
  longint loads [COUNT];

  initial begin
    path = $sformatf("%m");
    foreach (loads[index]) loads[index] = 0;
  end

  always @(posedge clk) begin
    cycles++;
    for (int index = 0; index < COUNT; index++) begin
      if (load[index]) loads[index]++;
    end
  end

  final begin
    for (int index = 0; index < COUNT; index++) begin
      $display("DUTY %s %s %0d %0d %0d %0d", path, GROUP, index, BITS, loads[index], cycles);
    end
  end

endmodule
