package top_scene_pkg;

  import cdm_pkg::*;
  import cdm_model_pkg::DIRECTIONS;
  import cdm_model_pkg::BIN_LOW;

  localparam real PI = 3.14159265358979;

  // dropped offset
  localparam logic [7:0] DROP_DY = 8'sd127;

  // bins share the radii 8 to 56 px evenly
  localparam int BIN_STEP = 48 / TOTAL_BINS;

  // bin rim radius
  function automatic int bin_radius(int bin);
    return 8 + BIN_STEP * bin;
  endfunction

  function automatic int round_real(real value);
    return value >= 0.0 ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
  endfunction

  function automatic logic [15:0] offset_pair(int dx, int dy);
    logic [7:0] low;
    logic [7:0] high;
    low = 8'(dx);
    high = 8'(dy);
    return {high, low};
  endfunction

  // circle center offset
  function automatic logic [15:0] circle_offset(int radius, int dir);
    real angle;
    angle = 2.0 * PI * real'(dir) / real'(DIRECTIONS);
    return offset_pair(round_real(-real'(radius) * $cos(angle)), round_real(-real'(radius) * $sin(angle)));
  endfunction

  // seeded draws that every simulator repeats, so that a field can be rebuilt elsewhere
  class scene_random;

    bit [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h2545_F491;
    endfunction

    // xorshift, 32 bits
    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int high);
      return int'(next() % 32'(high + 1));
    endfunction

  endclass

  class top_table;

    logic [15:0] offsets[TOTAL_BINS][DIRECTIONS];

    function new();
      drop_all();
    endfunction

    function void drop_all();
      foreach (offsets[bin, dir]) begin
        offsets[bin][dir] = {DROP_DY, 8'd0};
      end
    endfunction

    function void set(int bin, int dir, int dx, int dy);
      offsets[bin][dir] = offset_pair(dx, dy);
    endfunction

    // circles of each bin
    function void circles(int radius_shift);
      foreach (offsets[bin, dir]) begin
        offsets[bin][dir] = circle_offset(bin_radius(bin) + radius_shift, dir);
      end
    endfunction

    // half h holds bins 2h and 2h+1 of the partition, and an absent bin reads 0
    function logic [31:0] word(int part, int dir, int half = 0);
      logic [31:0] result;
      result = '0;
      for (int lane = 2 * half; lane < 2 * half + 2 && lane < NUM_BINS; lane++) begin
        result[16 * (lane % 2) +: 16] = offsets[NUM_BINS * part + lane][dir];
      end
      return result;
    endfunction

  endclass

  class top_crater;
    real center_x;
    real center_y;
    int radius;
    int bin;
  endclass

  class top_image;

    int width;
    int height;
    byte unsigned pixels[];
    top_crater craters[$];

    function new(int width, int height);
      this.width = width;
      this.height = height;
      pixels = new[width * height];
      foreach (pixels[index]) begin
        pixels[index] = 0;
      end
    endfunction

    function bit in_frame(int x, int y);
      return x >= 0 && x < width && y >= 0 && y < height;
    endfunction

    function void set_edge(int x, int y, int dir);
      if (in_frame(x, y)) begin
        pixels[y * width + x] = 8'h40 | 8'(dir & 63);
      end
    endfunction

    function bit is_edge(int x, int y);
      return in_frame(x, y) && pixels[y * width + x][6];
    endfunction

    function int direction(int x, int y);
      return in_frame(x, y) ? int'(pixels[y * width + x][5:0]) : 0;
    endfunction

    // rim, outward gradients
    function void add_rim(real center_x, real center_y, int radius);
      int steps;
      real angle;
      int dir;
      steps = int'($ceil(2.0 * PI * real'(radius) / 0.6));
      for (int step = 0; step < steps; step++) begin
        angle = 2.0 * PI * real'(step) / real'(steps);
        dir = round_real(angle * real'(DIRECTIONS) / (2.0 * PI)) % DIRECTIONS;
        set_edge(round_real(center_x + real'(radius) * $cos(angle)), round_real(center_y + real'(radius) * $sin(angle)), dir);
      end
    endfunction

    function void add_crater(real center_x, real center_y, int bin);
      top_crater crater;
      crater = new();
      crater.center_x = center_x;
      crater.center_y = center_y;
      crater.bin = bin;
      crater.radius = bin_radius(bin);
      craters.push_back(crater);
      add_rim(center_x, center_y, crater.radius);
    endfunction

    function int draw(scene_random draws, int high);
      return draws == null ? int'($urandom_range(high)) : draws.range(high);
    endfunction

    // random crater field
    function void crater_field(int count, int max_bin, int first_line, int last_line, scene_random draws = null,
                               int limit = 4000);
      int tries;
      int bin;
      real x;
      real y;
      real distance;
      bit clear;
      tries = 0;
      while (craters.size() < count && tries < limit) begin
        tries++;
        bin = draw(draws, max_bin);
        x = real'(bin_radius(bin) + 2) + real'(draw(draws, 1000)) / 1000.0 * real'(width - 2 * bin_radius(bin) - 5);
        y = real'(first_line + bin_radius(bin) + 2)
            + real'(draw(draws, 1000)) / 1000.0 * real'(last_line - first_line - 2 * bin_radius(bin) - 5);
        if (x < 0.0 || y < 0.0 || y > real'(last_line)) begin
          continue;
        end
        clear = 1;
        foreach (craters[index]) begin
          distance = $sqrt((x - craters[index].center_x) ** 2 + (y - craters[index].center_y) ** 2);
          if (distance < real'(bin_radius(bin) + craters[index].radius + 6) || distance < 28.0) begin
            clear = 0;
          end
        end
        if (clear) begin
          add_crater(x, y, bin);
        end
      end
    endfunction

    // edge pixels in a cell
    function int paint_cell(int row, int col, int dir, int count);
      int painted;
      int x;
      int y;
      painted = 0;
      for (int index = 0; index < 64 && painted < count; index++) begin
        x = 8 * col + index % 8;
        y = 8 * row + index / 8;
        if (in_frame(x, y) && !is_edge(x, y)) begin
          set_edge(x, y, dir);
          painted++;
        end
      end
      return painted;
    endfunction

  endclass

  function automatic top_image crater_image(int width, int height, int count, int max_bin, int first_line, int last_line,
                                            scene_random draws = null);
    top_image image = new(width, height);
    image.crater_field(count, max_bin, first_line, last_line, draws);
    return image;
  endfunction

  // list entry at a position
  function automatic logic [31:0] entry_at(int x, int y, int bin, int count);
    logic [31:0] entry;
    entry = '0;
    entry[31:25] = 7'(y >> 3);
    entry[24:18] = 7'(x >> 3);
    entry[17:15] = 3'(y & 7);
    entry[14:12] = 3'(x & 7);
    entry[BIN_LOW +: BIN_W] = BIN_W'(bin);
    entry[7:0] = 8'(count);
    return entry;
  endfunction

endpackage
