// Stimulus helpers for the Amber-OFU testbench

package ofu_tb_pkg;

  import ofu_model_pkg::*;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_MASK = 8'h10;
  localparam logic [7:0] ADDR_TILES_DONE = 8'h14;
  localparam logic [7:0] ADDR_ERRORS = 8'h18;
  localparam logic [7:0] ADDR_COST_LIMIT = 8'h1C;

  localparam logic [31:0] ID_VALUE = 32'h4F46_5501;
  localparam logic [31:0] COST_LIMIT_RESET = 32'd24;

  // Own generator, so that a seed gives the same tiles in every simulator.
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // value in 0..range-1
    function int below(int range);
      return int'(next() % range);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef enum int {
    TEXTURE_SMOOTH,
    TEXTURE_NOISE,
    TEXTURE_FLAT,
    TEXTURE_DIAGONAL,
    TEXTURE_STRIPES,
    TEXTURE_CHECKER,
    TEXTURE_LEVELS,
    TEXTURE_TEXT,
    TEXTURE_BLOBS
  } texture_t;

  // A tile as its two windows, indexed [row][column].
  class tile_image;
    int current[CURRENT_SIZE][CURRENT_SIZE];
    int reference[REFERENCE_SIZE][REFERENCE_SIZE];

    // Reference from a texture, and the current window is the reference moved by
    // (mx, my), so the true vector of every pixel is (mx, my).
    function void make(random_source source, texture_t texture, int mx, int my, int noise);
      int lattice[10][10];
      int period;
      int row_values[8];
      int base;
      int blob_x[16];
      int blob_y[16];
      int blob_radius[16];
      int blob_height[16];

      base = source.below(256);
      for (int k = 0; k < 16; k++) begin
        blob_x[k] = source.below(REFERENCE_SIZE);
        blob_y[k] = source.below(REFERENCE_SIZE);
        blob_radius[k] = source.between(5, 14);
        blob_height[k] = source.between(-120, 120);
      end
      period = source.between(2, 7);
      for (int i = 0; i < 8; i++)
        row_values[i] = source.below(256);
      for (int j = 0; j < 10; j++)
        for (int i = 0; i < 10; i++)
          lattice[j][i] = source.below(256);

      for (int y = 0; y < REFERENCE_SIZE; y++)
        for (int x = 0; x < REFERENCE_SIZE; x++) begin
          int value;
          case (texture)
            TEXTURE_SMOOTH: begin
              int fx;
              int fy;
              int top;
              int bottom;
              fx = x % 8;
              fy = y % 8;
              top = lattice[y / 8][x / 8] * (8 - fx) + lattice[y / 8][x / 8 + 1] * fx;
              bottom = lattice[y / 8 + 1][x / 8] * (8 - fx) + lattice[y / 8 + 1][x / 8 + 1] * fx;
              value = (top * (8 - fy) + bottom * fy) / 64;
            end
            TEXTURE_NOISE:
              value = source.below(256);
            TEXTURE_FLAT:
              value = base;
            TEXTURE_DIAGONAL:
              value = row_values[(x + y) % period];
            TEXTURE_STRIPES:
              value = row_values[x % period];
            TEXTURE_CHECKER:
              value = (((x / period) + (y / period)) % 2 == 0) ? base : 255 - base;
            TEXTURE_LEVELS:
              value = source.below(3);
            TEXTURE_BLOBS: begin
              value = 128;
              for (int k = 0; k < 16; k++) begin
                int distance;
                distance = (x - blob_x[k]) * (x - blob_x[k]) + (y - blob_y[k]) * (y - blob_y[k]);
                if (distance < blob_radius[k] * blob_radius[k])
                  value += blob_height[k] * (blob_radius[k] * blob_radius[k] - distance) / (blob_radius[k] * blob_radius[k]);
              end
              value = (value < 0) ? 0 : (value > 255) ? 255 : value;
            end
            default:
              value = ((x * 5 + y * 3) % 16 < 5) ? base : source.below(256);
          endcase
          reference[y][x] = value & 255;
        end

      for (int y = 0; y < CURRENT_SIZE; y++)
        for (int x = 0; x < CURRENT_SIZE; x++) begin
          int value;
          value = reference[y + 14 + my][x + 14 + mx];
          if (noise > 0)
            value += source.between(-noise, noise);
          current[y][x] = (value < 0) ? 0 : (value > 255) ? 255 : value;
        end
    endfunction

    function void randomize_all(random_source source);
      for (int y = 0; y < REFERENCE_SIZE; y++)
        for (int x = 0; x < REFERENCE_SIZE; x++)
          reference[y][x] = source.below(256);
      for (int y = 0; y < CURRENT_SIZE; y++)
        for (int x = 0; x < CURRENT_SIZE; x++)
          current[y][x] = source.below(256);
    endfunction

    function void to_beats(output beat_t beats[TILE_BEATS]);
      for (int b = 0; b < TILE_BEATS; b++)
        beats[b] = '0;
      for (int i = 0; i < CURRENT_SIZE * CURRENT_SIZE; i++)
        beats[i / 16][8 * (i % 16) +: 8] = 8'(current[i / CURRENT_SIZE][i % CURRENT_SIZE]);
      for (int i = 0; i < REFERENCE_SIZE * REFERENCE_SIZE; i++)
        beats[CURRENT_BEATS + i / 16][8 * (i % 16) +: 8] = 8'(reference[i / REFERENCE_SIZE][i % REFERENCE_SIZE]);
    endfunction
  endclass

endpackage
