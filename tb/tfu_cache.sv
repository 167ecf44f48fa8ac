module tfu_cache
  import tfu_pkg::*;
  import tfu_model_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         check_enable,
  input  logic [PORTS-1:0]             creq_valid,
  output logic [PORTS-1:0]             creq_ready,
  input  logic [PORTS-1:0][ADDR_W-1:0] creq_addr,
  input  logic [PORTS-1:0][CTAG_W-1:0] creq_tag,
  output logic [PORTS-1:0]             cret_valid,
  input  logic [PORTS-1:0]             cret_ready,
  output logic [PORTS-1:0][CDATA_W-1:0] cret_data,
  output logic [PORTS-1:0][CTAG_W-1:0] cret_tag
);

  typedef struct {
    pair_addr_t           addr;
    logic [CTAG_W-1:0]    tag;
    logic [CDATA_W-1:0]   data;
    longint               due;
  } entry_t;

  tfu_model model;

  // SETTINGS
  int latency_min = 25;
  int latency_max = 25;
  bit reorder = 0;
  int request_ready_percent = 100;
  int return_valid_percent = 100;
  logic [31:0] random_state = 32'h1234_5678;

  // STATE
  longint cycle = 0;
  entry_t pending [PORTS][$];
  entry_t current [PORTS];
  bit presenting [PORTS];
  int texel_expected [pair_addr_t];
  int weight_expected [256];
  pair_addr_t weight_addr [256];
  bit tag_busy [512];
  longint last_texel_return = 0;
  longint texel_requests = 0;
  longint texel_returns = 0;
  longint weight_requests = 0;
  int hold_next = 0;                                  // extra latency of the next texel request
  int hold_lane = 0;                                  // for this lane
  int hold_slot = -1;                                 // and this FIFO slot, or any slot if negative
  logic [LANES-1:0] held_lanes = '0;                  // texel returns of these lanes wait
  int lane_of_pair [pair_addr_t];                     // lane in the tag of the last request for a pair
  longint lane_requests [LANES];
  int errors = 0;
  string first_error = "";

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (first_error == "") first_error = message;
    $display("BENCH FAIL: cache: cycle %0d: %s", cycle, message);
    $error("cache: %s", message);
  endfunction

  function automatic void attach(tfu_model shared_model, logic [31:0] seed);
    model = shared_model;
    random_state = (seed == 0) ? 32'h1234_5678 : seed;
  endfunction

  function automatic void set_timing(int minimum, int maximum, bit shuffle, int ready_percent, int valid_percent);
    latency_min = minimum;
    latency_max = maximum;
    reorder = shuffle;
    request_ready_percent = ready_percent;
    return_valid_percent = valid_percent;
  endfunction

  function automatic void expect_texels(ref pair_addr_t addrs[$]);
    foreach (addrs[index]) begin
      if (texel_expected.exists(addrs[index])) texel_expected[addrs[index]]++;
      else texel_expected[addrs[index]] = 1;
    end
  endfunction

  function automatic void expect_weight_load(pair_addr_t base);
    for (int index = 0; index < 256; index++) begin
      weight_expected[index]++;
      weight_addr[index] = base + 31'(index);
    end
  endfunction

  function automatic void flush();
    for (int port = 0; port < PORTS; port++) begin
      pending[port].delete();
      presenting[port] = 0;
    end
    texel_expected.delete();
    for (int index = 0; index < 256; index++) weight_expected[index] = 0;
    for (int index = 0; index < 512; index++) tag_busy[index] = 0;
  endfunction

  function automatic int outstanding();
    int count;

    count = texel_expected.num();
    for (int index = 0; index < 256; index++) count += weight_expected[index];
    for (int port = 0; port < PORTS; port++) count += pending[port].size() + int'(presenting[port]);
    return count;
  endfunction

  function automatic void accept_request(int port, pair_addr_t addr, logic [CTAG_W-1:0] tag);
    entry_t entry;
    int index;

    if ($isunknown({addr, tag})) begin
      fail($sformatf("port %0d request with unknown address or tag", port));
      return;
    end
    if (addr[1:0] != 2'(port)) begin
      fail($sformatf("port %0d request for address %h of port %0d", port, addr, addr[1:0]));
    end
    if (tag_busy[tag]) begin
      fail($sformatf("port %0d request tag %h already outstanding (address %h)", port, tag, addr));
    end
    if (tag[8]) begin
      index = int'(tag[7:0]);
      weight_requests++;
      if (weight_expected[index] == 0) begin
        fail($sformatf("port %0d weight request %0d not expected (address %h)", port, index, addr));
      end else begin
        weight_expected[index]--;
        if (addr != weight_addr[index]) begin
          fail($sformatf("port %0d weight word %0d fetched from %h, expected %h", port, index, addr, weight_addr[index]));
        end
      end
    end else begin
      texel_requests++;
      lane_of_pair[addr] = int'(tag[7:6]);
      lane_requests[tag[7:6]]++;
      if (!texel_expected.exists(addr)) begin
        fail($sformatf("port %0d texel pair %h not expected or fetched twice (tag %h)", port, addr, tag));
      end else begin
        texel_expected[addr]--;
        if (texel_expected[addr] == 0) texel_expected.delete(addr);
      end
    end
    tag_busy[tag] = 1;
    entry.addr = addr;
    entry.tag = tag;
    entry.data = model.read_pair(addr);
    entry.due = cycle + longint'(latency_min);
    if (latency_max > latency_min) begin
      entry.due += longint'(next_random() % (latency_max - latency_min + 1));
    end
    if (!tag[8] && hold_next > 0 && int'(tag[7:6]) == hold_lane && (hold_slot < 0 || int'(tag[5:0]) == hold_slot)) begin
      entry.due += longint'(hold_next);
      hold_next = 0;
      hold_slot = -1;
    end
    pending[port].push_back(entry);
  endfunction

  function automatic void choose_return(int port);
    int candidates [$];

    for (int index = 0; index < pending[port].size(); index++) begin
      if (pending[port][index].due <= cycle
          && !(!pending[port][index].tag[8] && held_lanes[pending[port][index].tag[7:6]])) begin
        candidates.push_back(index);
        if (!reorder) break;
      end
    end
    if (candidates.size() == 0 || !chance(return_valid_percent)) begin
      presenting[port] = 0;
      return;
    end
    begin
      int pick;

      pick = reorder ? candidates[next_random() % candidates.size()] : candidates[0];
      current[port] = pending[port][pick];
      pending[port].delete(pick);
      presenting[port] = 1;
    end
  endfunction

  initial begin
    creq_ready = '0;
    cret_valid = '0;
    cret_data = '0;
    cret_tag = '0;
    flush();
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      flush();
      cret_valid <= '0;
      creq_ready <= '1;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        // Returns
        if (check_enable && $isunknown(cret_ready[port])) begin
          fail($sformatf("cret%0d_ready unknown", port));
        end
        if (cret_valid[port] && cret_ready[port] === 1'b1) begin
          tag_busy[current[port].tag] = 0;
          if (!current[port].tag[8]) begin
            last_texel_return = cycle;
            texel_returns++;
          end
          presenting[port] = 0;
        end

        // Requests
        if (check_enable && $isunknown(creq_valid[port])) begin
          fail($sformatf("creq%0d_valid unknown", port));
        end
        if (creq_valid[port] === 1'b1 && creq_ready[port]) begin
          accept_request(port, creq_addr[port], creq_tag[port]);
        end

        if (!presenting[port]) begin
          choose_return(port);
        end
        cret_valid[port] <= presenting[port];
        if (presenting[port]) begin
          cret_data[port] <= current[port].data;
          cret_tag[port] <= current[port].tag;
        end
        creq_ready[port] <= chance(request_ready_percent);
      end
    end
  end

endmodule
