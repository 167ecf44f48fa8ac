package tfu_stimulus_pkg;
  import tfu_pkg::*;
  import tfu_model_pkg::*;

  class tfu_stimulus;
    logic [31:0] random_state;
    logic [7:0] next_tag;
    tfu_model model;

    function new(tfu_model shared_model, logic [31:0] seed);
      model = shared_model;
      random_state = (seed == 0) ? 32'h2545_F491 : seed;
      next_tag = '0;
    endfunction

    function logic [31:0] next_random();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next_random() % 100) < percent;
    endfunction

    function request_t polyphase(int width, int height, int hphase, int vphase, int x0, int y0, int tex);
      next_tag++;
      return make_request(next_tag, MODE_POLYPHASE, width, height, hphase, vphase, x0, y0, tex);
    endfunction

    function request_t box(int width, int height, int x0, int y0, int tex,
                                     logic [7:0] left, logic [7:0] right, logic [7:0] top, logic [7:0] bottom);
      next_tag++;
      return make_request(next_tag, MODE_BOX, width, height, 0, 0, x0, y0, tex, left, right, top, bottom);
    endfunction

    function request_t weight_load();
      next_tag++;
      return make_request(next_tag, MODE_WEIGHT_LOAD, random_range(1, 16), random_range(1, 16), random_range(0, 63),
                          random_range(0, 63), random_range(-99, 99), random_range(-99, 99), random_range(0, 3),
                          random_code(), random_code(), random_code(), random_code());
    endfunction

    function request_t reserved();
      next_tag++;
      return make_request(next_tag, MODE_RESERVED, random_range(1, 16), random_range(1, 16), 0, 0,
                          random_range(-8, 8), random_range(-8, 8), random_range(0, 3));
    endfunction

    function int random_size();
      int pick;

      pick = random_range(0, 99);
      if (pick < 55) return random_range(1, 4);
      if (pick < 90) return random_range(5, 8);
      return random_range(9, 16);
    endfunction

    function logic [7:0] random_code();
      int pick;

      pick = random_range(0, 9);
      if (pick == 0) return 8'd0;
      if (pick == 1) return 8'd255;
      if (pick == 2) return 8'd128;
      return 8'(next_random());
    endfunction

    // Fields that the mode ignores carry random values
    function request_t random_request(bit allow_special);
      int pick;
      int width;
      int height;
      request_t request;

      pick = random_range(0, 99);
      width = random_size();
      height = random_size();
      if (allow_special && pick < 3) return reserved();
      if (allow_special && pick < 5) return weight_load();
      if (pick < 52) begin
        request = polyphase(width, height, random_range(0, 63), random_range(0, 63),
                            random_range(-40, 40), random_range(-20, 20), random_range(0, 3));
        request[REQ_COV_LEFT_LSB +: 32] = next_random();
        return request;
      end
      request = box(width, height, random_range(-40, 40), random_range(-20, 20), random_range(0, 3),
                    random_code(), random_code(), random_code(), random_code());
      request[REQ_HPHASE_LSB +: 12] = 12'(next_random());
      return request;
    endfunction

    function int random_tap();
      int pick;

      pick = random_range(0, 99);
      if (pick < 60) return random_range(-1500, 6000);
      if (pick < 70) return 0;
      if (pick < 75) return 32767;
      if (pick < 80) return -32768;
      return int'($signed(16'(next_random())));
    endfunction

    // Phase 62 sums below zero and phase 63 is all zero, so both give errors
    function void table_random();
      for (int phase = 0; phase < 64; phase++) begin
        for (int tap = 0; tap < 16; tap++) begin
          if (phase == 63) begin
            model.set_tap(0, phase, tap, 0);
            model.set_tap(1, phase, tap, 0);
          end else if (phase == 62) begin
            model.set_tap(0, phase, tap, -random_range(1, 9000));
            model.set_tap(1, phase, tap, random_range(1, 9000));
          end else begin
            model.set_tap(0, phase, tap, random_tap());
            model.set_tap(1, phase, tap, random_tap());
          end
        end
      end
    endfunction

  endclass

endpackage
