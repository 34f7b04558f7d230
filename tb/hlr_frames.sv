// Varde-HLR test images

package hlr_frames_pkg;

  import hlr_model_pkg::*;

  // Generate the random numbers here, so that every simulator draws the same ones.
  class hlr_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 64'h1234_5678_9abc_def1;
      end
    endfunction

    function automatic int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
    endfunction

    function automatic int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  class hlr_image;
    int width;
    int height;
    int pixels[];

    function new(int width, int height);
      this.width  = width;
      this.height = height;
      pixels      = new[width * height];
    endfunction

    function automatic void set(int x, int y, int color);
      if (x >= 0 && x < width && y >= 0 && y < height) begin
        pixels[y * width + x] = color;
      end
    endfunction

    function automatic int get(int x, int y);
      return pixels[y * width + x];
    endfunction

    function automatic bit contains(int x, int y);
      return x >= 0 && x < width && y >= 0 && y < height;
    endfunction

    function automatic int beats();
      return width / 2 * height;
    endfunction

    // Add noise to ignored bits
    function automatic bit [63:0] beat_data(int beat, int unsigned noise);
      int x = (beat % (width / 2)) * 2;
      int y = beat / (width / 2);
      return {noise[1:0], 30'(get(x + 1, y)), noise[3:2], 30'(get(x, y))};
    endfunction

    function automatic bit line_end(int beat);
      return (beat % (width / 2)) == width / 2 - 1;
    endfunction
  endclass

  // Draw a clipped color
  function automatic int hard_color(hlr_random random, int clip_level);
    int channel[3];
    int clipped = random.range(0, 2);
    for (int i = 0; i < 3; i++) begin
      channel[i] = random.range(clip_level / 2, 1023);
    end
    channel[clipped] = random.range(clip_level, 1023);
    return make_color(channel[0], channel[1], channel[2]);
  endfunction

  // Fill a smooth unclipped background
  function automatic void fill_background(hlr_image image, hlr_random random, int clip_level);
    int base_red   = random.range(100, clip_level - 200);
    int base_green = random.range(100, clip_level - 200);
    int base_blue  = random.range(100, clip_level - 200);
    for (int y = 0; y < image.height; y++) begin
      for (int x = 0; x < image.width; x++) begin
        int red   = base_red + (x * 7 + y * 3) % 150 + random.range(0, 40);
        int green = base_green + (x * 5 + y * 11) % 150 + random.range(0, 40);
        int blue  = base_blue + (x * 3 + y * 13) % 150 + random.range(0, 40);
        red   = (red >= clip_level) ? clip_level - 1 : red;
        green = (green >= clip_level) ? clip_level - 1 : green;
        blue  = (blue >= clip_level) ? clip_level - 1 : blue;
        image.set(x, y, make_color(red, green, blue));
      end
    end
  endfunction

  function automatic void fill_color(hlr_image image, int color);
    foreach (image.pixels[i]) begin
      image.pixels[i] = color;
    end
  endfunction

  // Draw clipped shapes
  function automatic void add_ellipse(hlr_image image, hlr_random random, int clip_level, int center_x, int center_y,
                                      int radius_x, int radius_y);
    for (int y = center_y - radius_y; y <= center_y + radius_y; y++) begin
      for (int x = center_x - radius_x; x <= center_x + radius_x; x++) begin
        int dx = x - center_x;
        int dy = y - center_y;
        if (dx * dx * (radius_y + 1) * (radius_y + 1) + dy * dy * (radius_x + 1) * (radius_x + 1)
            <= (radius_x + 1) * (radius_x + 1) * (radius_y + 1) * (radius_y + 1)) begin
          image.set(x, y, hard_color(random, clip_level));
        end
      end
    end
  endfunction

  // Draw a V of two diagonals that meet at the bottom, so that two labels merge.
  function automatic void add_vee(hlr_image image, hlr_random random, int clip_level, int left, int top, int depth);
    for (int i = 0; i <= depth; i++) begin
      image.set(left + i, top + i, hard_color(random, clip_level));
      image.set(left + 2 * depth - i, top + i, hard_color(random, clip_level));
    end
  endfunction

  // Draw a U shape
  function automatic void add_cup(hlr_image image, hlr_random random, int clip_level, int left, int top, int span,
                                  int depth);
    for (int y = top; y <= top + depth; y++) begin
      image.set(left, y, hard_color(random, clip_level));
      image.set(left + span, y, hard_color(random, clip_level));
    end
    for (int x = left; x <= left + span; x++) begin
      image.set(x, top + depth, hard_color(random, clip_level));
    end
  endfunction

  function automatic void add_checker(hlr_image image, hlr_random random, int clip_level, int left, int top,
                                      int span_x, int span_y);
    for (int y = top; y < top + span_y; y++) begin
      for (int x = left; x < left + span_x; x++) begin
        if (((x + y) % 2) == 0) begin
          image.set(x, y, hard_color(random, clip_level));
        end
      end
    end
  endfunction

  function automatic void add_line(hlr_image image, hlr_random random, int clip_level, int x, int y, int step_x,
                                   int step_y, int length);
    for (int i = 0; i < length; i++) begin
      image.set(x + i * step_x, y + i * step_y, hard_color(random, clip_level));
    end
  endfunction

  // Scatter clipped pixels
  function automatic void add_speckle(hlr_image image, hlr_random random, int clip_level, int left, int top,
                                      int span_x, int span_y, int percent);
    for (int y = top; y < top + span_y; y++) begin
      for (int x = left; x < left + span_x; x++) begin
        if (random.chance(percent)) begin
          image.set(x, y, hard_color(random, clip_level));
        end
      end
    end
  endfunction

  // Mix highlights of all shapes
  function automatic void add_highlights(hlr_image image, hlr_random random, int clip_level, int spacing);
    int x = random.range(0, spacing);
    while (x < image.width) begin
      int y     = random.range(0, image.height - 1);
      int shape = random.range(0, 9);
      case (shape)
        0, 1, 2: add_ellipse(image, random, clip_level, x, y, random.range(0, 4), random.range(0, 2));
        3:       add_vee(image, random, clip_level, x, random.range(0, image.height / 2), random.range(1, 4));
        4:       add_cup(image, random, clip_level, x, random.range(0, image.height / 2), random.range(2, 12),
                         random.range(1, 4));
        5:       add_checker(image, random, clip_level, x, random.range(0, image.height / 2), random.range(2, 10),
                             random.range(2, 5));
        6:       add_line(image, random, clip_level, x, 0, 1, 1, image.height);
        7:       add_line(image, random, clip_level, x, 0, -1, 1, image.height);
        8:       add_speckle(image, random, clip_level, x, 0, random.range(4, 16), image.height, 30);
        default: image.set(x, y, hard_color(random, clip_level));
      endcase
      x = x + random.range(spacing / 2, spacing * 3 / 2);
    end
  endfunction

endpackage
