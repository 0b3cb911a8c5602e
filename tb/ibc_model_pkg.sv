// Search reference model and bench objects
package ibc_model_pkg;

  localparam int LANES = 8;
  localparam int DX_MIN = -48;
  localparam int DX_MAX = -1;
  localparam int TEXT_DY_MIN = -(2 * LANES - 8);
  localparam int TEXT_DY_MAX = 7;
  localparam int GRAPHICS_DY_MIN = -4;
  localparam int GRAPHICS_DY_MAX = 3;
  localparam int NEVER = 32'h3fff_ffff;

  typedef byte unsigned luma_block_t[64];
  typedef int unsigned color_block_t[64];

  typedef struct {
    int frame;
    int ctu_x;
    int ctu_y;
    int index;
  } block_pos_t;

  // z-scan order
  function automatic int block_column(int index);
    return {index[4], index[2], index[0]};
  endfunction

  function automatic int block_row(int index);
    return {index[5], index[3], index[1]};
  endfunction

  function automatic int z_index(int column, int row);
    return {row[2], column[2], row[1], column[1], row[0], column[0]};
  endfunction

  function automatic int pos_x(block_pos_t pos);
    return 64 * pos.ctu_x + 8 * block_column(pos.index);
  endfunction

  function automatic int pos_y(block_pos_t pos);
    return 64 * pos.ctu_y + 8 * block_row(pos.index);
  endfunction

  function automatic string pos_text(block_pos_t pos);
    return $sformatf("frame %0d CTU (%0d,%0d) block %0d at (%0d,%0d)", pos.frame, pos.ctu_x, pos.ctu_y,
                     pos.index, pos_x(pos), pos_y(pos));
  endfunction

  function automatic string choose(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  // result word
  function automatic logic [31:0] result_word(bit found, bit text, int dx, int dy, int sad);
    logic [31:0] word;
    word = '0;
    word[31] = found;
    word[30] = text;
    if (found) begin
      word[29:16] = 14'(sad);
      word[15:8] = 8'(dy);
      word[7:0] = 8'(dx);
    end
    return word;
  endfunction

  function automatic string result_text(logic [31:0] word);
    if (!word[31])
      return $sformatf("%08h (not found, %s)", word, choose(word[30], "text", "graphics"));
    return $sformatf("%08h (dx %0d, dy %0d, SAD %0d, %s)", word, $signed(word[7:0]), $signed(word[15:8]),
                     word[29:16], choose(word[30], "text", "graphics"));
  endfunction

  function automatic bit is_text(input color_block_t colors);
    int unsigned palette[$];
    foreach (colors[i]) begin
      bit known = 0;
      foreach (palette[k]) if (palette[k] == (colors[i] & 32'h00ff_ffff)) known = 1;
      if (!known) palette.push_back(colors[i] & 32'h00ff_ffff);
    end
    return palette.size() <= 8;
  endfunction

  // xorshift generator, so that runs repeat on every simulator
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction
  endclass

  // position of each block of one stream in coding order
  class block_walker;
    int frame;
    int ctu_x;
    int ctu_y;
    int index;
    int width;
    int height;
    int start_row;
    bit started;

    function new();
      clear();
    endfunction

    function void clear();
      frame = 0;
      ctu_x = 0;
      ctu_y = 0;
      index = 0;
      started = 0;
    endfunction

    function bit in_frame(int row, int block);
      return 8 * row + block_row(block) < height;
    endfunction

    function void frame_start(int cfg_width, int cfg_height, int cfg_start);
      frame++;
      width = cfg_width;
      height = cfg_height;
      start_row = cfg_start;
      ctu_x = 0;
      ctu_y = start_row;
      index = 0;
      started = 1;
    endfunction

    // next block, sampling the frame registers at a frame start
    function block_pos_t step(bit sof, int cfg_width, int cfg_height, int cfg_start);
      block_pos_t pos;
      if (sof || !started) begin
        frame_start(cfg_width, cfg_height, cfg_start);
      end else begin
        bit wrapped = 0;
        do begin
          index++;
          if (index == 64) begin
            index = 0;
            ctu_x++;
            if (ctu_x == width) begin
              ctu_x = 0;
              ctu_y++;
              if (8 * ctu_y >= height) begin
                frame_start(cfg_width, cfg_height, cfg_start);
                wrapped = 1;
              end
            end
          end
        end while (!wrapped && !in_frame(ctu_y, index));
      end
      pos.frame = frame;
      pos.ctu_x = ctu_x;
      pos.ctu_y = ctu_y;
      pos.index = index;
      return pos;
    endfunction
  endclass

  // bit-exact search of one source block over the reconstructed stream
  class search_reference;
    luma_block_t rec_luma[$];
    block_pos_t rec_pos[$];
    int rec_evict[$];
    int position_index[longint];
    int first_visible;

    bit tag_valid[2];
    int tag_frame[2];
    int tag_x[2];
    int tag_y[2];
    int slot_even[$];
    int slot_odd[$];

    // window of the last evaluation: left CTU then current CTU
    byte unsigned window[64][128];
    int block_need[8][16];
    int block_evict[8][16];
    int source_rows[8];
    int source_cols[8];
    luma_block_t source_luma;
    bit source_text;

    int cand_dx[$];
    int cand_dy[$];
    int cand_x[$];
    int cand_y[$];
    int cand_score[$];
    int cand_need[$];
    int cand_evict[$];
    int cand_sad[$];

    function new();
      clear();
    endfunction

    function void clear();
      rec_luma.delete();
      rec_pos.delete();
      rec_evict.delete();
      position_index.delete();
      first_visible = 0;
      tag_valid[0] = 0;
      tag_valid[1] = 0;
      slot_even.delete();
      slot_odd.delete();
    endfunction

    function longint key(int frame, int ctu_x, int ctu_y, int index);
      return (longint'(frame) << 32) | (longint'(ctu_x & 8'hff) << 16) | (longint'(ctu_y & 8'hff) << 8)
             | longint'(index);
    endfunction

    function int count();
      return rec_luma.size();
    endfunction

    // a memory test clears the map, so earlier blocks are never seen again
    function void memory_test_done();
      first_visible = rec_luma.size();
    endfunction

    // a block whose CTU differs from its slot's tag retags the slot
    function int add(block_pos_t pos, input luma_block_t luma);
      int number = rec_luma.size();
      int slot = pos.ctu_x % 2;
      bit same;
      rec_luma.push_back(luma);
      rec_pos.push_back(pos);
      rec_evict.push_back(NEVER);
      same = tag_valid[slot] && tag_frame[slot] == pos.frame && tag_x[slot] == pos.ctu_x
             && tag_y[slot] == pos.ctu_y;
      if (!same) begin
        if (slot == 0) begin
          foreach (slot_even[i]) if (rec_evict[slot_even[i]] == NEVER) rec_evict[slot_even[i]] = number;
          slot_even.delete();
        end else begin
          foreach (slot_odd[i]) if (rec_evict[slot_odd[i]] == NEVER) rec_evict[slot_odd[i]] = number;
          slot_odd.delete();
        end
        tag_valid[slot] = 1;
        tag_frame[slot] = pos.frame;
        tag_x[slot] = pos.ctu_x;
        tag_y[slot] = pos.ctu_y;
      end
      if (slot == 0) slot_even.push_back(number);
      else slot_odd.push_back(number);
      position_index[key(pos.frame, pos.ctu_x, pos.ctu_y, pos.index)] = number;
      return number;
    endfunction

    // scores of every candidate that some prefix of the stream can make valid
    function void evaluate(block_pos_t pos, input color_block_t colors, input int barrier);
      int x0 = pos_x(pos);
      int y0 = pos_y(pos);
      int left = 64 * (pos.ctu_x - 1);
      int top = 64 * pos.ctu_y;
      int dy_min;
      int dy_max;

      // Keep these loops rolled, because unrolled they grow Verilator's C++ by megabytes.
      // gather the window
      /*verilator unroll_disable*/
      for (int by = 0; by < 8; by++) begin
        for (int bx = 0; bx < 16; bx++) begin
          int ctu = bx < 8 ? pos.ctu_x - 1 : pos.ctu_x;
          longint where = key(pos.frame, ctu, pos.ctu_y, z_index(bx % 8, by));
          block_need[by][bx] = NEVER;
          block_evict[by][bx] = NEVER;
          if (ctu >= 0 && position_index.exists(where)) begin
            int number = position_index[where];
            if (number >= barrier) begin
              block_need[by][bx] = number + 1;
              block_evict[by][bx] = rec_evict[number];
              for (int i = 0; i < 8; i++)
                for (int j = 0; j < 8; j++)
                  window[8 * by + i][8 * bx + j] = rec_luma[number][8 * i + j];
            end
          end
        end
      end

      // source signature and class
      foreach (source_luma[i]) source_luma[i] = colors[i][7:0];
      for (int i = 0; i < 8; i++) begin
        int row_sum = 0;
        int col_sum = 0;
        for (int j = 0; j < 8; j++) begin
          row_sum += source_luma[8 * i + j];
          col_sum += source_luma[8 * j + i];
        end
        source_rows[i] = (row_sum + 4) >> 3;
        source_cols[i] = (col_sum + 4) >> 3;
      end
      source_text = is_text(colors);
      dy_min = source_text ? TEXT_DY_MIN : GRAPHICS_DY_MIN;
      dy_max = source_text ? TEXT_DY_MAX : GRAPHICS_DY_MAX;

      cand_dx.delete();
      cand_dy.delete();
      cand_x.delete();
      cand_y.delete();
      cand_score.delete();
      cand_need.delete();
      cand_evict.delete();
      cand_sad.delete();

      // candidates in scan order
      for (int dy = dy_min; dy <= dy_max; dy++) begin
        for (int dx = DX_MIN; dx <= DX_MAX; dx++) begin
          int x = x0 + dx;
          int y = y0 + dy;
          int wx;
          int wy;
          int need = 0;
          int evict = NEVER;
          int score = 0;
          if (y < top || y + 7 > top + 63) continue;
          if (x < 0 || x < left) continue;
          wx = x - left;
          wy = y - top;
          for (int by = wy >> 3; by <= (wy + 7) >> 3; by++) begin
            for (int bx = wx >> 3; bx <= (wx + 7) >> 3; bx++) begin
              if (block_need[by][bx] > need) need = block_need[by][bx];
              if (block_evict[by][bx] < evict) evict = block_evict[by][bx];
            end
          end
          if (need >= NEVER) continue;
          /*verilator unroll_disable*/
          for (int i = 0; i < 8; i++) begin
            int row_sum = 0;
            int col_sum = 0;
            int row_mean;
            int col_mean;
            for (int j = 0; j < 8; j++) begin
              row_sum += window[wy + i][wx + j];
              col_sum += window[wy + j][wx + i];
            end
            row_mean = (row_sum + 4) >> 3;
            col_mean = (col_sum + 4) >> 3;
            score += row_mean > source_rows[i] ? row_mean - source_rows[i] : source_rows[i] - row_mean;
            score += col_mean > source_cols[i] ? col_mean - source_cols[i] : source_cols[i] - col_mean;
          end
          cand_dx.push_back(dx);
          cand_dy.push_back(dy);
          cand_x.push_back(wx);
          cand_y.push_back(wy);
          cand_score.push_back(score);
          cand_need.push_back(need);
          cand_evict.push_back(evict);
          cand_sad.push_back(-1);
        end
      end
    endfunction

    function int sad_of(int number);
      if (cand_sad[number] < 0) begin
        int sum = 0;
        /*verilator unroll_disable*/
        for (int i = 0; i < 8; i++)
          for (int j = 0; j < 8; j++) begin
            int a = window[cand_y[number] + i][cand_x[number] + j];
            int b = source_luma[8 * i + j];
            sum += a > b ? a - b : b - a;
          end
        cand_sad[number] = sum;
      end
      return cand_sad[number];
    endfunction

    // result when the first `visible` blocks of the stream are in the map copy
    function logic [31:0] outcome(int visible);
      int best[4];
      int found = 0;
      int winner;
      foreach (cand_score[c]) begin
        int place;
        if (cand_need[c] > visible || cand_evict[c] < visible) continue;
        if (found == 4 && cand_score[c] >= cand_score[best[3]]) continue;
        place = found < 4 ? found : 3;
        while (place > 0 && cand_score[best[place - 1]] > cand_score[c]) begin
          best[place] = best[place - 1];
          place--;
        end
        best[place] = c;
        if (found < 4) found++;
      end
      if (found == 0) return result_word(0, source_text, 0, 0, 0);

      // smallest SAD, then scan order
      winner = best[0];
      for (int k = 1; k < found; k++) begin
        int c = best[k];
        if (sad_of(c) < sad_of(winner) || (sad_of(c) == sad_of(winner) && c < winner)) winner = c;
      end
      return result_word(1, source_text, cand_dx[winner], cand_dy[winner], sad_of(winner));
    endfunction

    // every result allowed when the map copy holds between low and high blocks
    function void outcomes(int low, int high, ref logic [31:0] words[$]);
      int points[$];
      words.delete();
      points.push_back(low);
      foreach (cand_need[c]) begin
        if (cand_need[c] > low && cand_need[c] <= high) points.push_back(cand_need[c]);
        if (cand_evict[c] + 1 > low && cand_evict[c] + 1 <= high) points.push_back(cand_evict[c] + 1);
      end
      foreach (points[p]) begin
        logic [31:0] word = outcome(points[p]);
        bit known = 0;
        foreach (words[w]) if (words[w] == word) known = 1;
        if (!known) words.push_back(word);
      end
    endfunction
  endclass

  // error count and verdict of the run
  class bench_log;
    static int errors = 0;
    static bit finished = 0;
    static longint at_edge = 0;

    static function void stop();
      if (finished) return;
      finished = 1;
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endfunction

    static function void error(string text);
      $display("ERROR at edge %0d: %s", at_edge, text);
      errors++;
      if (errors >= 12) begin
        $display("stopping after %0d errors", errors);
        stop();
      end
    endfunction

    static function void fatal(string text);
      $display("ERROR at edge %0d: %s", at_edge, text);
      errors++;
      stop();
    endfunction
  endclass

  // one source block on its way through the port
  class source_block;
    int id;
    block_pos_t pos;
    color_block_t colors;
    bit sof;
    int after_results = -1;
    int after_recs = -1;
    int settle = 0;
    int last_rec = -1;
    int last_gap = 0;
    bit exact;
    bit has_expected;
    logic [31:0] expected;
    int scheduled;
    longint t_first = -1;
    longint t_last = -1;
    int barrier;
    bit idle_start;

    function logic [95:0] beat(int number);
      logic [95:0] data;
      int row = number >> 1;
      int column = 4 * (number & 1);
      for (int k = 0; k < 4; k++) data[24 * k +: 24] = colors[8 * row + column + k][23:0];
      return data;
    endfunction

    function void set_beat(int number, logic [95:0] data);
      int row = number >> 1;
      int column = 4 * (number & 1);
      for (int k = 0; k < 4; k++) colors[8 * row + column + k] = 32'(data[24 * k +: 24]);
    endfunction
  endclass

  // one reconstructed block on its way through the port
  class recon_block;
    int id;
    block_pos_t pos;
    luma_block_t luma;
    bit sof;
    int after_results = -1;
    int after_sources = -1;
    int delay = 0;
    bit burst;
    bit retag;
    bit held;
    longint t_offer = -1;
    longint t_first = -1;
    longint t_last = -1;

    function logic [63:0] row(int number);
      logic [63:0] data;
      for (int k = 0; k < 8; k++) data[8 * k +: 8] = luma[8 * number + k];
      return data;
    endfunction

    function void set_row(int number, logic [63:0] data);
      for (int k = 0; k < 8; k++) luma[8 * number + k] = data[8 * k +: 8];
    endfunction
  endclass

  // screen-content pictures and their reconstruction
  localparam int KIND_MIXED = 0;
  localparam int KIND_PALETTE = 1;
  localparam int KIND_NATURAL = 2;
  localparam int KIND_COPY = 3;
  localparam int KIND_FLAT = 4;
  localparam int KIND_STRIPES = 5;
  localparam int KIND_NINE = 6;
  localparam int KIND_CHROMA = 7;
  localparam int KIND_EIGHT = 8;

  class screen_content;
    prng random;
    int unsigned picture[longint];
    int unsigned palette[8];

    function new(prng source);
      random = source;
      foreach (palette[i]) palette[i] = random.next() & 32'h00ff_ffff;
    endfunction

    function longint key(int frame, int x, int y);
      return (longint'(frame) << 32) | (longint'(y & 16'hffff) << 16) | longint'(x & 16'hffff);
    endfunction

    function int unsigned color_near(int unsigned color, int spread);
      int luma = int'(color & 8'hff) + random.range(-spread, spread);
      if (luma < 0) luma = 0;
      if (luma > 255) luma = 255;
      return (color & 32'h00ff_ff00) | int'(luma);
    endfunction

    // source pixels of one block, stored in the frame's picture
    function void make_block(source_block block, int kind);
      block_pos_t pos = block.pos;
      color_block_t colors;
      int x0 = pos_x(pos);
      int y0 = pos_y(pos);
      int choice = kind;
      int unsigned local_colors[12];
      int used;

      if (choice == KIND_MIXED) begin
        int roll = random.range(0, 99);
        if (roll < 38) choice = KIND_COPY;
        else if (roll < 58) choice = KIND_PALETTE;
        else if (roll < 70) choice = KIND_NATURAL;
        else if (roll < 78) choice = KIND_FLAT;
        else if (roll < 86) choice = KIND_STRIPES;
        else if (roll < 93) choice = KIND_NINE;
        else choice = KIND_CHROMA;
      end

      // colour sets
      used = random.range(1, 8);
      foreach (local_colors[i])
        local_colors[i] = random.percent(50) ? palette[random.range(0, 7)] : random.next() & 32'h00ff_ffff;

      case (choice)
        KIND_EIGHT: begin
          // Bring in color b at a random pixel of beat b and draw the rest from the colors seen so far,
          // so that the palette table takes one new entry on each of the first eight beats
          for (int i = 0; i < 8; i++) begin
            bit repeated;
            do begin
              local_colors[i] = random.next() & 32'h00ff_ffff;
              repeated = 0;
              for (int j = 0; j < i; j++) if (local_colors[j] == local_colors[i]) repeated = 1;
            end while (repeated);
          end
          for (int beat = 0; beat < 16; beat++) begin
            int first = 8 * (beat >> 1) + 4 * (beat & 1);
            int newest = beat < 8 ? beat : 7;
            int spot = random.range(0, 3);
            for (int k = 0; k < 4; k++) colors[first + k] = local_colors[random.range(0, newest)];
            if (beat < 8) colors[first + spot] = local_colors[beat];
          end
        end
        KIND_PALETTE: begin
          int pattern = random.range(0, 2);
          foreach (colors[i]) begin
            int row = i / 8;
            int col = i % 8;
            case (pattern)
              0: colors[i] = local_colors[random.range(0, used - 1)];
              1: colors[i] = local_colors[((row / 2) + (col / 3)) % used];
              default: colors[i] = local_colors[(row * col + row) % used];
            endcase
          end
        end
        KIND_NINE: begin
          for (int i = 0; i < 9; i++) local_colors[i] = (random.next() & 32'h00ff_fff0) | i;
          for (int i = 0; i < 9; i++) colors[i] = local_colors[i];
          for (int i = 9; i < 64; i++) colors[i] = local_colors[random.range(0, 8)];
          if (random.percent(50)) begin
            // nine colours that differ in one chroma bit only
            for (int i = 0; i < 9; i++) local_colors[i] = (local_colors[0] & 32'h00ff_ffff) ^ (i << 8);
            for (int i = 0; i < 64; i++) colors[i] = local_colors[i < 9 ? i : random.range(0, 8)];
          end
        end
        KIND_CHROMA: begin
          // eight luma values, with chroma deciding the class
          bit nine = random.percent(50);
          foreach (colors[i]) begin
            int pick = random.range(0, 7);
            colors[i] = (local_colors[pick] & 32'h0000_00ff) | 32'h0080_8000;
          end
          if (nine) begin
            int spot = random.range(0, 63);
            colors[spot] ^= 32'h0001_0000;
          end
        end
        KIND_NATURAL: begin
          int base = random.range(20, 230);
          int slope_x = random.range(-6, 6);
          int slope_y = random.range(-6, 6);
          foreach (colors[i]) begin
            int luma = base + slope_x * (i % 8) + slope_y * (i / 8) + random.range(-3, 3);
            if (luma < 0) luma = 0;
            if (luma > 255) luma = 255;
            colors[i] = (random.next() & 32'h00ff_ff00) | luma;
          end
        end
        KIND_FLAT: begin
          foreach (colors[i]) colors[i] = local_colors[0];
          if (random.percent(40)) colors[random.range(0, 63)] = local_colors[1];
        end
        KIND_STRIPES: begin
          int period = random.range(1, 4);
          bit vertical = random.percent(50);
          foreach (colors[i]) colors[i] = local_colors[((vertical ? i % 8 : i / 8) / period) % 2];
        end
        default: begin
          // copy an earlier region of the picture
          int dx = random.range(DX_MIN, DX_MAX);
          int dy = random.range(TEXT_DY_MIN, TEXT_DY_MAX);
          int noise = random.percent(35) ? random.range(1, 6) : 0;
          int top = 64 * pos.ctu_y;
          foreach (colors[i]) begin
            int x = x0 + (i % 8) + dx;
            int y = y0 + (i / 8) + dy;
            longint where = key(pos.frame, x, y);
            if (y >= top && y < top + 64 && picture.exists(where)) colors[i] = picture[where];
            else colors[i] = local_colors[random.range(0, used - 1)];
          end
          for (int n = 0; n < noise; n++) begin
            int i = random.range(0, 63);
            colors[i] = color_near(colors[i], 12);
          end
        end
      endcase

      foreach (colors[i]) colors[i] &= 32'h00ff_ffff;
      foreach (colors[i]) picture[key(pos.frame, x0 + i % 8, y0 + i / 8)] = colors[i];
      block.colors = colors;
    endfunction

    // a block that repeats the picture at an offset
    function void copy_block(source_block block, int dx, int dy);
      block_pos_t pos = block.pos;
      color_block_t colors;
      int x0 = pos_x(pos);
      int y0 = pos_y(pos);
      foreach (colors[i]) begin
        longint where = key(pos.frame, x0 + i % 8 + dx, y0 + i / 8 + dy);
        colors[i] = picture.exists(where) ? picture[where] : random.next() & 32'h00ff_ffff;
      end
      foreach (colors[i]) picture[key(pos.frame, x0 + i % 8, y0 + i / 8)] = colors[i];
      block.colors = colors;
    endfunction

    // reconstructed luma of a block, lossless or with a little noise
    function void reconstruct(recon_block block, int lossy_percent);
      block_pos_t pos = block.pos;
      luma_block_t luma;
      int x0 = pos_x(pos);
      int y0 = pos_y(pos);
      bit lossy = random.percent(lossy_percent);
      foreach (luma[i]) begin
        longint where = key(pos.frame, x0 + i % 8, y0 + i / 8);
        int unsigned color = picture.exists(where) ? picture[where] : random.next();
        luma[i] = color[7:0];
        if (lossy && random.percent(10)) luma[i] = 8'(color_near(color, 3));
      end
      block.luma = luma;
    endfunction
  endclass

  // one AXI4-Lite access
  class axi_request;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    int address_delay;
    int data_delay;
    bit address_done;
    bit data_done;
    bit done;
    bit dropped;
    logic [31:0] read_data;
    logic [1:0] response;
    longint t_address = -1;
    longint t_data = -1;
    longint t_response = -1;
  endclass

endpackage
