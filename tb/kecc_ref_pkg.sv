// Reference model of the RS(40,32) line code for the testbench

package kecc_ref_pkg;

  typedef logic [7:0] gf_t;
  typedef logic [39:0][7:0] word_t;
  typedef logic [7:0][7:0] syn_t;

  localparam logic [1:0] ST_CLEAN = 2'd0;
  localparam logic [1:0] ST_CORRECTED = 2'd1;
  localparam logic [1:0] ST_TRIAL = 2'd2;
  localparam logic [1:0] ST_POISON = 2'd3;

  // Where a line ends up, as the counters and logs see it
  localparam int PATH_CLEAN = 0;
  localparam int PATH_INLINE = 1;
  localparam int PATH_DECODER = 2;
  localparam int PATH_TRIAL = 3;
  localparam int PATH_DECODER_FAIL = 4;
  localparam int PATH_TRIAL_MISS = 5;
  localparam int PATH_TRIAL_MULTI = 6;
  localparam int PATH_PENDING = 7;

  typedef struct {
    logic [1:0] status;
    int path;
    logic [255:0] beat0;
    logic [255:0] beat1;
    int device;
    int info;
    int source;
    bit wrong;
  } verdict_t;

  typedef struct {
    word_t sent0;
    word_t sent1;
    word_t got0;
    word_t got1;
  } line_t;

  // The RS(40,32) code itself
  class kecc_code;

    static gf_t exp_table [0:509];
    static int log_table [0:255];
    static gf_t parity [0:31][0:7];
    static gf_t locator [0:9][0:4];

    // GF(2^8) over x^8+x^4+x^3+x^2+1
    static function gf_t mul(gf_t a, gf_t b);
      if (a == 8'd0 || b == 8'd0) return 8'd0;
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    static function gf_t inv(gf_t a);
      return exp_table[255 - log_table[a]];
    endfunction

    static function gf_t alpha_pow(int e);
      return exp_table[e % 255];
    endfunction

    // Half-burst bit 40*t + i is bit t of symbol i
    static function word_t to_word(logic [319:0] half);
      word_t w;
      for (int i = 0; i < 40; i++)
        for (int t = 0; t < 8; t++)
          w[i][t] = half[40*t + i];
      return w;
    endfunction

    static function logic [319:0] to_half(word_t w);
      logic [319:0] half;
      for (int i = 0; i < 40; i++)
        for (int t = 0; t < 8; t++)
          half[40*t + i] = w[i][t];
      return half;
    endfunction

    static function logic [255:0] to_beat(word_t w);
      logic [255:0] beat;
      for (int i = 0; i < 32; i++)
        for (int t = 0; t < 8; t++)
          beat[32*t + i] = w[i][t];
      return beat;
    endfunction

    static function syn_t syndromes(word_t w);
      syn_t s = '0;
      for (int i = 0; i < 40; i++) begin
        if (w[i] != 8'd0) begin
          int l = log_table[w[i]];
          for (int j = 0; j < 8; j++)
            s[j] ^= exp_table[(l + i*j) % 255];
        end
      end
      return s;
    endfunction

    // Error values at known symbol positions, from the first n syndromes; the
    // remaining syndromes must agree, or the error does not fit those positions
    static function bit fit_values(syn_t s, int pos [8], int n, output gf_t value [8]);
      gf_t m [8][9];
      for (int k = 0; k < 8; k++)
        value[k] = 8'd0;
      for (int j = 0; j < n; j++) begin
        for (int k = 0; k < n; k++)
          m[j][k] = alpha_pow(pos[k] * j);
        m[j][n] = s[j];
      end

      for (int c = 0; c < n; c++) begin
        int pivot = -1;
        gf_t scale;
        for (int r = c; r < n; r++)
          if (pivot < 0 && m[r][c] != 8'd0)
            pivot = r;
        if (pivot < 0)
          return 1'b0;
        for (int k = 0; k <= n; k++) begin
          gf_t swap = m[c][k];
          m[c][k] = m[pivot][k];
          m[pivot][k] = swap;
        end
        scale = inv(m[c][c]);
        for (int k = 0; k <= n; k++)
          m[c][k] = mul(m[c][k], scale);
        for (int r = 0; r < n; r++) begin
          if (r != c && m[r][c] != 8'd0) begin
            gf_t f = m[r][c];
            for (int k = 0; k <= n; k++)
              m[r][k] ^= mul(f, m[c][k]);
          end
        end
      end

      for (int k = 0; k < n; k++)
        value[k] = m[k][n];
      for (int j = 0; j < 8; j++) begin
        gf_t acc = 8'd0;
        for (int k = 0; k < n; k++)
          acc ^= mul(value[k], alpha_pow(pos[k] * j));
        if (acc != s[j])
          return 1'b0;
      end
      return 1'b1;
    endfunction

    static function void init();
      int x = 1;
      int pos [8];
      gf_t value [8];
      syn_t s;

      for (int i = 0; i < 255; i++) begin
        exp_table[i] = gf_t'(x);
        exp_table[i + 255] = gf_t'(x);
        log_table[x] = i;
        x = x << 1;
        if (x & 256)
          x ^= 'h11D;
      end
      log_table[0] = 0;

      // Check symbols of each unit data symbol
      for (int k = 0; k < 8; k++)
        pos[k] = 32 + k;
      for (int i = 0; i < 32; i++) begin
        for (int j = 0; j < 8; j++)
          s[j] = alpha_pow(i * j);
        void'(fit_values(s, pos, 8, value));
        for (int k = 0; k < 8; k++)
          parity[i][k] = value[k];
      end

      // Erasure locator of each device, prod (1 + alpha^(4d+q) x)
      for (int d = 0; d < 10; d++) begin
        gf_t c [5] = '{8'd1, 8'd0, 8'd0, 8'd0, 8'd0};
        for (int q = 0; q < 4; q++) begin
          gf_t root = alpha_pow(4*d + q);
          for (int k = 4; k > 0; k--)
            c[k] = c[k] ^ mul(root, c[k-1]);
        end
        for (int k = 0; k < 5; k++)
          locator[d][k] = c[k];
      end
    endfunction

    static function word_t encode(word_t w);
      for (int k = 0; k < 8; k++) begin
        gf_t check = 8'd0;
        for (int i = 0; i < 32; i++)
          check ^= mul(w[i], parity[i][k]);
        w[32 + k] = check;
      end
      return w;
    endfunction

    static function word_t random_codeword();
      word_t w = '0;
      for (int i = 0; i < 32; i++)
        w[i] = gf_t'($urandom);
      return encode(w);
    endfunction

    // Four modified syndromes with the device's symbols erased; all zero when
    // the error lies inside that device
    static function logic [31:0] erased(syn_t s, int device);
      logic [31:0] t;
      for (int i = 0; i < 4; i++) begin
        gf_t acc = 8'd0;
        for (int k = 0; k < 5; k++)
          acc ^= mul(locator[device][k], s[i + 4 - k]);
        t[8*i +: 8] = acc;
      end
      return t;
    endfunction

    static function word_t apply(word_t w, int pos [8], int n, gf_t value [8]);
      for (int k = 0; k < n; k++)
        w[pos[k]] ^= value[k];
      return w;
    endfunction

    // In-line corrector: 0 clean, 1 one device alone, 2 beyond one device (the
    // marked device plus one symbol, or up to two symbols with no mark), 3 not
    // fixable in line. With a mark, a word that fits both one unmarked device
    // and the marked device plus one symbol outside that device is not fixed in
    // line, because a codeword of weight nine joins the two fits and either may
    // be wrong. With the symbol inside that device the two fits are one word.
    static function int inline_fix(word_t r, syn_t s, bit mark_en, int mark_dev,
                                      output word_t fixed, output int device);
      int pos [8];
      gf_t value [8];
      bit marked_fit;
      word_t marked_fixed;
      int marked_device;
      fixed = r;
      device = 15;
      marked_fit = 1'b0;
      marked_fixed = r;
      marked_device = 15;
      if (s == '0)
        return 0;

      if (mark_en) begin
        logic [31:0] t = erased(s, mark_dev);
        gf_t t0 = t[7:0];
        gf_t t1 = t[15:8];
        gf_t t2 = t[23:16];
        gf_t t3 = t[31:24];
        if (t0 != 8'd0 && mul(t1, t1) == mul(t0, t2) && mul(t2, t2) == mul(t1, t3) && t1 != 8'd0) begin
          int extra = log_table[mul(t1, inv(t0))];
          if (extra < 40 && extra / 4 != mark_dev) begin
            for (int q = 0; q < 4; q++)
              pos[q] = 4*mark_dev + q;
            pos[4] = extra;
            if (fit_values(s, pos, 5, value)) begin
              marked_fit = 1'b1;
              marked_fixed = apply(r, pos, 5, value);
              marked_device = extra / 4;
            end
          end
        end
      end

      for (int d = 0; d < 10; d++) begin
        if (erased(s, d) == 32'd0) begin
          for (int q = 0; q < 4; q++)
            pos[q] = 4*d + q;
          if (fit_values(s, pos, 4, value)) begin
            if (marked_fit && d != marked_device)
              return 3;
            fixed = apply(r, pos, 4, value);
            device = d;
            return 1;
          end
        end
      end

      if (marked_fit) begin
        fixed = marked_fixed;
        device = marked_device;
        return 2;
      end

      if (!mark_en) begin
        word_t pair;
        int count;
        int lowest;
        if (decode(r, s, pair, count, lowest) && count <= 2) begin
          fixed = pair;
          device = lowest / 4;
          return 2;
        end
      end
      return 3;
    endfunction

    // Bounded-distance decoder for up to four symbol errors
    static function bit decode(word_t r, syn_t s, output word_t fixed, output int count,
                                     output int lowest);
      gf_t c [17];
      gf_t b [17];
      gf_t previous [17];
      gf_t last = 8'd1;
      int degree = 0;
      int shift = 1;
      int pos [8];
      gf_t value [8];
      int roots = 0;

      fixed = r;
      count = 0;
      lowest = 0;
      if (s == '0)
        return 1'b1;

      for (int k = 0; k < 17; k++) begin
        c[k] = 8'd0;
        b[k] = 8'd0;
      end
      c[0] = 8'd1;
      b[0] = 8'd1;

      // Berlekamp-Massey
      for (int n = 0; n < 8; n++) begin
        gf_t discrepancy = s[n];
        for (int i = 1; i <= degree; i++)
          discrepancy ^= mul(c[i], s[n - i]);
        if (discrepancy == 8'd0) begin
          shift++;
        end else begin
          gf_t f = mul(discrepancy, inv(last));
          previous = c;
          for (int i = 0; i + shift < 17; i++)
            c[i + shift] ^= mul(f, b[i]);
          if (2 * degree <= n) begin
            degree = n + 1 - degree;
            b = previous;
            last = discrepancy;
            shift = 1;
          end else begin
            shift++;
          end
        end
      end
      if (degree > 4)
        return 1'b0;

      // Chien search over the 40 positions
      for (int i = 0; i < 40; i++) begin
        gf_t acc = 8'd0;
        for (int k = 0; k <= degree; k++)
          acc ^= mul(c[k], alpha_pow((255 - i) * k % 255));
        if (acc == 8'd0) begin
          if (roots < 8)
            pos[roots] = i;
          roots++;
        end
      end
      if (roots != degree)
        return 1'b0;

      if (!fit_values(s, pos, degree, value))
        return 1'b0;
      fixed = apply(r, pos, degree, value);
      count = degree;
      lowest = pos[0];
      return 1'b1;
    endfunction

    static function int changed(word_t a, word_t b);
      int count = 0;
      for (int i = 0; i < 40; i++)
        if (a[i] != b[i])
          count++;
      return count;
    endfunction

    // Device d's line bit p: codeword p/32, beat (p%32)/4, DQ p%4
    static function void flip_device_bits(inout word_t w0, inout word_t w1, input int device,
                                             input logic [63:0] mask);
      for (int p = 0; p < 64; p++) begin
        if (mask[p]) begin
          int symbol = 4*device + p % 4;
          int beat = (p % 32) / 4;
          if (p < 32)
            w0[symbol][beat] = ~w0[symbol][beat];
          else
            w1[symbol][beat] = ~w1[symbol][beat];
        end
      end
    endfunction

    static function logic [127:0] contribution(logic [63:0] mask);
      word_t w0 = '0;
      word_t w1 = '0;
      flip_device_bits(w0, w1, 0, mask);
      return {syndromes(w1), syndromes(w0)};
    endfunction

    static function syn_t scale(syn_t s, int device);
      syn_t scaled;
      for (int j = 0; j < 8; j++)
        scaled[j] = mul(s[j], alpha_pow(4 * device * j));
      return scaled;
    endfunction

    // Trial key: what a line's erased syndromes must equal for a pattern to hit
    static function logic [63:0] trial_key(logic [127:0] line_syndrome, int mark_dev);
      return {erased(line_syndrome[127:64], mark_dev), erased(line_syndrome[63:0], mark_dev)};
    endfunction

    static function logic [63:0] pattern_key(logic [127:0] contrib, int device, int mark_dev);
      syn_t s0 = scale(contrib[63:0], device);
      syn_t s1 = scale(contrib[127:64], device);
      return {erased(s1, mark_dev), erased(s0, mark_dev)};
    endfunction

  endclass

  // What the specification makes of a line, given the configuration and
  // tables that the testbench has loaded into the design
  class kecc_model extends kecc_code;

    // Model configuration, as loaded into the design
    bit mark_en = 1'b0;
    int mark_dev = 0;
    bit tables_valid = 1'b0;
    logic [63:0] table_mask [1024];
    logic [127:0] table_contrib [1024];
    logic [63:0] pattern [1024];
    logic [31:0] pattern_position [1024];
    int hit_count [logic [63:0]];
    int hit_first [logic [63:0]];
    bit hits_dirty = 1'b1;
    int hits_mark = -1;

    function void build_hits();
      hit_count.delete();
      hit_first.delete();
      for (int d = 0; d < 10; d++) begin
        if (d != mark_dev) begin
          for (int k = 0; k < 1024; k++) begin
            logic [63:0] key = pattern_key(table_contrib[k], d, mark_dev);
            if (hit_count.exists(key)) begin
              hit_count[key]++;
            end else begin
              hit_count[key] = 1;
              hit_first[key] = d * 1024 + k;
            end
          end
        end
      end
      hits_dirty = 1'b0;
      hits_mark = mark_dev;
    endfunction

    function void erase_device(inout word_t w, input int device, output bit ok);
      int pos [8];
      gf_t value [8];
      for (int q = 0; q < 4; q++)
        pos[q] = 4*device + q;
      ok = fit_values(syndromes(w), pos, 4, value);
      w = apply(w, pos, 4, value);
    endfunction

    // What the specification makes of a line
    function verdict_t judge(line_t line);
      verdict_t v;
      syn_t s0 = syndromes(line.got0);
      syn_t s1 = syndromes(line.got1);
      word_t f0;
      word_t f1;
      int k0;
      int k1;
      int d0;
      int d1;

      v.device = 15;
      v.info = 0;
      k0 = inline_fix(line.got0, s0, mark_en, mark_dev, f0, d0);
      k1 = inline_fix(line.got1, s1, mark_en, mark_dev, f1, d1);

      if (k0 != 3 && k1 != 3) begin
        v.status = (k0 == 0 && k1 == 0) ? ST_CLEAN : ST_CORRECTED;
        v.path = (k0 == 0 && k1 == 0) ? PATH_CLEAN : PATH_INLINE;
        v.source = (k0 == 2 || k1 == 2) ? 1 : 0;
        v.device = (k0 != 0) ? d0 : d1;
        v.info = changed(line.got0, f0) + changed(line.got1, f1);
      end else if (!mark_en) begin
        int c0;
        int c1;
        int lowest;
        bit ok0 = decode(line.got0, s0, f0, c0, lowest);
        bit ok1 = decode(line.got1, s1, f1, c1, lowest);
        v.status = (ok0 && ok1) ? ST_CORRECTED : ST_POISON;
        v.path = (ok0 && ok1) ? PATH_DECODER : PATH_DECODER_FAIL;
        v.source = (ok0 && ok1) ? 2 : 4;
        v.info = (ok0 && ok1) ? c0 + c1 : 0;
      end else if (!tables_valid) begin
        v.status = ST_POISON;
        v.path = PATH_PENDING;
        v.source = 7;
        v.info = 3;
      end else begin
        logic [63:0] key = trial_key({s1, s0}, mark_dev);
        int hits;
        if (hits_dirty || hits_mark != mark_dev)
          build_hits();
        hits = hit_count.exists(key) ? hit_count[key] : 0;
        if (hits == 1) begin
          int device = hit_first[key] / 1024;
          int index = hit_first[key] % 1024;
          bit ok0;
          bit ok1;
          f0 = line.got0;
          f1 = line.got1;
          flip_device_bits(f0, f1, device, table_mask[index]);
          erase_device(f0, mark_dev, ok0);
          erase_device(f1, mark_dev, ok1);
          if (!ok0 || !ok1)
            $error("model: trial hit that does not fit the marked device");
          v.status = ST_TRIAL;
          v.path = PATH_TRIAL;
          v.source = 3;
          v.device = device;
          v.info = index;
        end else begin
          v.status = ST_POISON;
          v.path = (hits == 0) ? PATH_TRIAL_MISS : PATH_TRIAL_MULTI;
          v.source = (hits == 0) ? 5 : 6;
          v.info = (hits > 1023) ? 1023 : hits;
        end
      end

      v.beat0 = to_beat(f0);
      v.beat1 = to_beat(f1);
      v.wrong = (v.status != ST_POISON) && (v.beat0 != to_beat(line.sent0) || v.beat1 != to_beat(line.sent1));
      return v;
    endfunction

    // Line contents
    function gf_t nonzero();
      return gf_t'($urandom_range(1, 255));
    endfunction

    function line_t clean_line();
      line_t line;
      line.sent0 = random_codeword();
      line.sent1 = random_codeword();
      line.got0 = line.sent0;
      line.got1 = line.sent1;
      return line;
    endfunction

    function word_t device_error(word_t w, int device, int symbols);
      bit [3:0] used = '0;
      int placed = 0;
      while (placed < symbols) begin
        int q = $urandom_range(0, 3);
        if (!used[q]) begin
          used[q] = 1'b1;
          w[4*device + q] ^= nonzero();
          placed++;
        end
      end
      return w;
    endfunction

    // Errors in distinct symbols outside the avoided device (-1 avoids none)
    function word_t symbol_errors(word_t w, int count, int avoid);
      bit [39:0] used = '0;
      int placed = 0;
      while (placed < count) begin
        int i = $urandom_range(0, 39);
        if (!used[i] && i / 4 != avoid) begin
          used[i] = 1'b1;
          w[i] ^= nonzero();
          placed++;
        end
      end
      return w;
    endfunction

    function word_t dead_device(word_t w, int device);
      for (int q = 0; q < 4; q++)
        w[4*device + q] = gf_t'($urandom);
      return w;
    endfunction

    function line_t single_device_line(int device);
      line_t line = clean_line();
      int which = $urandom_range(0, 2);
      if (which != 1)
        line.got0 = device_error(line.sent0, device, $urandom_range(1, 4));
      if (which != 0)
        line.got1 = device_error(line.sent1, device, $urandom_range(1, 4));
      return line;
    endfunction

    // DQ1 of device 3 stuck at one and DQ2 of device 6 stuck at zero, no mark
    function line_t stuck_pair_line();
      line_t line = clean_line();
      line.got0[13] = 8'hFF;
      line.got1[13] = 8'hFF;
      line.got0[26] = 8'h00;
      line.got1[26] = 8'h00;
      return line;
    endfunction

    // Two symbol errors in two different devices, anywhere in the codeword
    function word_t pair_errors(word_t w);
      int first = $urandom_range(0, 39);
      int second = $urandom_range(0, 39);
      while (second / 4 == first / 4)
        second = $urandom_range(0, 39);
      w[first] ^= nonzero();
      w[second] ^= nonzero();
      return w;
    endfunction

    function line_t pair_line();
      line_t line = clean_line();
      line.got0 = pair_errors(line.sent0);
      line.got1 = pair_errors(line.sent1);
      return line;
    endfunction

    function line_t marked_line(int mark, bit extra);
      line_t line = clean_line();
      line.got0 = dead_device(line.sent0, mark);
      line.got1 = dead_device(line.sent1, mark);
      if (extra) begin
        if ($urandom_range(0, 1))
          line.got0 = symbol_errors(line.got0, 1, mark);
        else
          line.got1 = symbol_errors(line.got1, 1, mark);
      end
      return line;
    endfunction

    function logic [63:0] random_triple();
      logic [63:0] mask = '0;
      int placed = 0;
      while (placed < 3) begin
        int p = $urandom_range(0, 63);
        if (!mask[p]) begin
          mask[p] = 1'b1;
          placed++;
        end
      end
      return mask;
    endfunction

    function line_t alias_line(int mark, int device, logic [63:0] mask);
      line_t line = clean_line();
      line.got0 = dead_device(line.sent0, mark);
      line.got1 = dead_device(line.sent1, mark);
      flip_device_bits(line.got0, line.got1, device, mask);
      return line;
    endfunction

    function int other_device(int avoid);
      int d = $urandom_range(0, 9);
      while (d == avoid)
        d = $urandom_range(0, 9);
      return d;
    endfunction

    // A line that the model sends down the wanted path with the right data
    function line_t decoder_line(bit decodable);
      line_t line;
      verdict_t v;
      int tries = 0;
      do begin
        line = clean_line();
        if (decodable) begin
          line.got0 = symbol_errors(line.sent0, $urandom_range(2, 4), -1);
          if ($urandom_range(0, 1))
            line.got1 = symbol_errors(line.sent1, $urandom_range(1, 4), -1);
        end else begin
          line.got0 = symbol_errors(line.sent0, $urandom_range(5, 12), -1);
          if ($urandom_range(0, 1))
            line.got1 = symbol_errors(line.sent1, $urandom_range(0, 4), -1);
        end
        v = judge(line);
        tries++;
      end while ((v.path != (decodable ? PATH_DECODER : PATH_DECODER_FAIL) || v.wrong) && tries < 10000);
      if (tries >= 10000)
        $error("model: no decoder line found");
      return line;
    endfunction

    // A pattern that puts two or more symbol errors into one codeword of its
    // device, so that beside a dead marked device only the bank can fix it
    function bit needs_bank(logic [63:0] mask);
      bit [7:0] used = '0;
      for (int p = 0; p < 64; p++)
        if (mask[p])
          used[4 * (p / 32) + p % 4] = 1'b1;
      return $countones(used[3:0]) >= 2 || $countones(used[7:4]) >= 2;
    endfunction

    function line_t trial_line(int mark, bit hit, output int device, output int index);
      line_t line;
      verdict_t v;
      int tries = 0;
      do begin
        device = other_device(mark);
        index = $urandom_range(0, 1022);
        line = alias_line(mark, device, hit ? table_mask[index] : random_triple());
        v = judge(line);
        tries++;
      end while ((v.path != (hit ? PATH_TRIAL : PATH_TRIAL_MISS) || v.wrong) && tries < 100000);
      if (tries >= 100000)
        $error("model: no trial line found for mark %0d", mark);
      return line;
    endfunction

    // A line that would hit with the tables valid, whatever the design holds
    function line_t trial_line_model(int mark, output int device, output int index);
      bit valid = tables_valid;
      line_t line;
      tables_valid = 1'b1;
      line = trial_line(mark, 1'b1, device, index);
      tables_valid = valid;
      return line;
    endfunction

    // Trial patterns from the reference model's table file; each entry is
    // {index, contribution, position word}
    function void load_patterns(string file);
      logic [171:0] entry [0:1023];
      $readmemh(file, entry);
      for (int k = 0; k < 1024; k++) begin
        logic [63:0] mask = '0;
        for (int f = 0; f < 3; f++)
          if (entry[k][7*f + 6])
            mask[entry[k][7*f +: 6]] = 1'b1;
        pattern[k] = mask;
        pattern_position[k] = entry[k][31:0];
        if (int'(entry[k][171:160]) != k || contribution(mask) != entry[k][159:32])
          $error("table file entry %0d disagrees with the code: %h", k, entry[k]);
      end
    endfunction

  endclass

endpackage
