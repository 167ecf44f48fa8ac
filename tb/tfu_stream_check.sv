module tfu_stream_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_enable,
  input  logic [2:0]  stream,
  input  logic        valid,
  input  logic        ready,
  input  logic [71:0] data
);

  logic previous_valid = 0;
  logic previous_ready = 0;
  logic [71:0] previous_data = '0;
  bit have_previous = 0;
  bit seen_transfer = 0;
  longint cycle = 0;
  int errors = 0;
  string first_error = "";

  function automatic string stream_name();
    case (stream)
      3'd0: return "creq0";
      3'd1: return "creq1";
      3'd2: return "creq2";
      3'd3: return "creq3";
      default: return "sres";
    endcase
  endfunction

  function automatic void fail(string message);
    errors++;
    if (first_error == "") first_error = message;
    $display("BENCH FAIL: %s: cycle %0d: %s", stream_name(), cycle, message);
    $error("%s: %s", stream_name(), message);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1 || !check_enable) begin
      have_previous = 0;
      seen_transfer = 0;
    end else begin
      if ($isunknown(valid)) begin
        fail("valid unknown");
      end else if (valid && $isunknown(data)) begin
        fail($sformatf("data unknown while valid (%h)", data));
      end
      if (have_previous) begin
        if (previous_valid && !previous_ready) begin
          if (valid !== 1'b1) begin
            fail("valid dropped before ready");
          end else if (data !== previous_data) begin
            fail($sformatf("data changed from %h to %h before ready", previous_data, data));
          end
        end
        if (seen_transfer && data !== previous_data && !(valid === 1'b1 && (!previous_valid || previous_ready))) begin
          fail($sformatf("data changed from %h to %h without a new transfer", previous_data, data));
        end
      end
      if (valid === 1'b1 && ready === 1'b1) begin
        seen_transfer = 1;
      end
      have_previous = 1;
    end
    previous_valid = valid;
    previous_ready = ready;
    previous_data = data;
  end

endmodule
