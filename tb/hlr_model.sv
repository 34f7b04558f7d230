// Varde-HLR reference model

package hlr_model_pkg;

  localparam int LABEL_LIMIT    = 511;
  localparam int FRACTION_BITS  = 15;
  localparam int COUNT_LIMIT    = 15;
  localparam int RATIO_LIMIT    = 32767;
  localparam int OUTPUT_LIMIT   = 4095;

  // Event bits of IRQ_STATUS
  localparam int EV_P1_FRAME_DONE   = 0;
  localparam int EV_RESOLVE_DONE    = 1;
  localparam int EV_P2_FRAME_DONE   = 2;
  localparam int EV_LABEL_OVERFLOW  = 3;
  localparam int EV_P1_FRAME_ERROR  = 4;
  localparam int EV_P1_LINE_ERROR   = 5;
  localparam int EV_P2_FRAME_ERROR  = 6;
  localparam int EVENT_COUNT        = 7;

  // The core raises an event within this many cycles of accepting the causing beat.
  localparam longint EVENT_DELAY = 24;
  localparam longint NEVER       = 64'h3fff_ffff_ffff_ffff;

  // Bound the resolve of 511 labels, with room for the queues to drain.
  localparam longint RESOLVE_BOUND = 21000;

  typedef struct {
    int clip_level;
    int width;
    int height;
    int min_samples;
    bit rebuild_en;
  } settings_t;

  // Each channel is a 20-bit word: a 5-bit code above a 15-bit fraction
  typedef struct {
    longint red;
    longint green;
    longint blue;
    int     count;
  } entry_t;

  typedef struct {
    int     label;
    longint red;
    longint green;
    longint blue;
    int     pixels;
  } update_t;

  typedef struct {
    int     bit_index;
    longint first;
    longint last;
    bit     certain;
    int     frame;
  } occurrence_t;

  function automatic settings_t reset_settings();
    settings_t settings;
    settings.clip_level  = 1023;
    settings.width       = 1920;
    settings.height      = 1080;
    settings.min_samples = 1;
    settings.rebuild_en  = 1'b1;
    return settings;
  endfunction

  // Color fields
  function automatic int red_of(int color);
    return (color >> 20) & 10'h3ff;
  endfunction

  function automatic int green_of(int color);
    return (color >> 10) & 10'h3ff;
  endfunction

  function automatic int blue_of(int color);
    return color & 10'h3ff;
  endfunction

  function automatic int make_color(int red, int green, int blue);
    return ((red & 10'h3ff) << 20) | ((green & 10'h3ff) << 10) | (blue & 10'h3ff);
  endfunction

  // Statistics arithmetic
  localparam bit [31:0] DITHER_SEED = 32'h6d2b_79f5;

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int code_of(longint channel);
    return int'(channel >> FRACTION_BITS);
  endfunction

  function automatic int shift_of(longint channel);
    return (code_of(channel) == 0) ? 0 : code_of(channel) - 1;
  endfunction

  function automatic longint mantissa_of(longint channel);
    longint fraction = channel & ((longint'(1) << FRACTION_BITS) - 1);
    return (code_of(channel) == 0) ? fraction : fraction + (longint'(1) << FRACTION_BITS);
  endfunction

  function automatic longint value_of(longint channel);
    return mantissa_of(channel) << shift_of(channel);
  endfunction

  // Largest shift of an entry's channels
  function automatic int entry_shift(entry_t entry);
    int shift = shift_of(entry.red);
    if (shift_of(entry.green) > shift) begin
      shift = shift_of(entry.green);
    end
    if (shift_of(entry.blue) > shift) begin
      shift = shift_of(entry.blue);
    end
    return shift;
  endfunction

  // Round v / 2^k with the low 16 bits of the dither word
  function automatic longint align_value(longint value, int shift, bit [31:0] noise);
    longint mask = (longint'(1) << shift) - 1;
    return (value + (longint'(noise[15:0]) & mask)) >> shift;
  endfunction

  // Add an aligned addend to a mantissa with shift s and encode the result
  function automatic longint encode_sum(longint mantissa, longint addend, int shift, bit [31:0] noise);
    longint total = mantissa + addend;
    if (total >= (longint'(1) << 16)) begin
      total = (total + longint'(noise[31])) >> 1;
      shift = shift + 1;
    end
    if (total < (longint'(1) << FRACTION_BITS)) begin
      return total;
    end
    return (longint'(shift + 1) << FRACTION_BITS) | (total & ((longint'(1) << FRACTION_BITS) - 1));
  endfunction

  function automatic longint add_channel(longint channel, longint value, bit [31:0] noise);
    return encode_sum(mantissa_of(channel), align_value(value, shift_of(channel), noise), shift_of(channel), noise);
  endfunction

  function automatic longint fold_channel(longint root, longint child, bit [31:0] noise);
    if (shift_of(root) >= shift_of(child)) begin
      return encode_sum(mantissa_of(root), align_value(mantissa_of(child), shift_of(root) - shift_of(child), noise),
                        shift_of(root), noise);
    end
    return encode_sum(mantissa_of(child), align_value(mantissa_of(root), shift_of(child) - shift_of(root), noise),
                      shift_of(child), noise);
  endfunction

  function automatic int saturate_count(int count);
    return (count > COUNT_LIMIT) ? COUNT_LIMIT : count;
  endfunction

  function automatic entry_t zero_entry();
    entry_t entry;
    entry.red   = 0;
    entry.green = 0;
    entry.blue  = 0;
    entry.count = 0;
    return entry;
  endfunction

  function automatic entry_t add_update(entry_t entry, update_t update, bit [31:0] noise);
    entry.red   = add_channel(entry.red, update.red, noise);
    entry.green = add_channel(entry.green, update.green, noise);
    entry.blue  = add_channel(entry.blue, update.blue, noise);
    entry.count = saturate_count(entry.count + update.pixels);
    return entry;
  endfunction

  function automatic entry_t fold_entry(entry_t root, entry_t child, bit [31:0] noise);
    entry_t sum;
    sum.red   = fold_channel(root.red, child.red, noise);
    sum.green = fold_channel(root.green, child.green, noise);
    sum.blue  = fold_channel(root.blue, child.blue, noise);
    sum.count = saturate_count(root.count + child.count);
    return sum;
  endfunction

  // Ratio word
  function automatic longint ratio_of(longint value, longint reference);
    longint quotient;
    quotient = (value * 2048) / reference;
    return (quotient > RATIO_LIMIT) ? RATIO_LIMIT : quotient;
  endfunction

  function automatic bit [31:0] ratio_word(entry_t stored, int min_samples);
    bit [31:0] word;
    entry_t entry;
    if (stored.count < min_samples) begin
      return 32'd0;
    end
    entry.red   = value_of(stored.red);
    entry.green = value_of(stored.green);
    entry.blue  = value_of(stored.blue);

    // Take the smallest sum as the reference, with ties going to green, then red, then blue.
    if (entry.green <= entry.red && entry.green <= entry.blue) begin
      if (entry.green == 0) begin
        return 32'd0;
      end
      word[31:30] = 2'd2;
      word[29:15] = 15'(ratio_of(entry.red, entry.green));
      word[14:0]  = 15'(ratio_of(entry.blue, entry.green));
    end else if (entry.red <= entry.blue) begin
      if (entry.red == 0) begin
        return 32'd0;
      end
      word[31:30] = 2'd1;
      word[29:15] = 15'(ratio_of(entry.green, entry.red));
      word[14:0]  = 15'(ratio_of(entry.blue, entry.red));
    end else begin
      if (entry.blue == 0) begin
        return 32'd0;
      end
      word[31:30] = 2'd3;
      word[29:15] = 15'(ratio_of(entry.red, entry.blue));
      word[14:0]  = 15'(ratio_of(entry.green, entry.blue));
    end
    return word;
  endfunction

  // Rebuild one pixel
  function automatic bit [35:0] plain_pixel(int color);
    return {2'b00, 10'(red_of(color)), 2'b00, 10'(green_of(color)), 2'b00, 10'(blue_of(color))};
  endfunction

  function automatic int fill_channel(int value, int reference_value, int ratio, int clip_level);
    longint product;
    if (value < clip_level) begin
      return value;
    end
    product = (longint'(reference_value) * ratio + 1024) >> 11;
    if (product < value) begin
      product = value;
    end
    if (product > OUTPUT_LIMIT) begin
      product = OUTPUT_LIMIT;
    end
    return int'(product);
  endfunction

  function automatic bit [35:0] rebuilt_pixel(int color, bit [31:0] word, int clip_level);
    int channel[3];
    int reference;
    int first;
    int second;
    channel[0] = red_of(color);
    channel[1] = green_of(color);
    channel[2] = blue_of(color);
    reference  = int'(word[31:30]) - 1;
    first      = (reference == 0) ? 1 : 0;
    second     = (reference == 2) ? 1 : 2;
    channel[first]  = fill_channel(channel[first], channel[reference], int'(word[29:15]), clip_level);
    channel[second] = fill_channel(channel[second], channel[reference], int'(word[14:0]), clip_level);
    return {12'(channel[0]), 12'(channel[1]), 12'(channel[2])};
  endfunction

  // Model one pass-1 frame
  class hlr_frame;
    int        index;
    settings_t settings;
    int        beats_per_line;
    int        total_beats;
    int        beats_seen;
    bit        ended;
    longint    end_cycle;
    bit        overflow;
    bit        beat_overflow;
    int        next_label;
    int        label_count;
    int        parent[512];
    entry_t    entries[512];
    bit [31:0] dither;
    entry_t    folded[512];
    int        root[512];
    bit [31:0] words[512];
    int        merges;
    int        line_merges[];
    int        line_links[];
    int        line_near[];
    int        line_updates[];
    int        line_allocations[];
    int        last_merge[2];
    int        updates;
    longint    replay_done;
    bit [63:0] pixel_beats[$];
    bit [19:0] sent[$];
    longint    accept_cycles[$];

    // Row above and current row
    bit above_clip[];
    int above_label[];
    int above_color[];
    bit above_counted[];
    bit row_clip[];
    int row_label[];
    int row_color[];
    bit row_counted[];
    int row;
    int beat_in_row;

    function new(int index, settings_t settings);
      this.index          = index;
      this.settings       = settings;
      this.beats_per_line = settings.width / 2;
      this.total_beats    = beats_per_line * settings.height;
      this.beats_seen     = 0;
      this.ended          = 1'b0;
      this.end_cycle      = 0;
      this.overflow       = 1'b0;
      this.beat_overflow  = 1'b0;
      this.next_label     = 1;
      this.label_count    = 0;
      this.merges         = 0;
      this.updates        = 0;
      this.replay_done    = -1;
      this.row            = 0;
      this.beat_in_row    = 0;
      this.dither         = DITHER_SEED;
      above_clip    = new[settings.width];
      above_label   = new[settings.width];
      above_color   = new[settings.width];
      above_counted = new[settings.width];
      row_clip      = new[settings.width];
      row_label     = new[settings.width];
      row_color     = new[settings.width];
      row_counted   = new[settings.width];
      line_merges      = new[settings.height];
      line_links       = new[settings.height];
      line_near        = new[settings.height];
      line_updates     = new[settings.height];
      line_allocations = new[settings.height];
      last_merge       = '{0, 0};
      for (int i = 0; i < 512; i++) begin
        parent[i]  = i;
        entries[i] = zero_entry();
        words[i]   = 32'd0;
        root[i]    = i;
      end
    endfunction

    function automatic bit is_clipped(int color);
      return red_of(color) >= settings.clip_level || green_of(color) >= settings.clip_level
          || blue_of(color) >= settings.clip_level;
    endfunction

    // Union-find, smaller root on top
    function automatic int find(int label);
      int node = label;
      while (parent[node] != node) begin
        node = parent[node];
      end
      return node;
    endfunction

    function automatic void merge(int first, int second);
      int first_root;
      int second_root;
      if (first == second) begin
        return;
      end
      merges++;
      line_merges[row]++;
      first_root  = find(first);
      second_root = find(second);

      // Count link and near merges
      if (first_root != second_root) begin
        line_links[row]++;
      end else if (first == last_merge[0] || first == last_merge[1] || second == last_merge[0]
                   || second == last_merge[1]) begin
        line_near[row]++;
      end
      last_merge = '{first, second};
      if (first_root < second_root) begin
        parent[second_root] = first_root;
      end else if (second_root < first_root) begin
        parent[first_root] = second_root;
      end
    endfunction

    function automatic void add_sample(ref update_t update, int color);
      update.red    += red_of(color);
      update.green  += green_of(color);
      update.blue   += blue_of(color);
      update.pixels += 1;
    endfunction

    // Label and sample one pixel
    function automatic update_t visit(int x, int color, output bit clipped, output int label);
      update_t update;
      bit nw_present;
      bit n_present;
      bit ne_present;
      bit w_present;
      bit nw_labeled;
      bit n_labeled;
      bit ne_labeled;
      bit w_labeled;
      update.label  = 0;
      update.red    = 0;
      update.green  = 0;
      update.blue   = 0;
      update.pixels = 0;
      label         = 0;

      nw_present = row > 0 && x > 0;
      n_present  = row > 0;
      ne_present = row > 0 && x + 1 < settings.width;
      w_present  = x > 0;
      nw_labeled = nw_present && above_clip[x-1] && above_label[x-1] != 0;
      n_labeled  = n_present && above_clip[x] && above_label[x] != 0;
      ne_labeled = ne_present && above_clip[x+1] && above_label[x+1] != 0;
      w_labeled  = w_present && row_clip[x-1] && row_label[x-1] != 0;
      clipped    = is_clipped(color);

      if (clipped) begin
        // Take a label
        if (n_labeled) begin
          label = above_label[x];
        end else if (ne_labeled) begin
          label = above_label[x+1];
          if (w_labeled) begin
            merge(above_label[x+1], row_label[x-1]);
          end else if (nw_labeled) begin
            merge(above_label[x+1], above_label[x-1]);
          end
        end else if (w_labeled) begin
          label = row_label[x-1];
        end else if (nw_labeled) begin
          label = above_label[x-1];
        end else if (next_label <= LABEL_LIMIT) begin
          label              = next_label;
          parent[label]      = label;
          entries[label]     = zero_entry();
          next_label         = next_label + 1;
          line_allocations[row]++;
        end else begin
          overflow      = 1'b1;
          beat_overflow = 1'b1;
        end

        // Count uncounted causal neighbors
        update.label = label;
        if (nw_present && !above_clip[x-1] && !above_counted[x-1]) begin
          above_counted[x-1] = 1'b1;
          add_sample(update, above_color[x-1]);
        end
        if (n_present && !above_clip[x] && !above_counted[x]) begin
          above_counted[x] = 1'b1;
          add_sample(update, above_color[x]);
        end
        if (ne_present && !above_clip[x+1] && !above_counted[x+1]) begin
          above_counted[x+1] = 1'b1;
          add_sample(update, above_color[x+1]);
        end
        if (w_present && !row_clip[x-1] && !row_counted[x-1]) begin
          row_counted[x-1] = 1'b1;
          add_sample(update, row_color[x-1]);
        end
        row_counted[x] = 1'b0;
      end else begin
        // Count toward a clipped neighbor
        row_counted[x] = 1'b1;
        if (nw_present && above_clip[x-1]) begin
          update.label = above_label[x-1];
        end else if (n_present && above_clip[x]) begin
          update.label = above_label[x];
        end else if (ne_present && above_clip[x+1]) begin
          update.label = above_label[x+1];
        end else if (w_present && row_clip[x-1]) begin
          update.label = row_label[x-1];
        end else begin
          row_counted[x] = 1'b0;
        end
        if (row_counted[x]) begin
          add_sample(update, color);
        end
      end

      row_clip[x]  = clipped;
      row_label[x] = label;
      row_color[x] = color;

      // Drop samples of label 0
      if (update.label == 0) begin
        update.pixels = 0;
      end
      return update;
    endfunction

    function automatic void apply(update_t update);
      if (update.pixels == 0) begin
        return;
      end
      updates++;
      line_updates[row]++;
      entries[update.label] = add_update(entries[update.label], update, dither);
      dither                = xorshift(dither);
    endfunction

    // Label one pixel beat
    function automatic bit [19:0] beat(bit [63:0] data);
      update_t update_a;
      update_t update_b;
      bit clipped_a;
      bit clipped_b;
      int label_a;
      int label_b;
      int x;
      x             = 2 * beat_in_row;
      beat_overflow = 1'b0;
      update_a = visit(x, int'(data[29:0]), clipped_a, label_a);
      update_b = visit(x + 1, int'(data[61:32]), clipped_b, label_b);

      // Merge updates of one label
      if (update_a.pixels != 0 && update_b.pixels != 0 && update_a.label == update_b.label) begin
        update_a.red    += update_b.red;
        update_a.green  += update_b.green;
        update_a.blue   += update_b.blue;
        update_a.pixels += update_b.pixels;
        apply(update_a);
      end else begin
        apply(update_a);
        apply(update_b);
      end

      // Advance the position
      beats_seen++;
      beat_in_row++;
      if (beat_in_row == beats_per_line) begin
        beat_in_row   = 0;
        row           = row + 1;
        above_clip    = row_clip;
        above_label   = row_label;
        above_color   = row_color;
        above_counted = row_counted;
        row_clip      = new[settings.width];
        row_label     = new[settings.width];
        row_color     = new[settings.width];
        row_counted   = new[settings.width];
      end
      return {clipped_b, 9'(label_b), clipped_a, 9'(label_a)};
    endfunction

    // Flatten, fold and divide
    function automatic void resolve();
      bit [31:0] noise;
      label_count = next_label - 1;
      for (int label = 1; label <= label_count; label++) begin
        root[label]   = find(label);
        folded[label] = entries[label];
      end
      noise = DITHER_SEED;
      for (int child = 1; child <= label_count; child++) begin
        if (root[child] != child) begin
          folded[root[child]] = fold_entry(folded[root[child]], folded[child], noise);
          noise               = xorshift(noise);
        end
      end
      for (int label = 1; label <= label_count; label++) begin
        words[label] = ratio_word(folded[root[label]], settings.min_samples);
      end
    endfunction

    function automatic int root_count();
      int count = 0;
      for (int label = 1; label <= label_count; label++) begin
        if (root[label] == label) begin
          count++;
        end
      end
      return count;
    endfunction

    function automatic int rebuilding_roots();
      int count = 0;
      for (int label = 1; label <= label_count; label++) begin
        if (root[label] == label && words[label] != 0) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

  // Record one replay beat. Its expected output is settled when the beat leaves.
  class hlr_replay_beat;
    bit [79:0] data;
    bit        last;
    bit        user;
    int        frame_index;
    bit        either;
    longint    accept_cycle;
  endclass

  // Model framing, pairing and events
  class hlr_model;
    settings_t   core_settings;
    hlr_frame    frames[$];
    hlr_frame    open_frame;
    int          frames_ended;
    int          p2_next;
    int          p2_frame_index;
    int          p2_beats;
    bit          p2_open;
    bit          p2_pass_through;
    occurrence_t occurrences[$];
    int          last_label_count;
    string       model_error;

    function new();
      core_settings = reset_settings();
      core_reset(0);
    endfunction

    function automatic void note_event(int bit_index, longint first, longint last, bit certain, int frame = -1);
      occurrence_t occurrence;
      occurrence.bit_index = bit_index;
      occurrence.first     = first;
      occurrence.last      = last;
      occurrence.certain   = certain;
      occurrence.frame     = frame;
      occurrences.push_back(occurrence);
    endfunction

    // Clear the core state. Events that may still arrive stay allowed but are no longer required.
    function automatic void core_reset(longint now);
      frames.delete();
      open_frame      = null;
      frames_ended    = 0;
      p2_next         = 0;
      p2_frame_index  = -1;
      p2_beats        = 0;
      p2_open         = 1'b0;
      p2_pass_through = 1'b1;
      model_error     = "";
      foreach (occurrences[i]) begin
        if (occurrences[i].last + EVENT_DELAY >= now) begin
          occurrences[i].certain = 1'b0;
          occurrences[i].last    = now + 4096;
        end
      end
    endfunction

    function automatic void end_frame(longint now);
      open_frame.ended     = 1'b1;
      open_frame.end_cycle = now;
      open_frame.resolve();
      last_label_count = open_frame.label_count;
      note_event(EV_P1_FRAME_DONE, now, now + EVENT_DELAY, 1'b1);
      note_event(EV_RESOLVE_DONE, now, NEVER, 1'b1, open_frame.index);
      frames_ended++;
      open_frame = null;
    endfunction

    // Bound a resolve proven finished
    function automatic void resolve_seen(int frame_index, longint now);
      foreach (occurrences[i]) begin
        if (occurrences[i].bit_index == EV_RESOLVE_DONE && occurrences[i].frame == frame_index
            && occurrences[i].last > now) begin
          occurrences[i].last = now;
        end
      end
    endfunction

    // Bound resolves of released banks
    function automatic void refresh_resolves();
      foreach (occurrences[i]) begin
        int index = occurrences[i].frame;
        if (occurrences[i].bit_index == EV_RESOLVE_DONE && occurrences[i].last == NEVER && index >= 0
            && index < frames.size()) begin
          if (index < 2) begin
            occurrences[i].last = frames[index].end_cycle + RESOLVE_BOUND;
          end else if (frames[index - 2].replay_done >= 0) begin
            occurrences[i].last = ((frames[index].end_cycle > frames[index - 2].replay_done)
                                   ? frames[index].end_cycle : frames[index - 2].replay_done) + RESOLVE_BOUND;
          end
        end
      end
    endfunction

    // Accept one pass-1 beat
    function automatic bit p1_accept(bit [63:0] data, bit last, bit user, longint now, output bit [21:0] expected);
      bit [19:0] labels;
      expected = '0;
      if (user) begin
        if (open_frame != null) begin
          note_event(EV_P1_FRAME_ERROR, now, now + EVENT_DELAY, 1'b1);
          end_frame(now);
        end
        open_frame = new(frames.size(), core_settings);
        frames.push_back(open_frame);
      end else if (open_frame == null) begin
        note_event(EV_P1_FRAME_ERROR, now, now + EVENT_DELAY, 1'b1);
        return 1'b0;
      end

      // Check tlast against the count
      if (last != (open_frame.beat_in_row == open_frame.beats_per_line - 1)) begin
        note_event(EV_P1_LINE_ERROR, now, now + EVENT_DELAY, 1'b1);
      end

      labels = open_frame.beat(data);
      if (open_frame.beat_overflow) begin
        note_event(EV_LABEL_OVERFLOW, now, now + EVENT_DELAY, 1'b1);
      end
      expected = {user, last, labels};
      if (open_frame.beats_seen == open_frame.total_beats) begin
        end_frame(now);
      end
      return 1'b1;
    endfunction

    // Accept one replay beat
    function automatic hlr_replay_beat p2_accept(bit [79:0] data, bit last, bit user, longint now);
      hlr_replay_beat beat = new();
      beat.data         = data;
      beat.last         = last;
      beat.user         = user;
      beat.frame_index  = -1;
      beat.either       = 1'b0;
      beat.accept_cycle = now;

      if (user) begin
        // End the open frame early
        if (p2_open && !p2_pass_through) begin
          note_event(EV_P2_FRAME_ERROR, now, now + EVENT_DELAY, 1'b1);
          note_event(EV_P2_FRAME_DONE, now, now + EVENT_DELAY, 1'b1);
          frames[p2_frame_index].replay_done = now;
          beat.either = 1'b1;
        end

        // Pair with the next pass-1 frame, or pass through until frame 0 has ended.
        p2_open  = 1'b1;
        p2_beats = 0;
        if (frames_ended == 0) begin
          p2_pass_through = 1'b1;
          p2_frame_index  = -1;
        end else begin
          p2_pass_through = 1'b0;
          p2_frame_index  = p2_next;
          p2_next++;
        end
      end else if (!p2_open) begin
        note_event(EV_P2_FRAME_ERROR, now, now + EVENT_DELAY, !p2_pass_through);
        return beat;
      end

      if (p2_pass_through) begin
        return beat;
      end

      if (p2_frame_index >= frames.size()) begin
        model_error = $sformatf("replay paired with pass-1 frame %0d before that frame started", p2_frame_index);
        return beat;
      end
      beat.frame_index = p2_frame_index;
      p2_beats++;
      if (p2_beats == frames[p2_frame_index].total_beats) begin
        note_event(EV_P2_FRAME_DONE, now, now + EVENT_DELAY, 1'b1);
        frames[p2_frame_index].replay_done = now;
        p2_open = 1'b0;
      end
      return beat;
    endfunction

    // Rebuild by the paired frame
    function automatic bit [71:0] p2_output(hlr_replay_beat beat);
      bit [71:0] output_beat;
      hlr_frame frame;
      output_beat = {plain_pixel(int'(beat.data[69:40])), plain_pixel(int'(beat.data[29:0]))};
      if (beat.frame_index < 0) begin
        return output_beat;
      end
      frame = frames[beat.frame_index];
      if (!frame.settings.rebuild_en) begin
        return output_beat;
      end
      output_beat[35:0]  = fill_pixel(frame, int'(beat.data[29:0]), beat.data[39:30]);
      output_beat[71:36] = fill_pixel(frame, int'(beat.data[69:40]), beat.data[79:70]);
      return output_beat;
    endfunction

    function automatic bit [35:0] fill_pixel(hlr_frame frame, int color, bit [9:0] field);
      int label = int'(field[8:0]);
      if (!field[9] || label == 0 || label > frame.label_count || frame.words[label][31:30] == 2'd0) begin
        return plain_pixel(color);
      end
      return rebuilt_pixel(color, frame.words[label], frame.settings.clip_level);
    endfunction

    function automatic bit [71:0] p2_plain(hlr_replay_beat beat);
      return {plain_pixel(int'(beat.data[69:40])), plain_pixel(int'(beat.data[29:0]))};
    endfunction
  endclass

endpackage
