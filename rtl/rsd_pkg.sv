// Field arithmetic and code constants

package rsd_pkg;

  // code parameters
  localparam int CODE_LENGTH = 255;
  localparam int PARITY_SYMBOLS = 32;
  localparam int FIRST_ROOT = 112;
  localparam int LOCATOR_COEFFICIENTS = PARITY_SYMBOLS + 1;

  // field polynomial x^8+x^7+x^2+x+1 without its x^8 term
  localparam logic [7:0] FIELD_REDUCTION = 8'h87;
  localparam logic [7:0] ALPHA = 8'h02;
  localparam int BETA_EXPONENT = 11;

  // Forney position factor for the high-part evaluator
  localparam int FORNEY_EXPONENT = FIRST_ROOT + PARITY_SYMBOLS;

  // 256 bytes, entry n in bits [8n+7:8n]
  typedef logic [2047:0] gf_table_t;

  // multiply by alpha
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? FIELD_REDUCTION : 8'h00);
  endfunction

  // multiply two field elements
  // Each product bit is the parity of b masked by one row of shifted copies of a, which maps to a
  // balanced tree. With a constant operand it reduces to the constant multiplier's XOR network.
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] shifted [8];
    logic [7:0] row;
    logic [7:0] product;
    shifted[0] = a;
    for (int i = 1; i < 8; i++) begin
      shifted[i] = gf_times_alpha(shifted[i-1]);
    end
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        row[i] = shifted[i][k];
      end
      product[k] = ^(row & b);
    end
    return product;
  endfunction

  // raise a constant to a constant power
  function automatic logic [7:0] gf_power(input logic [7:0] base, input int exponent);
    logic [7:0] result;
    int reduced;
    reduced = exponent % CODE_LENGTH;
    if (reduced < 0) begin
      reduced = reduced + CODE_LENGTH;
    end
    result = 8'h01;
    for (int i = 0; i < reduced; i++) begin
      result = gf_mul(result, base);
    end
    return result;
  endfunction

  localparam logic [7:0] BETA = gf_power(ALPHA, BETA_EXPONENT);
  localparam logic [7:0] ALPHA_INVERSE = gf_power(ALPHA, CODE_LENGTH - 1);

  // beta to a constant power, for constant multipliers
  function automatic logic [7:0] gf_beta_power(input int exponent);
    return gf_power(BETA, exponent);
  endfunction

  // inverse table, with 0 mapped to 0
  function automatic gf_table_t gf_inverse_table();
    gf_table_t table_value;
    logic [7:0] element;
    logic [7:0] inverse;
    table_value = '0;
    element = 8'h01;
    inverse = 8'h01;
    for (int i = 0; i < CODE_LENGTH; i++) begin
      table_value[8*element +: 8] = inverse;
      element = gf_times_alpha(element);
      inverse = gf_mul(inverse, ALPHA_INVERSE);
    end
    return table_value;
  endfunction

  // erasure locator table, position p to beta^(254-p)
  // Entry 255 is never used, because positions stop at 254.
  function automatic gf_table_t gf_locator_table();
    gf_table_t table_value;
    logic [7:0] locator;
    locator = 8'h01;
    table_value = '0;
    for (int p = CODE_LENGTH - 1; p >= 0; p--) begin
      table_value[8*p +: 8] = locator;
      locator = gf_mul(locator, BETA);
    end
    return table_value;
  endfunction

  localparam gf_table_t INVERSE_TABLE = gf_inverse_table();
  localparam gf_table_t LOCATOR_TABLE = gf_locator_table();

  // inverse, with 0 mapped to 0
  function automatic logic [7:0] gf_inverse(input logic [7:0] value);
    return INVERSE_TABLE[8*value +: 8];
  endfunction

  // erasure locator of a codeword position
  function automatic logic [7:0] gf_position_locator(input logic [7:0] position);
    return LOCATOR_TABLE[8*position +: 8];
  endfunction

endpackage
