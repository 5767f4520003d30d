// Bit-exact reference model of one stripe of the disparity refinement unit.
package dru_model_pkg;

  localparam int INVALID = 12'hFFF;
  localparam int DISP_MAX = 12'hFFE;

  typedef logic signed [127:0] wide_t;

  // SEGMENT ENTRY
  typedef struct {
    longint n;
    longint sx;
    longint sy;
    longint sd;
    longint sxx;
    longint syy;
    longint sxy;
    longint sxd;
    longint syd;
  } sums_t;

  typedef struct {
    int a;          // s7.16
    int b;          // s7.16
    int c;          // s18.8
    bit valid;
  } model_plane_t;

  // Events that directed tests must reach, counted over one stripe.
  typedef struct {
    int merges;
    int alloc_after_merge;
    int top_links;
    int fill_left;
    int fill_top;
    int fill_none;
    int overflow_beside_label;
    int roots;
    int roots_empty;
    int roots_single;
    int roots_det_zero;
    int roots_solved;
    int saturated_ab;
    int saturated_c;
    int clamp_low;
    int clamp_high;
  } model_stats_t;

  // ARITHMETIC
  function automatic int abs_diff(int p, int q);
    return (p > q) ? p - q : q - p;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint wrap(longint value, int bits);
    return value & ((64'sd1 <<< bits) - 1);
  endfunction

  function automatic int saturate(wide_t value, int bits, ref bit hit);
    wide_t high;
    wide_t low;
    high = (128'sd1 <<< (bits - 1)) - 1;
    low = -(128'sd1 <<< (bits - 1));
    if (value > high) begin
      hit = 1;
      return int'(high);
    end
    if (value < low) begin
      hit = 1;
      return int'(low);
    end
    return int'(value);
  endfunction

  function automatic sums_t add_sums(sums_t p, sums_t q);
    sums_t r;
    r.n   = wrap(p.n + q.n, 16);
    r.sx  = wrap(p.sx + q.sx, 25);
    r.sy  = wrap(p.sy + q.sy, 20);
    r.sd  = wrap(p.sd + q.sd, 28);
    r.sxx = wrap(p.sxx + q.sxx, 35);
    r.syy = wrap(p.syy + q.syy, 24);
    r.sxy = wrap(p.sxy + q.sxy, 29);
    r.sxd = wrap(p.sxd + q.sxd, 37);
    r.syd = wrap(p.syd + q.syd, 32);
    return r;
  endfunction

  function automatic sums_t pixel_moments(int x, int y, int d);
    sums_t m;
    m.n   = 1;
    m.sx  = x;
    m.sy  = y;
    m.sd  = d;
    m.sxx = longint'(x) * x;
    m.syy = longint'(y) * y;
    m.sxy = longint'(x) * y;
    m.sxd = longint'(x) * d;
    m.syd = longint'(y) * d;
    return m;
  endfunction

  function automatic sums_t zero_sums();
    sums_t z;
    z = '{default: 0};
    return z;
  endfunction

  // Entry as the four macros hold it, before the plane is written.
  function automatic logic [255:0] pack_sums(sums_t s);
    logic [255:0] e;
    e = '0;
    e[15:0]    = s.n[15:0];
    e[40:16]   = s.sx[24:0];
    e[60:41]   = s.sy[19:0];
    e[88:61]   = s.sd[27:0];
    e[123:89]  = s.sxx[34:0];
    e[147:124] = s.syy[23:0];
    e[176:148] = s.sxy[28:0];
    e[213:177] = s.sxd[36:0];
    e[245:214] = s.syd[31:0];
    return e;
  endfunction

  // PLANE SOLVE
  function automatic model_plane_t solve_plane(sums_t s, ref model_stats_t stats);
    model_plane_t p;
    wide_t n, sx, sy, sd, sxx, syy, sxy, sxd, syd;
    wide_t c11, c12, c13, c22, c23, c33;
    wide_t det, num_a, num_b, num_c;
    bit hit_ab;
    bit hit_c;

    p = '{a: 0, b: 0, c: 0, valid: 0};
    n = s.n;
    sx = s.sx;
    sy = s.sy;
    sd = s.sd;
    sxx = s.sxx;
    syy = s.syy;
    sxy = s.sxy;
    sxd = s.sxd;
    syd = s.syd;

    c11 = syy * n - sy * sy;
    c12 = sx * sy - sxy * n;
    c13 = sxy * sy - syy * sx;
    c22 = sxx * n - sx * sx;
    c23 = sxy * sx - sxx * sy;
    c33 = sxx * syy - sxy * sxy;
    det = sxx * c11 + sxy * c12 + sx * c13;
    num_a = sxd * c11 + syd * c12 + sd * c13;
    num_b = sxd * c12 + syd * c22 + sd * c23;
    num_c = sxd * c13 + syd * c23 + sd * c33;

    if (n == 0) begin
      stats.roots_empty++;
      return p;
    end

    p.valid = 1;
    if (n < 3 || det == 0) begin
      if (n < 3) stats.roots_single++;
      else stats.roots_det_zero++;
      p.c = int'((sd * 256) / n);
      return p;
    end

    // SystemVerilog signed division truncates toward zero, as the solver must.
    stats.roots_solved++;
    hit_ab = 0;
    hit_c = 0;
    p.a = saturate((num_a * 65536) / det, 24, hit_ab);
    p.b = saturate((num_b * 65536) / det, 24, hit_ab);
    p.c = saturate((num_c * 256) / det, 27, hit_c);
    if (hit_ab) stats.saturated_ab++;
    if (hit_c) stats.saturated_c++;
    return p;
  endfunction

  // PLANE EVALUATION
  // Returns the rounded code before the clamp.
  function automatic longint plane_value(model_plane_t p, int x, int y);
    longint v;
    v = longint'(p.a) * x + longint'(p.b) * y + longint'(p.c) * 256;
    if (v >= 0) return (v + 32768) >>> 16;
    return -((-v + 32768) >>> 16);
  endfunction

  // STRIPE MODEL
  class dru_model;
    int seg_depth;

    // configuration
    int width;
    int rows;
    int lr_max;
    int link_max;
    int fit_max;

    // input maps, index y * width + x
    int left_map[];
    int right_map[];

    // pass one
    logic [31:0] pass1_words[];
    int eqv[];
    int alloc_count;
    sums_t entry[];
    int unlabeled;

    // between passes and pass two
    sums_t folded[];
    model_plane_t plane[];
    logic [31:0] pass2_words[];
    int filled;

    model_stats_t stats;

    function new(int seg_depth = 128);
      this.seg_depth = seg_depth;
      width = 16;
      rows = 1;
      lr_max = 16;
      link_max = 16;
      fit_max = 8;
    endfunction

    function void configure(int width, int rows, int lr_max, int link_max, int fit_max);
      this.width = width;
      this.rows = rows;
      this.lr_max = lr_max;
      this.link_max = link_max;
      this.fit_max = fit_max;
      left_map = new[width * rows];
      right_map = new[width * rows];
      foreach (left_map[i]) left_map[i] = INVALID;
      foreach (right_map[i]) right_map[i] = INVALID;
    endfunction

    function int pixels();
      return width * rows;
    endfunction

    // PASS ONE
    function void run_pass_one();
      int stored_d[];
      bit stored_lv[];
      int stored_label[];
      bit row_has_label;
      int row_label;
      bit merged_before;

      stored_d = new[pixels()];
      stored_lv = new[pixels()];
      stored_label = new[pixels()];
      pass1_words = new[pixels()];
      eqv = new[seg_depth];
      entry = new[seg_depth];
      foreach (eqv[e]) eqv[e] = e;
      foreach (entry[e]) entry[e] = zero_sums();
      alloc_count = 0;
      unlabeled = 0;
      stats = '{default: 0};
      merged_before = 0;

      for (int y = 0; y < rows; y++) begin
        row_has_label = 0;
        row_label = 0;
        for (int x = 0; x < width; x++) begin
          int i;
          int d_left;
          int x_right;
          bit survive;
          int dc;
          bit has_left;
          bit has_top;
          bit link_left;
          bit link_top;
          int root_left;
          int root_top;
          int label;
          bit lv;
          bit labeled;
          bit allocate;
          bit merge;
          bit in_fit;

          i = y * width + x;
          has_left = (x > 0);
          has_top = (y > 0);

          // consistency check
          d_left = left_map[i] & 12'hFFF;
          x_right = x - ((d_left + 8) >> 4);
          survive = (d_left != INVALID) && (x_right >= 0);
          if (survive) begin
            int d_right;
            d_right = right_map[y * width + x_right] & 12'hFFF;
            survive = (d_right != INVALID) && (abs_diff(d_left, d_right) <= lr_max);
          end
          dc = survive ? d_left : INVALID;

          // neighbour links
          link_left = survive && has_left && stored_d[i - 1] != INVALID && stored_lv[i - 1]
                      && abs_diff(dc, stored_d[i - 1]) <= link_max;
          link_top = survive && has_top && stored_d[i - width] != INVALID && stored_lv[i - width]
                     && abs_diff(dc, stored_d[i - width]) <= link_max;
          root_left = has_left ? stored_label[i - 1] : 0;
          root_top = link_top ? eqv[stored_label[i - width]] : 0;
          if (link_top) stats.top_links++;

          // label choice
          label = 0;
          lv = 0;
          labeled = 0;
          allocate = 0;
          merge = 0;
          if (survive) begin
            if (link_left && link_top) begin
              label = (root_left < root_top) ? root_left : root_top;
              merge = (root_left != root_top);
              labeled = 1;
            end else if (link_left) begin
              label = root_left;
              labeled = 1;
            end else if (link_top) begin
              label = root_top;
              labeled = 1;
            end else if (alloc_count < seg_depth) begin
              label = alloc_count;
              allocate = 1;
              labeled = 1;
              alloc_count++;
            end else begin
              unlabeled++;
            end
            lv = labeled;
          end else if (row_has_label) begin
            label = row_label;
            lv = 1;
            stats.fill_left++;
          end else if (has_top && stored_lv[i - width]) begin
            label = stored_label[i - width];
            lv = 1;
            stats.fill_top++;
          end else begin
            stats.fill_none++;
          end

          // merge into the smaller root
          if (merge) begin
            int high;
            high = (root_left > root_top) ? root_left : root_top;
            for (int e = 0; e < alloc_count; e++) begin
              if (eqv[e] == high) eqv[e] = label;
            end
            stats.merges++;
          end
          if (allocate && merged_before) stats.alloc_after_merge++;
          merged_before = merge;

          // An unlabeled neighbour within the link threshold must not connect.
          if (labeled) begin
            if (has_left && stored_d[i - 1] != INVALID && !stored_lv[i - 1] && abs_diff(dc, stored_d[i - 1]) <= link_max)
              stats.overflow_beside_label++;
            else if (has_top && stored_d[i - width] != INVALID && !stored_lv[i - width]
                     && abs_diff(dc, stored_d[i - width]) <= link_max)
              stats.overflow_beside_label++;
          end

          // fit gate
          in_fit = labeled
                   && (!has_left || stored_d[i - 1] == INVALID || abs_diff(dc, stored_d[i - 1]) <= fit_max)
                   && (!has_top || stored_d[i - width] == INVALID || abs_diff(dc, stored_d[i - width]) <= fit_max);

          // segment table
          if (allocate) begin
            entry[label] = in_fit ? pixel_moments(x, y, dc) : zero_sums();
          end else if (in_fit) begin
            entry[label] = add_sums(entry[label], pixel_moments(x, y, dc));
          end

          stored_d[i] = dc;
          stored_lv[i] = lv;
          stored_label[i] = label;
          if (survive && labeled) begin
            row_has_label = 1;
            row_label = label;
          end

          pass1_words[i] = {11'd0, in_fit, lv, label[6:0], dc[11:0]};
        end
      end
    endfunction

    // FOLD AND SOLVE
    function void fold_and_solve();
      folded = new[seg_depth];
      plane = new[seg_depth];
      for (int e = 0; e < alloc_count; e++) folded[e] = entry[e];
      for (int e = 0; e < alloc_count; e++) begin
        if (eqv[e] != e) folded[eqv[e]] = add_sums(folded[eqv[e]], folded[e]);
      end
      foreach (plane[e]) plane[e] = '{a: 0, b: 0, c: 0, valid: 0};
      for (int e = 0; e < alloc_count; e++) begin
        if (eqv[e] == e) begin
          stats.roots++;
          plane[e] = solve_plane(folded[e], stats);
        end
      end
    endfunction

    // PASS TWO
    function void run_pass_two(logic [31:0] readback[]);
      pass2_words = new[pixels()];
      filled = 0;
      for (int i = 0; i < pixels(); i++) begin
        logic [31:0] word;
        int d;
        int x;
        int y;
        int result;
        bit fill;

        word = readback[i];
        d = word[11:0];
        x = i % width;
        y = i / width;
        result = d;
        fill = 0;
        if (d == INVALID) begin
          int label;
          label = word[18:12];
          if (word[19] && label < alloc_count && plane[eqv[label]].valid) begin
            longint value;
            value = plane_value(plane[eqv[label]], x, y);
            if (value < 0) begin
              result = 0;
              stats.clamp_low++;
            end else if (value > DISP_MAX) begin
              result = DISP_MAX;
              stats.clamp_high++;
            end else begin
              result = int'(value);
            end
            fill = 1;
            filled++;
          end
        end
        pass2_words[i] = {1'b1, 18'd0, fill, result[11:0]};
      end
    endfunction

    // Whole stripe, with the pass-one words read back unchanged.
    function void run();
      run_pass_one();
      fold_and_solve();
      run_pass_two(pass1_words);
    endfunction

    function bit last_of_row(int i);
      return (i % width) == width - 1;
    endfunction
  endclass

endpackage
