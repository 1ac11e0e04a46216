// Field arithmetic and code constants for the RS(40,32) datapath

package kecc_pkg;

  localparam int NUM_DEVICES = 10;
  localparam int NUM_SYMBOLS = 40;
  localparam int DATA_SYMBOLS = 32;
  localparam int NUM_SYNDROMES = 8;
  localparam int BEATS = 8;
  localparam int HALF_BITS = 320;
  localparam int BEAT_BITS = 256;

  localparam logic [1:0] ST_CLEAN = 2'd0;
  localparam logic [1:0] ST_CORRECTED = 2'd1;
  localparam logic [1:0] ST_TRIAL = 2'd2;
  localparam logic [1:0] ST_POISON = 2'd3;

  typedef logic [7:0] gf_t;

  // GF matrices: element [r][c]
  typedef gf_t [3:0][3:0] gf_mat4_t;

  // Binary matrices: bit [row][column], y[row] = ^(m[row] & x)
  typedef logic [7:0][7:0] bit_mat8_t;
  typedef logic [31:0][31:0] bit_mat32_t;

  // Field operations

  // Product modulo x^8 + x^4 + x^3 + x^2 + 1, for variables and constants alike. The multiples
  // of a are reduced before b selects them, so b should be the later operand.
  function automatic gf_t gf_mul(gf_t a, gf_t b);
    gf_t multiple;
    gf_t product;
    multiple = a;
    product = '0;
    for (int k = 0; k < 8; k++) begin
      product = product ^ (multiple & {8{b[k]}});
      multiple = {multiple[6:0], 1'b0} ^ (multiple[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  function automatic gf_t gf_square(gf_t a);
    return gf_mul(a, a);
  endfunction

  function automatic gf_t gf_alpha_pow(int e);
    int exponent;
    gf_t base;
    gf_t value;
    exponent = ((e % 255) + 255) % 255;
    base = 8'h02;
    value = 8'h01;
    for (int k = 0; k < 8; k++) begin
      value = exponent[k] ? gf_mul(value, base) : value;
      base = gf_mul(base, base);
    end
    return value;
  endfunction

  // a^254, meant for constants (zero maps to zero)
  function automatic gf_t gf_inv(gf_t a);
    gf_t base;
    gf_t value;
    base = gf_mul(a, a);
    value = 8'h01;
    for (int k = 1; k < 8; k++) begin
      value = gf_mul(value, base);
      base = gf_mul(base, base);
    end
    return value;
  endfunction

  // Inverses of all 256 values, for a lookup of variables (zero maps to zero)
  function automatic gf_t [255:0] gf_inv_table();
    gf_t [255:0] table_values;
    for (int k = 0; k < 256; k++) begin
      table_values[k] = gf_inv(gf_t'(k));
    end
    return table_values;
  endfunction

  // Constant multipliers as XOR networks

  function automatic bit_mat8_t gf_const_matrix(gf_t c);
    bit_mat8_t m;
    gf_t column;
    for (int t = 0; t < 8; t++) begin
      column = gf_mul(c, gf_t'(8'h01 << t));
      for (int b = 0; b < 8; b++) begin
        m[b][t] = column[b];
      end
    end
    return m;
  endfunction

  function automatic gf_t bit_mat8_apply(bit_mat8_t m, gf_t x);
    gf_t y;
    for (int b = 0; b < 8; b++) begin
      y[b] = ^(m[b] & x);
    end
    return y;
  endfunction

  function automatic gf_t gf_mul_const(gf_t x, gf_t c);
    return bit_mat8_apply(gf_const_matrix(c), x);
  endfunction

  // 4x4 matrices over the field

  function automatic gf_mat4_t gf_mat4_inverse(gf_mat4_t m);
    gf_mat4_t left;
    gf_mat4_t right;
    gf_t swap;
    gf_t scale;
    gf_t factor;
    int pivot;
    left = m;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        right[r][c] = (r == c) ? 8'h01 : 8'h00;
      end
    end
    for (int c = 0; c < 4; c++) begin
      pivot = c;
      for (int r = 3; r >= c; r--) begin
        pivot = (left[r][c] != 8'h00) ? r : pivot;
      end
      for (int k = 0; k < 4; k++) begin
        swap = left[c][k];
        left[c][k] = left[pivot][k];
        left[pivot][k] = swap;
        swap = right[c][k];
        right[c][k] = right[pivot][k];
        right[pivot][k] = swap;
      end
      scale = gf_inv(left[c][c]);
      for (int k = 0; k < 4; k++) begin
        left[c][k] = gf_mul(left[c][k], scale);
        right[c][k] = gf_mul(right[c][k], scale);
      end
      for (int r = 0; r < 4; r++) begin
        factor = (r == c) ? 8'h00 : left[r][c];
        for (int k = 0; k < 4; k++) begin
          left[r][k] = left[r][k] ^ gf_mul(factor, left[c][k]);
          right[r][k] = right[r][k] ^ gf_mul(factor, right[c][k]);
        end
      end
    end
    return right;
  endfunction

  function automatic gf_mat4_t gf_mat4_product(gf_mat4_t a, gf_mat4_t b);
    gf_mat4_t p;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        p[r][c] = '0;
        for (int k = 0; k < 4; k++) begin
          p[r][c] = p[r][c] ^ gf_mul(a[r][k], b[k][c]);
        end
      end
    end
    return p;
  endfunction

  // Binary expansion: row 8r + b, column 8c + t
  function automatic bit_mat32_t gf_mat4_bits(gf_mat4_t m);
    bit_mat32_t bits;
    bit_mat8_t block;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        block = gf_const_matrix(m[r][c]);
        for (int b = 0; b < 8; b++) begin
          for (int t = 0; t < 8; t++) begin
            bits[8 * r + b][8 * c + t] = block[b][t];
          end
        end
      end
    end
    return bits;
  endfunction

  function automatic logic [31:0] bit_mat32_apply(bit_mat32_t m, logic [31:0] x);
    logic [31:0] y;
    for (int r = 0; r < 32; r++) begin
      y[r] = ^(m[r] & x);
    end
    return y;
  endfunction

  // Code constants

  function automatic gf_t locator(int symbol);
    return gf_alpha_pow(symbol);
  endfunction

  // Eight rows of S_j over the half-burst bits (bit 40t + i is symbol i bit t)
  function automatic logic [7:0][HALF_BITS-1:0] syndrome_rows(int j);
    logic [7:0][HALF_BITS-1:0] rows;
    gf_t step;
    gf_t power;
    gf_t term;
    step = gf_alpha_pow(j);
    power = 8'h01;
    for (int i = 0; i < NUM_SYMBOLS; i++) begin
      for (int t = 0; t < BEATS; t++) begin
        term = gf_mul(power, gf_t'(8'h01 << t));
        for (int b = 0; b < 8; b++) begin
          rows[b][NUM_SYMBOLS * t + i] = term[b];
        end
      end
      power = gf_mul(power, step);
    end
    return rows;
  endfunction

  // All 64 syndrome bits, row 8j + b
  function automatic logic [63:0][HALF_BITS-1:0] syndrome_matrix();
    logic [63:0][HALF_BITS-1:0] matrix;
    logic [7:0][HALF_BITS-1:0] rows;
    for (int j = 0; j < NUM_SYNDROMES; j++) begin
      rows = syndrome_rows(j);
      for (int b = 0; b < 8; b++) begin
        matrix[8 * j + b] = rows[b];
      end
    end
    return matrix;
  endfunction

  // V[j][q] = X_q^j over the four locators of a device
  function automatic gf_mat4_t device_vandermonde(int device, int first_power);
    gf_mat4_t v;
    for (int j = 0; j < 4; j++) begin
      for (int q = 0; q < 4; q++) begin
        v[j][q] = gf_alpha_pow((4 * device + q) * (j + first_power));
      end
    end
    return v;
  endfunction

  // e = M * [S0..S3] gives the device's four error values
  function automatic gf_mat4_t erasure_matrix(int device);
    return gf_mat4_inverse(device_vandermonde(device, 0));
  endfunction

  // [S4..S7] = M * [S0..S3] exactly when the error lies within the device
  function automatic gf_mat4_t device_check_matrix(int device);
    return gf_mat4_product(device_vandermonde(device, 4), erasure_matrix(device));
  endfunction

  // Coefficients of prod (z + X_q) over the device's locators, lowest first
  function automatic gf_t [4:0] erasure_polynomial(int device);
    gf_t [4:0] poly;
    gf_t [4:0] next;
    poly = '0;
    poly[0] = 8'h01;
    for (int q = 0; q < 4; q++) begin
      next[0] = gf_mul(poly[0], locator(4 * device + q));
      for (int k = 1; k < 5; k++) begin
        next[k] = poly[k - 1] ^ gf_mul(poly[k], locator(4 * device + q));
      end
      poly = next;
    end
    return poly;
  endfunction

  // Coefficients of prod (1 + X_q z), lowest first: the erasure polynomial reversed
  function automatic gf_t [4:0] erasure_locator(int device);
    gf_t [4:0] poly;
    gf_t [4:0] reversed;
    poly = erasure_polynomial(device);
    for (int k = 0; k < 5; k++) begin
      reversed[k] = poly[4 - k];
    end
    return reversed;
  endfunction

  // In-line corrector constants

  // Every device's check matrix, for the single-device fit
  function automatic bit_mat32_t [NUM_DEVICES-1:0] device_check_set();
    bit_mat32_t [NUM_DEVICES-1:0] set;
    for (int d = 0; d < NUM_DEVICES; d++) begin
      set[d] = gf_mat4_bits(device_check_matrix(d));
    end
    return set;
  endfunction

  // alpha^(-4dj) moves device d onto the locators of device 0 in S_j
  function automatic gf_t [NUM_DEVICES-1:0][7:0] device_scale_table();
    gf_t [NUM_DEVICES-1:0][7:0] scale;
    for (int d = 0; d < NUM_DEVICES; d++) begin
      for (int j = 0; j < 8; j++) begin
        scale[d][j] = gf_alpha_pow(-4 * d * j);
      end
    end
    return scale;
  endfunction

  // Offset k stands for an extra symbol at r = k - 36 from the first symbol of device 0
  localparam int EXTRA_OFFSETS = 76;
  localparam int EXTRA_FIRST = -36;

  // p0..p3 of every device's erasure polynomial (p4 is 1)
  function automatic gf_t [NUM_DEVICES-1:0][3:0] erasure_polynomial_table();
    gf_t [NUM_DEVICES-1:0][3:0] table_values;
    for (int d = 0; d < NUM_DEVICES; d++) begin
      table_values[d] = erasure_polynomial(d)[3:0];
    end
    return table_values;
  endfunction

  // alpha^i for the 40 symbols
  function automatic gf_t [NUM_SYMBOLS-1:0] locator_table();
    gf_t [NUM_SYMBOLS-1:0] locators;
    for (int i = 0; i < NUM_SYMBOLS; i++) begin
      locators[i] = locator(i);
    end
    return locators;
  endfunction

  // The extra symbol's value is T0 times 1 / prod (Y + alpha^q), Y = alpha^r
  function automatic gf_t [EXTRA_OFFSETS-1:0] extra_value_table();
    gf_t [EXTRA_OFFSETS-1:0] factors;
    gf_t product;
    for (int k = 0; k < EXTRA_OFFSETS; k++) begin
      product = 8'h01;
      for (int q = 0; q < 4; q++) begin
        product = gf_mul(product, gf_alpha_pow(k + EXTRA_FIRST) ^ gf_alpha_pow(q));
      end
      factors[k] = gf_inv(product);
    end
    return factors;
  endfunction

  // Removing the extra symbol adds T0 times these to device 0's erasure values
  function automatic gf_t [EXTRA_OFFSETS-1:0][3:0] extra_erasure_table();
    gf_t [EXTRA_OFFSETS-1:0][3:0] factors;
    gf_t [EXTRA_OFFSETS-1:0] values;
    gf_mat4_t inverse;
    gf_t sum;
    values = extra_value_table();
    inverse = erasure_matrix(0);
    for (int k = 0; k < EXTRA_OFFSETS; k++) begin
      for (int q = 0; q < 4; q++) begin
        sum = '0;
        for (int j = 0; j < 4; j++) begin
          sum = sum ^ gf_mul(inverse[q][j], gf_alpha_pow((k + EXTRA_FIRST) * j));
        end
        factors[k][q] = gf_mul(sum, values[k]);
      end
    end
    return factors;
  endfunction

endpackage
