package helike_bench_pkg;

  typedef logic [31:0] attributes_t [8][8];

  typedef struct packed {
    logic         first;
    logic         last;
    logic [7:0]   mask;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic        first;
    logic [31:0] data;
  } word_t;

  class beat_queue;
    beat_t beats [$];

    function void push(logic first, logic last, logic [7:0] mask, logic [255:0] data);
      beat_t beat;
      beat.first = first;
      beat.last = last;
      beat.mask = mask;
      beat.data = data;
      beats.push_back(beat);
    endfunction

    function void push_group(logic [31:0] attributes [8][8], logic [7:0] mask);
      logic [255:0] data;
      for (int k = 0; k < 8; k++) begin
        for (int p = 0; p < 8; p++)
          data[32 * p +: 32] = attributes[p][k];
        push(k == 0, k == 7, mask, data);
      end
    endfunction

    function int size();
      return beats.size();
    endfunction
  endclass

  class word_queue;
    word_t words [$];

    function void push(logic first, logic [31:0] data);
      word_t word;
      word.first = first;
      word.data = data;
      words.push_back(word);
    endfunction

    function int size();
      return words.size();
    endfunction
  endclass

  class stimulus;
    static function logic [15:0] special_half();
      logic [15:0] specials [16] = '{16'h7E00, 16'h7C01, 16'hFE00, 16'h7C00, 16'hFC00, 16'h0000, 16'h8000,
                                     16'h0001, 16'h83FF, 16'h0200, 16'h7BFF, 16'hFBFF, 16'h3C00, 16'h3800,
                                     16'h0400, 16'h5BF8};
      return specials[$urandom_range(15)];
    endfunction

    static function logic [15:0] moderate_half();
      return {1'($urandom_range(3) == 0), 5'($urandom_range(17, 10)), 10'($urandom)};
    endfunction

    static function logic [31:0] random_word(int fp16_percent, int special_percent);
      logic [15:0] low;
      logic [15:0] high;
      if ($urandom_range(99) >= fp16_percent)
        return $urandom;
      low = $urandom_range(99) < special_percent ? special_half() : moderate_half();
      high = $urandom_range(99) < special_percent ? special_half() : moderate_half();
      return {high, low};
    endfunction

    static function void random_attributes(output attributes_t attributes, input int fp16_percent,
                                           input int special_percent);
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < 8; k++)
          attributes[p][k] = random_word(fp16_percent, special_percent);
    endfunction

    static function logic [7:0] random_mask();
      case ($urandom_range(5))
        0: return 8'h00;
        1: return $urandom;
        default: return 8'hFF;
      endcase
    endfunction

    static function logic [31:0] random_float();
      logic [31:0] specials [10] = '{32'h7FC0_0000, 32'h7F80_0000, 32'hFF80_0000, 32'h8000_0000, 32'h0000_0000,
                                     32'h0000_0001, 32'h807F_FFFF, 32'h7F7F_FFFF, 32'h3F80_0000, 32'hBF00_0000};
      if ($urandom_range(9) == 0)
        return specials[$urandom_range(9)];
      return {1'($urandom_range(4) == 0), 8'($urandom_range(130, 118)), 23'($urandom)};
    endfunction

    static function logic [31:0] header(logic [2:0] target, bit broadcast, int kind, int index);
      return {target, broadcast, 4'(kind), 2'b0, 6'(index), 16'h0};
    endfunction

    static function logic [31:0] stage_word(int color_op, int color_arg1, int color_arg2, int color_factor,
                                               int alpha_op, int alpha_arg1, int alpha_arg2, int alpha_factor,
                                               int constant);
      return {6'(constant), 2'(alpha_factor), 2'(alpha_arg2), 2'(alpha_arg1), 1'b0, 3'(alpha_op), 6'b0,
              2'(color_factor), 2'(color_arg2), 2'(color_arg1), 1'b0, 3'(color_op)};
    endfunction

    static function logic [31:0] control_word(int texture0, bit texture0_fp16, int diffuse, bit diffuse_fp16,
                                                 int texture1, bit texture1_fp16, int fog, bit fog_fp16,
                                                 int output_format, bit fog_enable, int alpha_func);
      return {5'b0, 3'(alpha_func), 3'b0, fog_enable, 2'b0, 2'(output_format), fog_fp16, 3'(fog), texture1_fp16,
              3'(texture1), diffuse_fp16, 3'(diffuse), texture0_fp16, 3'(texture0)};
    endfunction
  endclass

endpackage
