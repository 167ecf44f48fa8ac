// Scan shift bench: a flush pattern and a random pattern through every chain of a netlist.
module scan_shift_tb;

  // The generated include gives CHAINS, PORTS, LENGTH, PARITY, INDEX and the design
  `include "scan_design.svh"

  localparam int MAX_LENGTH = max_length();
  localparam int FLUSH_CYCLES = MAX_LENGTH + 64;
  localparam int RANDOM_CYCLES = 2 * MAX_LENGTH + 64;
  localparam int TOTAL = FLUSH_CYCLES + RANDOM_CYCLES;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  bit history [CHAINS][TOTAL + 1];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [31:0] random_state = 32'h6D2B_79F5;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    return longest;
  endfunction

  function automatic bit next_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[7];
  endfunction

  // DESIGN
  scan_design u_design (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  // SHIFT
  // The input of edge m is set at the falling edge before it, and scan_out is read
  // at the falling edge after it, where it holds the input of edge m - LENGTH + 1.
  initial begin
    int total_errors = 0;
    bit value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    for (int edge_index = 1; edge_index <= TOTAL; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index <= FLUSH_CYCLES) value = ((edge_index + chain) / 2) % 2;
        else value = next_bit();
        history[chain][edge_index] = value;
        scan_in[INDEX[chain]] = value;
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;

        source = edge_index - LENGTH[chain] + 1;
        if (source < 1) continue;
        compared[chain]++;
        if (scan_out[INDEX[chain]] !== (history[chain][source] ^ PARITY[chain])) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = edge_index;
          mismatches[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < RANDOM_CYCLES || mismatches[chain] != 0) total_errors++;
      $display("chain %2d: %5d flops, parity %0d, %5d bits compared, %5d wrong, first at shift %0d",
               INDEX[chain], LENGTH[chain], PARITY[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
    end
    if (total_errors == 0) $display("SCAN PASS: %0d chains", CHAINS);
    else begin
      $display("SCAN FAIL: %0d of %0d chains", total_errors, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
