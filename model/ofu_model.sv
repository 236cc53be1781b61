// Untimed reference model of the Amber-OFU tile function

package ofu_model_pkg;

  localparam int TILE_BEATS = 337;
  localparam int CURRENT_BEATS = 81;
  localparam int CURRENT_SIZE = 36;
  localparam int REFERENCE_SIZE = 64;
  localparam int TILE_SIZE = 32;
  localparam int GROUP_WORDS = 256;

  typedef logic [127:0] beat_t;
  typedef logic [15:0] vector_t;
  typedef logic [63:0] group_word_t;

  class ofu_model;

    // pyramid, indexed [row][column]
    int current0[CURRENT_SIZE][CURRENT_SIZE];
    int current1[16][16];
    int current2[8][8];
    int reference0[REFERENCE_SIZE][REFERENCE_SIZE];
    int reference1[32][32];
    int reference2[16][16];

    // census images, indexed [row][column] of the tile or reference image
    logic [23:0] current_census_image[3][TILE_SIZE][TILE_SIZE];
    logic [23:0] reference_census_image[3][REFERENCE_SIZE][REFERENCE_SIZE];

    // vector fields, indexed [row][column]
    vector_t raw2[8][8];
    vector_t filtered2[8][8];
    vector_t raw1[16][16];
    vector_t filtered1[16][16];
    vector_t field0[TILE_SIZE][TILE_SIZE];

    group_word_t words[GROUP_WORDS];
    logic [4:0] cost_limit;

    function new();
      cost_limit = 5'd24;
    endfunction

    // sizes and offsets by level

    static function int level_size(int level);
      return TILE_SIZE >> level;
    endfunction

    static function int reference_offset(int level);
      return 16 >> level;
    endfunction

    static function int reference_size(int level);
      return REFERENCE_SIZE >> level;
    endfunction

    // input

    function void load_beats(beat_t beats[TILE_BEATS]);
      for (int b = 0; b < TILE_BEATS; b++) begin
        for (int i = 0; i < 16; i++) begin
          int value;
          value = int'(beats[b][8*i +: 8]);
          if (b < CURRENT_BEATS) begin
            int index;
            index = 16 * b + i;
            current0[index / CURRENT_SIZE][index % CURRENT_SIZE] = value;
          end else begin
            int index;
            index = 16 * (b - CURRENT_BEATS) + i;
            reference0[index / REFERENCE_SIZE][index % REFERENCE_SIZE] = value;
          end
        end
      end
      build_pyramid();
    endfunction

    // Windows given pixel by pixel need build_pyramid() after the last one.
    function void set_current_pixel(int x, int y, int value);
      current0[y][x] = value & 255;
    endfunction

    function void set_reference_pixel(int x, int y, int value);
      reference0[y][x] = value & 255;
    endfunction

    // decimation

    static function int mean4(int a, int b, int c, int d);
      return (a + b + c + d + 2) >> 2;
    endfunction

    function void build_pyramid();
      for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++)
          current1[y][x] = mean4(current0[2 + 2*y][2 + 2*x], current0[2 + 2*y][3 + 2*x],
                                 current0[3 + 2*y][2 + 2*x], current0[3 + 2*y][3 + 2*x]);
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++)
          current2[y][x] = mean4(current1[2*y][2*x], current1[2*y][2*x + 1],
                                 current1[2*y + 1][2*x], current1[2*y + 1][2*x + 1]);
      for (int y = 0; y < 32; y++)
        for (int x = 0; x < 32; x++)
          reference1[y][x] = mean4(reference0[2*y][2*x], reference0[2*y][2*x + 1],
                                   reference0[2*y + 1][2*x], reference0[2*y + 1][2*x + 1]);
      for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++)
          reference2[y][x] = mean4(reference1[2*y][2*x], reference1[2*y][2*x + 1],
                                   reference1[2*y + 1][2*x], reference1[2*y + 1][2*x + 1]);
      build_census();
    endfunction

    // pixels by level

    // Current pixel of the tile at level 0 reads the 36x36 window, which has
    // two real pixels around the tile. Coarse levels clamp to the tile.
    function int current_pixel(int level, int x, int y);
      int size;
      if (level == 0)
        return current0[y + 2][x + 2];
      size = level_size(level);
      x = (x < 0) ? 0 : (x >= size) ? size - 1 : x;
      y = (y < 0) ? 0 : (y >= size) ? size - 1 : y;
      return (level == 1) ? current1[y][x] : current2[y][x];
    endfunction

    function int reference_pixel(int level, int x, int y);
      case (level)
        0: return reference0[y][x];
        1: return reference1[y][x];
        default: return reference2[y][x];
      endcase
    endfunction

    // census

    // Bit k follows the 5x5 raster with the centre left out, and is set when
    // that neighbour is below the centre.
    static function logic [23:0] census_of(int patch[5][5]);
      logic [23:0] bits;
      int k;
      k = 0;
      bits = '0;
      for (int dy = 0; dy < 5; dy++)
        for (int dx = 0; dx < 5; dx++)
          if (dy != 2 || dx != 2) begin
            bits[k] = patch[dy][dx] < patch[2][2];
            k++;
          end
      return bits;
    endfunction

    function logic [23:0] current_census(int level, int x, int y);
      int patch[5][5];
      for (int dy = -2; dy <= 2; dy++)
        for (int dx = -2; dx <= 2; dx++)
          patch[dy + 2][dx + 2] = current_pixel(level, x + dx, y + dy);
      return census_of(patch);
    endfunction

    // Reference census at image coordinates. The search never asks for one
    // within two pixels of the border.
    function logic [23:0] reference_census(int level, int x, int y);
      int patch[5][5];
      for (int dy = -2; dy <= 2; dy++)
        for (int dx = -2; dx <= 2; dx++)
          patch[dy + 2][dx + 2] = reference_pixel(level, x + dx, y + dy);
      return census_of(patch);
    endfunction

    function void build_census();
      for (int level = 0; level < 3; level++) begin
        int size;
        size = reference_size(level);
        for (int y = 0; y < level_size(level); y++)
          for (int x = 0; x < level_size(level); x++)
            current_census_image[level][y][x] = current_census(level, x, y);
        for (int y = 2; y < size - 2; y++)
          for (int x = 2; x < size - 2; x++)
            reference_census_image[level][y][x] = reference_census(level, x, y);
      end
    endfunction

    // vector words

    static function vector_t pack_vector(int vx, int vy, int cost, logic [4:0] limit);
      vector_t word;
      word[4:0] = 5'(vx);
      word[9:5] = 5'(vy);
      word[14:10] = 5'(cost);
      word[15] = cost <= int'(limit);
      return word;
    endfunction

    static function int vector_x(vector_t word);
      return int'($signed(word[4:0]));
    endfunction

    static function int vector_y(vector_t word);
      return int'($signed(word[9:5]));
    endfunction

    static function int vector_cost(vector_t word);
      return int'(word[14:10]);
    endfunction

    // search

    // Key as the hardware compares it: cost, then |dx|+|dy|, then raster.
    static function int search_key(int cost, int dx, int dy);
      int distance;
      distance = ((dx < 0) ? -dx : dx) + ((dy < 0) ? -dy : dy);
      return (cost << 8) | (distance << 5) | ((dy + 2) * 5 + (dx + 2));
    endfunction

    // One pixel of a group, from the census images. Tile pixel (x, y) at the
    // level, predictor (px, py).
    function vector_t search_pixel(int level, int x, int y, int px, int py);
      int best_key;
      int best_dx;
      int best_dy;
      int best_cost;
      int origin;
      logic [23:0] centre;
      origin = reference_offset(level);
      centre = current_census_image[level][y][x];
      best_key = 1 << 30;
      best_dx = 0;
      best_dy = 0;
      best_cost = 0;
      for (int dy = -2; dy <= 2; dy++)
        for (int dx = -2; dx <= 2; dx++) begin
          int cost;
          int key;
          int rx;
          int ry;
          rx = origin + x + px + dx;
          ry = origin + y + py + dy;
          if (rx < 2 || ry < 2 || rx > reference_size(level) - 3 || ry > reference_size(level) - 3)
            $error("ofu_model: level %0d candidate (%0d, %0d) outside the reference image", level, rx, ry);
          cost = $countones(centre ^ reference_census_image[level][ry][rx]);
          key = search_key(cost, dx, dy);
          if (key < best_key) begin
            best_key = key;
            best_dx = dx;
            best_dy = dy;
            best_cost = cost;
          end
        end
      return pack_vector(px + best_dx, py + best_dy, best_cost, cost_limit);
    endfunction

    // Group (gx, gy) at a level with predictor (px, py), as its group word.
    function group_word_t search_group(int level, int gx, int gy, int px, int py);
      group_word_t word;
      for (int p = 0; p < 4; p++)
        word[16*p +: 16] = search_pixel(level, 2*gx + (p & 1), 2*gy + (p >> 1), px, py);
      return word;
    endfunction

    // median

    static function int median9(int values[9]);
      int sorted[9];
      sorted = values;
      for (int i = 1; i < 9; i++)
        for (int j = i; j > 0 && sorted[j - 1] > sorted[j]; j--) begin
          int swap;
          swap = sorted[j];
          sorted[j] = sorted[j - 1];
          sorted[j - 1] = swap;
        end
      return sorted[4];
    endfunction

    // 3x3 median of dx and dy apart over a size x size field held in the
    // top left of a 16x16 array, with edge replication. Bits 15:10 of the
    // result are zero.
    static function void median_of_field(input vector_t field[16][16], input int size,
                                         output vector_t filtered[16][16]);
      for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++)
          filtered[y][x] = '0;
      for (int y = 0; y < size; y++)
        for (int x = 0; x < size; x++) begin
          int xs[9];
          int ys[9];
          int k;
          k = 0;
          for (int dy = -1; dy <= 1; dy++)
            for (int dx = -1; dx <= 1; dx++) begin
              int nx;
              int ny;
              nx = (x + dx < 0) ? 0 : (x + dx >= size) ? size - 1 : x + dx;
              ny = (y + dy < 0) ? 0 : (y + dy >= size) ? size - 1 : y + dy;
              xs[k] = vector_x(field[ny][nx]);
              ys[k] = vector_y(field[ny][nx]);
              k++;
            end
          filtered[y][x] = {6'b0, 5'(median9(ys)), 5'(median9(xs))};
        end
    endfunction

    // Filter the raw field of level 2 or 1 into its filtered field.
    function void median_field(int level);
      vector_t field[16][16];
      vector_t filtered[16][16];
      int size;
      size = level_size(level);
      for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++)
          field[y][x] = (level == 1) ? raw1[y][x] : '0;
      if (level == 2)
        for (int y = 0; y < 8; y++)
          for (int x = 0; x < 8; x++)
            field[y][x] = raw2[y][x];
      median_of_field(field, size, filtered);
      for (int y = 0; y < size; y++)
        for (int x = 0; x < size; x++)
          if (level == 2)
            filtered2[y][x] = filtered[y][x];
          else
            filtered1[y][x] = filtered[y][x];
    endfunction

    // predictor

    function void predictor(int level, int gx, int gy, output int px, output int py);
      vector_t above;
      if (level == 2) begin
        px = 0;
        py = 0;
        return;
      end
      above = (level == 1) ? filtered2[gy][gx] : filtered1[gy][gx];
      px = 2 * vector_x(above);
      py = 2 * vector_y(above);
    endfunction

    // one level of groups into its field

    function void search_level(int level);
      int groups;
      groups = level_size(level) / 2;
      for (int gy = 0; gy < groups; gy++)
        for (int gx = 0; gx < groups; gx++) begin
          int px;
          int py;
          group_word_t word;
          predictor(level, gx, gy, px, py);
          word = search_group(level, gx, gy, px, py);
          for (int p = 0; p < 4; p++) begin
            int x;
            int y;
            x = 2*gx + (p & 1);
            y = 2*gy + (p >> 1);
            case (level)
              2: raw2[y][x] = word[16*p +: 16];
              1: raw1[y][x] = word[16*p +: 16];
              default: field0[y][x] = word[16*p +: 16];
            endcase
          end
          if (level == 0)
            words[16*gy + gx] = word;
        end
    endfunction

    // whole tile

    function void run_tile();
      search_level(2);
      median_field(2);
      search_level(1);
      median_field(1);
      search_level(0);
    endfunction

    function void run_beats(beat_t beats[TILE_BEATS], logic [4:0] limit);
      cost_limit = limit;
      load_beats(beats);
      run_tile();
    endfunction

  endclass

endpackage
