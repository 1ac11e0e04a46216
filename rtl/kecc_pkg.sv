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

  // Field tables

  typedef gf_t [254:0] gf_powers_t;
  typedef logic [255:0][7:0] gf_logs_t;

  typedef struct packed {
    gf_powers_t powers;
    gf_logs_t logs;
  } gf_field_t;

  // alpha^k for k = 0..254, one shift-and-reduce step each
  function automatic gf_powers_t alpha_power_table();
    gf_powers_t powers;
    gf_t value;
    value = 8'h01;
    for (int k = 0; k < 255; k++) begin
      powers[k] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    end
    return powers;
  endfunction

  // Antilog and log tables (log of zero is unused)
  function automatic gf_field_t gf_field_tables();
    gf_field_t field;
    field.powers = alpha_power_table();
    field.logs = '0;
    for (int k = 0; k < 255; k++) begin
      field.logs[field.powers[k]] = 8'(k);
    end
    return field;
  endfunction

  // Field operations

  // Product modulo x^8 + x^4 + x^3 + x^2 + 1 as a shift-and-XOR network, for logic. The multiples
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

  // Constants through the tables

  // These are for elaboration only, because in logic a table read builds a lookup instead of XOR
  // gates. The tables travel as an argument rather than as package parameters: Verilator 5.046
  // evaluates a package parameter again at every read inside a constant function, which made a
  // lint of the top take over half an hour.

  function automatic gf_t field_mul(gf_field_t field, gf_t a, gf_t b);
    int exponent;
    exponent = (int'(field.logs[a]) + int'(field.logs[b])) % 255;
    return ((a == 8'h00) || (b == 8'h00)) ? 8'h00 : field.powers[exponent];
  endfunction

  function automatic gf_t field_alpha_pow(gf_powers_t powers, int e);
    return powers[((e % 255) + 255) % 255];
  endfunction

  // Zero maps to zero
  function automatic gf_t field_inv(gf_field_t field, gf_t a);
    int exponent;
    exponent = (255 - int'(field.logs[a])) % 255;
    return (a == 8'h00) ? 8'h00 : field.powers[exponent];
  endfunction

  // Single constants, for a few calls each
  function automatic gf_t gf_alpha_pow(int e);
    return field_alpha_pow(alpha_power_table(), e);
  endfunction

  function automatic gf_t gf_inv(gf_t a);
    return field_inv(gf_field_tables(), a);
  endfunction

  // Inverses of all 256 values, for a lookup of variables (zero maps to zero)
  function automatic gf_t [255:0] gf_inv_table();
    gf_t [255:0] table_values;
    gf_field_t field;
    field = gf_field_tables();
    for (int k = 0; k < 256; k++) begin
      table_values[k] = field_inv(field, gf_t'(k));
    end
    return table_values;
  endfunction

  // Constant multipliers as XOR networks

  function automatic bit_mat8_t gf_const_matrix(gf_t c);
    bit_mat8_t m;
    gf_t column;
    column = c;
    for (int t = 0; t < 8; t++) begin
      for (int b = 0; b < 8; b++) begin
        m[b][t] = column[b];
      end
      column = {column[6:0], 1'b0} ^ (column[7] ? 8'h1d : 8'h00);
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

  function automatic gf_mat4_t gf_mat4_inverse(gf_field_t field, gf_mat4_t m);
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
      scale = field_inv(field, left[c][c]);
      for (int k = 0; k < 4; k++) begin
        left[c][k] = field_mul(field, left[c][k], scale);
        right[c][k] = field_mul(field, right[c][k], scale);
      end
      for (int r = 0; r < 4; r++) begin
        factor = (r == c) ? 8'h00 : left[r][c];
        for (int k = 0; k < 4; k++) begin
          left[r][k] = left[r][k] ^ field_mul(field, factor, left[c][k]);
          right[r][k] = right[r][k] ^ field_mul(field, factor, right[c][k]);
        end
      end
    end
    return right;
  endfunction

  function automatic gf_mat4_t gf_mat4_product(gf_field_t field, gf_mat4_t a, gf_mat4_t b);
    gf_mat4_t p;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        p[r][c] = '0;
        for (int k = 0; k < 4; k++) begin
          p[r][c] = p[r][c] ^ field_mul(field, a[r][k], b[k][c]);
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
  function automatic logic [7:0][HALF_BITS-1:0] syndrome_rows(gf_powers_t powers, int j);
    logic [7:0][HALF_BITS-1:0] rows;
    gf_t term;
    for (int i = 0; i < NUM_SYMBOLS; i++) begin
      term = field_alpha_pow(powers, i * j);
      for (int t = 0; t < BEATS; t++) begin
        for (int b = 0; b < 8; b++) begin
          rows[b][NUM_SYMBOLS * t + i] = term[b];
        end
        term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1d : 8'h00);
      end
    end
    return rows;
  endfunction

  // All 64 syndrome bits, row 8j + b
  function automatic logic [63:0][HALF_BITS-1:0] syndrome_matrix();
    logic [63:0][HALF_BITS-1:0] matrix;
    logic [7:0][HALF_BITS-1:0] rows;
    gf_powers_t powers;
    powers = alpha_power_table();
    for (int j = 0; j < NUM_SYNDROMES; j++) begin
      rows = syndrome_rows(powers, j);
      for (int b = 0; b < 8; b++) begin
        matrix[8 * j + b] = rows[b];
      end
    end
    return matrix;
  endfunction

  // V[j][q] = X_q^j over the four locators of a device
  function automatic gf_mat4_t device_vandermonde(gf_powers_t powers, int device, int first_power);
    gf_mat4_t v;
    for (int j = 0; j < 4; j++) begin
      for (int q = 0; q < 4; q++) begin
        v[j][q] = field_alpha_pow(powers, (4 * device + q) * (j + first_power));
      end
    end
    return v;
  endfunction

  function automatic gf_mat4_t field_erasure_matrix(gf_field_t field, int device);
    return gf_mat4_inverse(field, device_vandermonde(field.powers, device, 0));
  endfunction

  // e = M * [S0..S3] gives the device's four error values
  function automatic gf_mat4_t erasure_matrix(int device);
    return field_erasure_matrix(gf_field_tables(), device);
  endfunction

  // [S4..S7] = M * [S0..S3] exactly when the error lies within the device
  function automatic gf_mat4_t device_check_matrix(gf_field_t field, int device);
    gf_mat4_t upper;
    upper = device_vandermonde(field.powers, device, 4);
    return gf_mat4_product(field, upper, field_erasure_matrix(field, device));
  endfunction

  // Coefficients of prod (z + X_q) over the device's locators, lowest first
  function automatic gf_t [4:0] field_erasure_polynomial(gf_field_t field, int device);
    gf_t [4:0] poly;
    gf_t [4:0] next;
    gf_t root;
    poly = '0;
    poly[0] = 8'h01;
    for (int q = 0; q < 4; q++) begin
      root = field_alpha_pow(field.powers, 4 * device + q);
      next[0] = field_mul(field, poly[0], root);
      for (int k = 1; k < 5; k++) begin
        next[k] = poly[k - 1] ^ field_mul(field, poly[k], root);
      end
      poly = next;
    end
    return poly;
  endfunction

  // Coefficients of prod (1 + X_q z), lowest first: the erasure polynomial reversed
  function automatic gf_t [4:0] erasure_locator(int device);
    gf_t [4:0] poly;
    gf_t [4:0] reversed;
    poly = field_erasure_polynomial(gf_field_tables(), device);
    for (int k = 0; k < 5; k++) begin
      reversed[k] = poly[4 - k];
    end
    return reversed;
  endfunction

  // In-line corrector constants

  // Every device's check matrix, for the single-device fit
  function automatic bit_mat32_t [NUM_DEVICES-1:0] device_check_set();
    bit_mat32_t [NUM_DEVICES-1:0] set;
    gf_field_t field;
    field = gf_field_tables();
    for (int d = 0; d < NUM_DEVICES; d++) begin
      set[d] = gf_mat4_bits(device_check_matrix(field, d));
    end
    return set;
  endfunction

  // alpha^(-4dj) moves device d onto the locators of device 0 in S_j
  function automatic gf_t [NUM_DEVICES-1:0][7:0] device_scale_table();
    gf_t [NUM_DEVICES-1:0][7:0] scale;
    gf_powers_t powers;
    powers = alpha_power_table();
    for (int d = 0; d < NUM_DEVICES; d++) begin
      for (int j = 0; j < 8; j++) begin
        scale[d][j] = field_alpha_pow(powers, -4 * d * j);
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
    gf_field_t field;
    field = gf_field_tables();
    for (int d = 0; d < NUM_DEVICES; d++) begin
      table_values[d] = field_erasure_polynomial(field, d)[3:0];
    end
    return table_values;
  endfunction

  // alpha^i for the 40 symbols
  function automatic gf_t [NUM_SYMBOLS-1:0] locator_table();
    gf_t [NUM_SYMBOLS-1:0] locators;
    gf_powers_t powers;
    powers = alpha_power_table();
    for (int i = 0; i < NUM_SYMBOLS; i++) begin
      locators[i] = powers[i];
    end
    return locators;
  endfunction

  // The extra symbol's value is T0 times 1 / prod (Y + alpha^q), Y = alpha^r
  function automatic gf_t [EXTRA_OFFSETS-1:0] field_extra_value_table(gf_field_t field);
    gf_t [EXTRA_OFFSETS-1:0] factors;
    gf_t product;
    gf_t root;
    for (int k = 0; k < EXTRA_OFFSETS; k++) begin
      product = 8'h01;
      for (int q = 0; q < 4; q++) begin
        root = field_alpha_pow(field.powers, k + EXTRA_FIRST) ^ field_alpha_pow(field.powers, q);
        product = field_mul(field, product, root);
      end
      factors[k] = field_inv(field, product);
    end
    return factors;
  endfunction

  function automatic gf_t [EXTRA_OFFSETS-1:0] extra_value_table();
    return field_extra_value_table(gf_field_tables());
  endfunction

  // Removing the extra symbol adds T0 times these to device 0's erasure values
  function automatic gf_t [EXTRA_OFFSETS-1:0][3:0] extra_erasure_table();
    gf_t [EXTRA_OFFSETS-1:0][3:0] factors;
    gf_t [EXTRA_OFFSETS-1:0] values;
    gf_mat4_t inverse;
    gf_t power;
    gf_t sum;
    gf_field_t field;
    field = gf_field_tables();
    values = field_extra_value_table(field);
    inverse = field_erasure_matrix(field, 0);
    for (int k = 0; k < EXTRA_OFFSETS; k++) begin
      for (int q = 0; q < 4; q++) begin
        sum = '0;
        for (int j = 0; j < 4; j++) begin
          power = field_alpha_pow(field.powers, (k + EXTRA_FIRST) * j);
          sum = sum ^ field_mul(field, inverse[q][j], power);
        end
        factors[k][q] = field_mul(field, sum, values[k]);
      end
    end
    return factors;
  endfunction

endpackage
