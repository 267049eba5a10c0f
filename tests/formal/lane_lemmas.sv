// ----------------------------------------------------------------------
// lane_lemmas.sv  Lemmas of the carry-save lane arithmetic
// ----------------------------------------------------------------------

// The lane functions are taken from rtl/bhp_lane.sv into lane_functions.svh
// by the make rule, so these modules check the RTL text itself.

// ======================================================================
// One 3:2 compressor keeps the sum
// ======================================================================

// The lane keeps no bit 0 of its carry words, which holds because every
// carry leaves a compressor shifted by one.

module compress_lemma (
  input logic [27:0] a,
  input logic [27:0] b,
  input logic [27:0] c
);

  localparam int ACCUMULATOR_WIDTH = 28;
  localparam int ROWS = 27;

  typedef logic [ACCUMULATOR_WIDTH-1:0] word_t;

`include "lane_functions.svh"

  word_t sum;
  word_t carry;

  always_comb begin
    compress(a, b, c, sum, carry);
    assert (sum + carry == a + b + c);
    assert (carry[0] == 1'b0);
  end

endmodule

// ======================================================================
// The tree takes every row exactly once
// ======================================================================

// Here each compressor is replaced by (a + b, c), which keeps the sum
// and tells its inputs apart. The solver then only has to match two
// sums of the same 27 words, which it does without bit blasting.
module wiring_lemma (
  input logic [27:0] words [27]
);

  localparam int ACCUMULATOR_WIDTH = 28;
  localparam int ROWS = 27;

  typedef logic [ACCUMULATOR_WIDTH-1:0] word_t;

`include "lane_functions_wiring.svh"

  word_t sum;
  word_t carry;
  word_t total;

  always_comb begin
    reduce(words, sum, carry);
    total = '0;
    for (int i = 0; i < ROWS; i++) begin
      total = total + words[i];
    end
    assert (sum + carry == total);
  end

endmodule

// ======================================================================
// Partial products, all operand pairs
// ======================================================================

module product_lemma;

  localparam int ACCUMULATOR_WIDTH = 28;
  localparam int ROWS = 27;

  typedef logic [ACCUMULATOR_WIDTH-1:0] word_t;

`include "lane_functions.svh"

  word_t rows [12];
  word_t corrections;
  word_t total;
  word_t expected;
  int    failures;

  // Both part corrections of the real sum share row 24 by an OR, so
  // they must never meet
  initial begin
    failures = 0;
    for (int subtract = 0; subtract < 2; subtract++) begin
      for (int a = 0; a < 4096; a++) begin
        for (int b = 0; b < 4096; b++) begin
          partial_products(12'(a), 12'(b), subtract[0], rows, corrections);
          total = corrections;
          for (int j = 0; j < 12; j++) begin
            total = total + rows[j];
          end
          expected = word_t'(signed'(12'(a))) * word_t'(signed'(12'(b)));
          if (subtract != 0) begin
            expected = -expected;
          end
          if (total != expected || (subtract == 0 && corrections & ~word_t'(12'h800))
                                || (subtract != 0 && corrections & ~word_t'(12'h7FF))) begin
            if (failures < 4) begin
              $display("product lemma fails at subtract %0d, a %0d, b %0d", subtract, a, b);
            end
            failures++;
          end
        end
      end
    end
    $display("product lemma: %0d operand pairs, %0d failures", 2 * 4096 * 4096, failures);
    if (failures != 0) begin
      $fatal(1, "product lemma failed");
    end
    $finish;
  end

endmodule
