`timescale 1ns/1ps

package pyr_ref_pkg;

  localparam int TILE_SIDE = 36;
  localparam int TILE_BEATS = 162;
  localparam int LEVELS = 4;
  localparam int IMAGE_SIDE = 67;

  class tile_image;
    int pixel [TILE_SIDE][TILE_SIDE];
  endclass

  class pyramid_words;
    logic [63:0] word [LEVELS][32][32];
  endclass

  // two by two tiles that overlap by one pixel
  class image_plane;
    int pixel [IMAGE_SIDE][IMAGE_SIDE];
  endclass

  typedef struct {
    int level;
    int x;
    int y;
  } point_t;

  typedef point_t point_list [$];

  typedef struct {
    int intensity;
    int gx;
    int gy;
    int mag;
  } sample_t;

  function automatic int level_size(int level);
    return 32 >> level;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic bit in_range(int level, int x, int y);
    int limit;

    limit = (level == 0) ? 30 : level_size(level) - 1;
    return (x >> 8) <= limit && (y >> 8) <= limit;
  endfunction

  function automatic int field_intensity(logic [63:0] word);
    return int'(word[9:0]);
  endfunction

  function automatic int field_gx(logic [63:0] word);
    return int'(signed'(word[21:10]));
  endfunction

  function automatic int field_gy(logic [63:0] word);
    return int'(signed'(word[33:22]));
  endfunction

  function automatic int field_mag(logic [63:0] word);
    return int'(word[56:34]);
  endfunction

  // Static methods and objects keep one copy of each routine and each array, because a simulator may
  // inline a plain function and expand an array copy at every call.
  class pyramid_reference;

    static function automatic int binomial(int tap);
      case (tap)
        -2, 2: return 1;
        -1, 1: return 4;
        default: return 6;
      endcase
    endfunction

    static function automatic logic [63:0] pack_word(int intensity, int gx, int gy);
      logic [63:0] word;
      int mag;

      mag = gx * gx + gy * gy;
      word = '0;
      word[9:0] = intensity[9:0];
      word[21:10] = gx[11:0];
      word[33:22] = gy[11:0];
      word[56:34] = mag[22:0];
      return word;
    endfunction

    static function automatic int edge_difference(int previous, int current, int next, int index, int size);
      if (index == 0)
        return 2 * (next - current);
      if (index == size - 1)
        return 2 * (current - previous);
      return next - previous;
    endfunction

    static function automatic pyramid_words build(tile_image tile);
      pyramid_words pyramid;
      int plane [LEVELS][32][32];
      int size;
      int above;
      int sum;
      int gx;
      int gy;

      pyramid = new();
      for (int level = 0; level < LEVELS; level++)
        for (int y = 0; y < 32; y++)
          for (int x = 0; x < 32; x++) begin
            plane[level][y][x] = 0;
            pyramid.word[level][y][x] = '0;
          end

      // level 0 is the tile without its apron
      for (int y = 0; y < 32; y++)
        for (int x = 0; x < 32; x++)
          plane[0][y][x] = tile.pixel[y + 2][x + 2];

      // blur and decimate
      for (int level = 1; level < LEVELS; level++) begin
        size = level_size(level);
        above = level_size(level - 1);
        for (int j = 0; j < size; j++)
          for (int i = 0; i < size; i++) begin
            sum = 0;
            for (int v = -2; v <= 2; v++)
              for (int u = -2; u <= 2; u++)
                if (level == 1)
                  sum += binomial(u) * binomial(v) * tile.pixel[2 * j + v + 2][2 * i + u + 2];
                else
                  sum += binomial(u) * binomial(v)
                         * plane[level - 1][clamp(2 * j + v, 0, above - 1)][clamp(2 * i + u, 0, above - 1)];
            plane[level][j][i] = (sum + 128) / 256;
          end
      end

      // level 0 takes its neighbours from the apron
      for (int y = 0; y < 32; y++)
        for (int x = 0; x < 32; x++) begin
          gx = tile.pixel[y + 2][x + 3] - tile.pixel[y + 2][x + 1];
          gy = tile.pixel[y + 3][x + 2] - tile.pixel[y + 1][x + 2];
          pyramid.word[0][y][x] = pack_word(plane[0][y][x], gx, gy);
        end

      // upper levels double the one-sided difference at an edge
      for (int level = 1; level < LEVELS; level++) begin
        size = level_size(level);
        for (int y = 0; y < size; y++)
          for (int x = 0; x < size; x++) begin
            gx = edge_difference(plane[level][y][clamp(x - 1, 0, size - 1)], plane[level][y][x],
                                 plane[level][y][clamp(x + 1, 0, size - 1)], x, size);
            gy = edge_difference(plane[level][clamp(y - 1, 0, size - 1)][x], plane[level][y][x],
                                 plane[level][clamp(y + 1, 0, size - 1)][x], y, size);
            pyramid.word[level][y][x] = pack_word(plane[level][y][x], gx, gy);
          end
      end
      return pyramid;
    endfunction

    static function automatic int blend(int p00, int p10, int p01, int p11, int wx, int wy);
      longint a0;
      longint a1;
      longint b;

      a0 = longint'(p00) * (256 - wx) + longint'(p10) * wx;
      a1 = longint'(p01) * (256 - wx) + longint'(p11) * wx;
      b = a0 * (256 - wy) + a1 * wy;
      return int'((b + 2048) >>> 12);
    endfunction

    // x and y are Q5.8 and in range
    static function automatic sample_t interpolate(pyramid_words pyramid, int level, int x, int y);
      sample_t result;
      logic [63:0] quad [2][2];
      int size;
      int qx;
      int qy;
      int wx;
      int wy;

      size = level_size(level);
      qx = x >> 8;
      wx = x & 255;
      if (qx == size - 1) begin
        qx = size - 2;
        wx = 256;
      end
      qy = y >> 8;
      wy = y & 255;
      if (qy == size - 1) begin
        qy = size - 2;
        wy = 256;
      end

      for (int j = 0; j < 2; j++)
        for (int i = 0; i < 2; i++)
          quad[j][i] = pyramid.word[level][qy + j][qx + i];

      result.intensity = blend(field_intensity(quad[0][0]), field_intensity(quad[0][1]),
                               field_intensity(quad[1][0]), field_intensity(quad[1][1]), wx, wy);
      result.gx = blend(field_gx(quad[0][0]), field_gx(quad[0][1]),
                        field_gx(quad[1][0]), field_gx(quad[1][1]), wx, wy);
      result.gy = blend(field_gy(quad[0][0]), field_gy(quad[0][1]),
                        field_gy(quad[1][0]), field_gy(quad[1][1]), wx, wy);
      result.mag = field_mag(quad[wy >= 128][wx >= 128]);
      return result;
    endfunction

    // tile contents

    static function automatic tile_image random_tile();
      tile_image tile = new();

      for (int row = 0; row < TILE_SIDE; row++)
        for (int column = 0; column < TILE_SIDE; column++)
          tile.pixel[row][column] = $urandom_range(0, 1023);
      return tile;
    endfunction

    static function automatic tile_image smooth_tile();
      tile_image tile = new();
      int base;
      int slope_x;
      int slope_y;

      base = $urandom_range(200, 800);
      slope_x = $urandom_range(0, 12) - 6;
      slope_y = $urandom_range(0, 12) - 6;
      for (int row = 0; row < TILE_SIDE; row++)
        for (int column = 0; column < TILE_SIDE; column++)
          tile.pixel[row][column] = clamp(base + slope_x * column + slope_y * row + $urandom_range(0, 24) - 12, 0, 1023);
      return tile;
    endfunction

    static function automatic tile_image ramp_tile(int slope_x, int slope_y, int base);
      tile_image tile = new();

      for (int row = 0; row < TILE_SIDE; row++)
        for (int column = 0; column < TILE_SIDE; column++)
          tile.pixel[row][column] = base + slope_x * column + slope_y * row;
      return tile;
    endfunction

    // stripes two pixels wide give the largest level-0 gradients
    static function automatic tile_image stripe_tile(bit inverted);
      tile_image tile = new();

      for (int row = 0; row < TILE_SIDE; row++)
        for (int column = 0; column < TILE_SIDE; column++)
          tile.pixel[row][column] = (((column / 2 + row / 2) % 2 == 1) ^ inverted) ? 1023 : 0;
      return tile;
    endfunction

    // black and white blocks of 8 x 8 pixels give levels 2 and 3 their largest gradients
    static function automatic tile_image block_tile();
      tile_image tile = new();
      int shade [5][5];

      for (int row = 0; row < 5; row++)
        for (int column = 0; column < 5; column++)
          shade[row][column] = $urandom_range(0, 1) ? 1023 : 0;
      for (int row = 0; row < TILE_SIDE; row++)
        for (int column = 0; column < TILE_SIDE; column++)
          tile.pixel[row][column] = shade[row / 8][column / 8];
      return tile;
    endfunction

    static function automatic tile_image any_tile();
      case ($urandom_range(0, 5))
        0: return smooth_tile();
        1: return stripe_tile($urandom_range(0, 1));
        default: return random_tile();
      endcase
    endfunction

    static function automatic image_plane sloped_image();
      image_plane image = new();

      for (int row = 0; row < IMAGE_SIDE; row++)
        for (int column = 0; column < IMAGE_SIDE; column++)
          image.pixel[row][column] = clamp(300 + 4 * column - 3 * row + $urandom_range(0, 200), 0, 1023);
      return image;
    endfunction

    static function automatic tile_image cut_tile(image_plane image, int tile_x, int tile_y);
      tile_image tile = new();

      for (int row = 0; row < TILE_SIDE; row++)
        for (int column = 0; column < TILE_SIDE; column++)
          tile.pixel[row][column] = image.pixel[31 * tile_y + row][31 * tile_x + column];
      return tile;
    endfunction

    // every pixel of every level at full weight, and level-0 column and row 31 at 255/256
    static function automatic point_list scan_points();
      point_list points;
      point_t point;
      int limit;

      for (int level = 0; level < LEVELS; level++) begin
        limit = (level == 0) ? 30 : level_size(level) - 1;
        point.level = level;
        for (int y = 0; y <= limit; y++)
          for (int x = 0; x <= limit; x++) begin
            point.x = x << 8;
            point.y = y << 8;
            points.push_back(point);
          end
        if (level == 0)
          for (int k = 0; k <= limit; k++) begin
            point.x = (30 << 8) | 255;
            point.y = k << 8;
            points.push_back(point);
            point.x = k << 8;
            point.y = (30 << 8) | 255;
            points.push_back(point);
          end
      end
      return points;
    endfunction

    // The blur reads replicated edge pixels at levels 2 and 3, so a ramp stays exact there only two
    // pixels in from every edge, which leaves no such pixel at level 3.
    static function automatic int ramp_mismatches(pyramid_words pyramid, int slope_x, int slope_y);
      int size;
      int count;
      logic [63:0] word;

      count = 0;
      for (int level = 0; level < LEVELS; level++) begin
        size = level_size(level);
        for (int y = 0; y < size; y++)
          for (int x = 0; x < size; x++) begin
            word = pyramid.word[level][y][x];
            if ((level <= 1 || (x >= 2 && x <= size - 3 && y >= 2 && y <= size - 3))
                && (field_gx(word) != (2 * slope_x) << level || field_gy(word) != (2 * slope_y) << level))
              count++;
          end
      end
      return count;
    endfunction

    static function automatic logic [95:0] beat(tile_image tile, int camera, int tag, int index);
      logic [95:0] data;
      int pixel;

      data = '0;
      for (int k = 0; k < 8; k++) begin
        pixel = 8 * index + k;
        data[10 * k +: 10] = 10'(tile.pixel[pixel / TILE_SIDE][pixel % TILE_SIDE]);
      end
      data[81:80] = 2'(camera);
      data[82] = (index == 0);
      data[83] = (index == TILE_BEATS - 1);
      data[91:84] = 8'(tag);
      data[95:92] = 4'($urandom);
      return data;
    endfunction

  endclass

endpackage
