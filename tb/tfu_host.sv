module tfu_host (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        check_enable,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  typedef enum int { HOST_IDLE, HOST_WAIT_ACK, HOST_WAIT_DROP } host_state_t;

  host_state_t state = HOST_IDLE;
  bit start = 0;
  bit done = 0;
  bit aborted = 0;
  bit command_write = 0;
  logic [15:0] command_addr = '0;
  logic [31:0] command_data = '0;
  logic [31:0] read_data = '0;
  int wait_cycles = 0;
  longint cycle = 0;
  longint ack_rise_cycle = 0;
  int errors = 0;
  string first_error = "";

  // Protocol history
  logic previous_req = 0;
  logic previous_ack = 0;
  logic [31:0] previous_rdata = '0;
  bit have_previous = 0;
  bit seen_ack = 0;
  int reset_edges = 0;

  function automatic void fail(string message);
    errors++;
    if (first_error == "") first_error = message;
    $display("BENCH FAIL: host: cfg cycle %0d: %s", cycle, message);
    $error("host: %s", message);
  endfunction

  // Returns 1 when the access finished, 0 when cfg_rst_n cut it off
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output bit completed);
    while (start || state != HOST_IDLE) @(posedge cfg_clk);
    command_write = write;
    command_addr = addr;
    command_data = data;
    done = 0;
    aborted = 0;
    start = 1;
    wait (done);
    rdata = read_data;
    completed = !aborted;
  endtask

  task automatic wait_started();
    while (start) @(posedge cfg_clk);
  endtask

  initial begin
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  // HANDSHAKE
  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_req <= 0;
      start = 0;
      if (state != HOST_IDLE || start) begin
        aborted = 1;
        done = 1;
      end
      state = HOST_IDLE;
    end else begin
      case (state)
        HOST_IDLE: begin
          if (start) begin
            start = 0;
            cfg_req <= 1;
            cfg_we <= command_write;
            cfg_addr <= command_addr;
            cfg_wdata <= command_data;
            wait_cycles = 0;
            state = HOST_WAIT_ACK;
          end
        end
        HOST_WAIT_ACK: begin
          wait_cycles++;
          if (cfg_ack === 1'b1) begin
            read_data = cfg_rdata;
            cfg_req <= 0;
            wait_cycles = 0;
            state = HOST_WAIT_DROP;
          end else if (wait_cycles > 400) begin
            fail($sformatf("no cfg_ack for access to %h", command_addr));
            wait_cycles = 0;
          end
        end
        HOST_WAIT_DROP: begin
          wait_cycles++;
          if (cfg_ack === 1'b0) begin
            done = 1;
            state = HOST_IDLE;
          end else if (wait_cycles > 400) begin
            fail($sformatf("cfg_ack stays high after access to %h", command_addr));
            wait_cycles = 0;
          end
        end
      endcase
    end
  end

  // PROTOCOL CHECKS
  always @(posedge cfg_clk) begin
    cycle++;
    if (cfg_rst_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges >= 3 && cfg_ack !== 1'b0) begin
        fail($sformatf("cfg_ack is %b at cfg_clk edge %0d of cfg_rst_n", cfg_ack, reset_edges));
      end
      have_previous = 0;
      seen_ack = 0;
    end else begin
      reset_edges = 0;
      if (check_enable) begin
        if ($isunknown(cfg_ack)) begin
          fail("cfg_ack unknown");
        end
        if (have_previous) begin
          if (cfg_ack === 1'b1 && previous_ack === 1'b0 && !previous_req) begin
            fail("cfg_ack rose without cfg_req");
          end
          if (cfg_ack === 1'b0 && previous_ack === 1'b1 && previous_req) begin
            fail("cfg_ack fell while cfg_req was high");
          end
          if (seen_ack && cfg_rdata !== previous_rdata && !(cfg_ack === 1'b1 && previous_ack === 1'b0)) begin
            fail($sformatf("cfg_rdata changed from %h to %h outside the cycle where cfg_ack rises", previous_rdata, cfg_rdata));
          end
        end
        if (cfg_ack === 1'b1 && previous_ack !== 1'b1) begin
          ack_rise_cycle = cycle;
        end
        if (cfg_ack === 1'b1) begin
          seen_ack = 1;
        end
        have_previous = 1;
      end
    end
    previous_req = cfg_req;
    previous_ack = cfg_ack;
    previous_rdata = cfg_rdata;
  end

endmodule
