Arithmetic
==========

All solver arithmetic is one operation, the FP32 fused multiply-add y = a*b + c. The RTL unit is ``fp_fma``, a
four-stage pipeline that takes one operation a cycle. The C function ``fp32_fma`` in ``model/fp32.c`` defines the
result bit for bit. This document also covers ``prefix_adder``, the parallel-prefix adder for wide
carry-propagate adds in any unit.

Semantics
---------

Operands and results are IEEE binary32 words. The rules below are the definition, and both the model and the RTL
follow them exactly.

- A subnormal input is read as a zero of the same sign.
- A NaN input of any kind, inf*0 and inf + (-inf) give the canonical NaN 0x7FC00000.
- Otherwise an infinite product gives infinity with the product's sign, and a finite product plus an infinite c
  gives c.
- For finite operands the exact value a*b + c is rounded once, to 24 significant bits, to nearest with ties to
  even, with an unbounded exponent range.
- A rounded magnitude of 2^128 or more gives infinity of that sign. A rounded magnitude below 2^-126 gives zero
  with the sign of the rounded value, so no subnormal is ever produced.
- An exact zero sum is +0, except that a*b and c both zero with negative signs give -0.

Note that flushing happens after rounding. A value just under 2^-126 that rounds up to 2^-126 is returned as the
smallest normal number, not as zero.

Reference model
---------------

``model/fp32.h`` is plain C99 with integer arithmetic only (``unsigned __int128`` holds the exact sum), so the
results do not depend on the host's floating point. The header has C++ guards, which a DPI build that compiles
the model as C++ needs for linking.

=========================================  ===========================================================
Function                                   Result
=========================================  ===========================================================
``fp32_fma(a, b, c)``                      a*b + c under the rules above
``fp32_mul(a, b)``                         ``fp32_fma(a, b, -0)``, the rounded product
``fp32_add(a, b)``, ``fp32_sub(a, b)``     ``fp32_fma(a, 1.0, b)`` and ``fp32_fma(a, 1.0, -b)``
``fp32_is_nan``, ``fp32_is_inf``           exponent 255 with a nonzero or zero fraction
``fp32_is_zero``                           exponent 0, so true for subnormals as well
``fp32_neg``, ``fp32_abs``                 sign bit flipped or cleared, also for NaN
``fp32_from_float``, ``fp32_to_float``     bit copies to and from the host type, for tests only
=========================================  ===========================================================

The model aligns the smaller operand to the larger one with 74 guard bits and ORs every bit shifted out into the
last place. That place then lies at least two bits below the rounding point whenever it is set, so the jammed
sum rounds like the exact one.

FMA pipeline
------------

======================  =========  ======================================================================
Port                    Direction  Meaning
======================  =========  ======================================================================
``clk``                 in         unit clock
``rst``                 in         synchronous reset, active high, clears the valid bits only
``in_valid``            in         a, b and c hold an operation this cycle
``a``, ``b``, ``c``     in         operands (32 bits each)
``out_valid``           out        y holds a result, exactly 4 cycles after its ``in_valid``
``y``                   out        result (32 bits), straight from a register
======================  =========  ======================================================================

The operands enter the product tree without a register in front, so the solver must drive ``a``, ``b`` and ``c``
from registers through no more than a small select. The unit synthesis allows 150 ps for that.

The sum is formed in a 76-bit window. The 48-bit product sits at bits 49:2, and the addend starts at bits 75:52
and is shifted right by ``ea + eb - ec - 100``. This gives the sizes below:

- An addend more than two places above the product is pinned at bits 75:52. The product then lies wholly under
  the round bit and can only decide the rounding direction, exactly as in the unpinned case, so the shift is
  clamped at 0 and the window exponent is taken from c.
- From a shift of 76 on, the addend lies wholly under the window and only its jam bit counts. The shift is clamped
  at 99, where the hidden one of c is still in bit 0 of the 100-bit aligner, and fits in 7 bits. A clamp at 100
  would shift c out of the aligner altogether and lose the jam bit.
- Addend bits shifted below the window are ORed into window bit 0. This happens only for shifts over 52, where the
  sum has its leading one at bit 47 or higher, so the jam bit is at least 24 places under the rounding point.
- The product never reaches window bits 1:0, so a jammed sum or difference is odd. It lies strictly between the
  same rounding boundaries as the exact value, and a c far under a product that is an exact tie decides the
  direction of rounding whatever its sign.
- The largest sum of an effective addition is below 2^76, so no carry leaves the window.
- The window exponent is the biased exponent of a result whose leading one is at bit 75. It lies between -98 and
  408, and the result exponent (window exponent minus the leading-zero count, plus the rounding carry) fits in 10
  signed bits.

=====  ================================================  ============================================
Stage  Logic                                             Registers
=====  ================================================  ============================================
1      unpack, special cases, Booth rows, carry-save     carry-save product (bits 47:7), low product
       tree, exponent difference and clamp, sum of the   bits with their carry, addend, shift, window
       low 7 product bits                                exponent, flags
2      41-bit Sklansky product add, 100-bit alignment    product, aligned addend
       shift with jam
3      76-bit Kogge-Stone differences (or sum), select,  magnitude (bits 74:0), leading zeros, zero
       leading zeros                                     flag, sign
4      left normalize, round to nearest even, exponent,  ``y``
       overflow, flush, special results
=====  ================================================  ============================================

Some details that are not obvious from the code:

- A subnormal a or b still enters the tree with its hidden one. The product is replaced by zero in stage 2, which
  keeps the zero test off the path into the tree.
- A zero product with a nonzero c runs through the datapath with the shift forced to 0, so c comes out unchanged.
  Both zero is a special result with the sign rule above.
- The carry row of the tree is constant zero in most of bits 6:0. Those columns are added in stage 1 so that no
  register holds a constant.
- Both differences are computed in stage 3 and the one without a borrow is kept. This avoids a second negation
  after the add.
- The incremented fraction is formed for every result, and the round decision only selects it. The hidden bit
  is one after normalization, so a carry out of the 23-bit fraction means the significand wrapped to 2^24.

Prefix adders
-------------

``prefix_adder #(WIDTH, KIND)`` is combinational: ``{cout, sum} = a + b + cin`` for any WIDTH of 1 or more. The
carry input is folded into the generate signal of bit 0, so every network computes prefixes from bit 0 alone. An
unknown KIND stops elaboration with an error.

The encyclopedia article "Sumador con anticipación de acarreo" (carry-lookahead adder), section "Relación con los
sumadores de prefijo paralelo", sets out the trade between logic depth, fanout and wiring density of the four
networks. The figures below are counted from the generate rules in ``rtl/prefix_adder.sv`` (prefix levels and
combine cells, without the bit signals and the sum XOR).

============  =============  ==============  ===========  ===============  ========================================
KIND          Levels         Largest fanout  Cells at 64  Tracks           Suits
============  =============  ==============  ===========  ===============  ========================================
KOGGE_STONE   log2 N         2               321          most             wide adds on a critical path in a small
                                                                           unit
SKLANSKY      log2 N         N/2 + 1         192          few              narrow adds, and adds with a constant
                                                                           operand
BRENT_KUNG    2 log2 N - 1   2               120          fewest           adds with slack, many copies, or a
                                                                           congested region
HAN_CARLSON   log2 N + 1     2               192          about half of    wide adds with one level to spare where
                                                          Kogge-Stone      tracks are short
============  =============  ==============  ===========  ===============  ========================================

In ``fp_fma`` the 76-bit stage 3 adds are Kogge-Stone because that stage also holds the leading-zero count. The
41-bit product add is Sklansky, which has the same depth with 102 combine cells against 183. A Kogge-Stone product
add was synthesized once for comparison. It gave 43 more cells and 13 ps more slack in stage 2, and was not kept.
The rounding increment is Sklansky because with b = 0 its combine cells reduce to AND gates, whose fanout
synthesis sizes. Synthesis keeps a hand-written network as written and only optimizes its gates, so the kind is
a real choice.

Verification
------------

The unit tests are in ``tests/unit/fp_fma`` and run with ``make -C tests/unit/fp_fma`` (targets ``model``,
``prefix`` and ``fma``, variables ``SEED`` and ``VECTORS``). The simulator is named in ``tools/``.

- ``model_check.c`` compares ``fp32_fma`` with the host's ``fmaf`` on 5,000,000 random normal operand triples, in
  families for full range, mid-range, close exponents, near cancellation and product ties. Results whose host
  value is below 2^-125 are skipped (504 of them), because the host keeps subnormals. It also checks 48 directed
  cases with expected values worked by hand: NaN, inf*0, inf - inf, signed zeros, subnormal inputs, ties to even,
  product ties broken by a far c, rounding up to 2^128 and to 2^-126, and flushing.
- ``tb_fp_fma.sv`` drives the pipeline with the 48 directed cases and 1,200,000 random operations, with idle
  cycles in between and a reset halfway through, and compares every result with ``fp32_fma`` through DPI. It also
  checks that ``out_valid`` follows ``in_valid`` by exactly four cycles. The random operations come in families
  (full range, close exponents, cancellation, alignment beyond 74 bits, exact ties, product ties, overflow, flush,
  special values), and the run fails if any family is missed.
- The product-tie family builds significand pairs whose 48-bit product is an exact tie at either round bit (bit
  22, or bit 23 from 2^47 up), or lies 1 to 768 units from one. Exact ties come from trailing zeros that add up to
  the round bit, and near ties from the inverse of an odd significand. c has either sign and an exponent 26 to 200
  below that of the product. The run fails unless both round bits get exact ties with the exponent of c more than
  74 below, once with c adding and once with c subtracting.
- ``tb_prefix_adder.sv`` checks all four kinds exhaustively at widths 1 to 8 and with 100,000 random vectors
  at 23, 64 and 76 bits, a quarter of them with b = ~a so that carries run the full width.

=====================================================  ======================  =======================
Run                                                    Result                  Counts
=====================================================  ======================  =======================
``model_check``                                        pass                    4,999,496 compared
``tb_fp_fma``, simulator, seeds 1 to 8                 pass                    1.2 million results each
``tb_fp_fma``, Verilator, seed 2                       pass                    1.2 million results
``tb_fp_fma``, simulator, random start state, 2 seeds  pass                    100,000 results each
``tb_prefix_adder``, simulator and Verilator           pass                    1,899,040 sums
=====================================================  ======================  =======================

One run with seed 1 covered 36,126 vectors with a NaN input, 17,969 with an infinite input, 47,130 with a
subnormal input, 96,144 overflows, 18,442 flushed results, 9,862 exact zero sums, 62,261 cancellations of more
than 24 bits, 360,856 alignments beyond 74 bits, 89,183 exact ties of c and 29,602 near ties of the product. Its
exact product ties with the exponent of c more than 74 below were:

=========  ===========  ==============
Round bit  c adds       c subtracts
=========  ===========  ==============
22         6,717        6,842
23         10,085       10,095
=========  ===========  ==============

The Verilator run of ``tb_prefix_adder`` was not repeated after the fix below, because neither that bench nor
``prefix_adder`` changed.

Each check was seen to fail on a broken copy in a scratch folder:

- the model with ties rounded away from zero (85,589 failures, exit code 1),
- ``fp_fma`` with the tie rule flipped to round to odd (102,670 of 1,200,041 results failed, exit code 1),
- ``prefix_adder`` with the last Han-Carlson level skipping bit 2 (137,353 failed sums, exit code 1),
- the model with an operand that is shifted right by 100 bits or more dropped along with its sticky bit (8,403
  failures in ``model_check``, exit code 1),
- ``fp_fma`` with the shift clamped at 100, as it was before the fix below.

Far addend under a product tie
------------------------------

``fp_fma(0x5AD2E80C, 0xC1100000, 0x2B8F1D72)`` returned 0xDC6D450E, where ``fp32_fma`` and the host's ``fmaf``
give 0xDC6D450D. The product is an exact tie, and c, with an exponent 97 below that of the product and the
opposite sign, must pull the result below the tie. The window shift for this c is 124 and was clamped at 100, the
full width of the aligner, so nothing of c was left for the jam bit and the sum rounded as a tie to even. Shifts
up to 99 kept the jam bit. The fault therefore needed the exponent of c to lie more than 73 below that of the
product, and the product bits under the round bit to be exactly a tie. Random significands almost never give
such a product, and the earlier benches did not build one.

We moved the clamp to 99 (``SHIFT_LIMIT = WINDOW + 23``), so that the hidden one of a far c stays in the aligner
and is jammed into window bit 0. Nothing else in the datapath changed, and the four stages keep their registers.
We added the given case and three more around 0x3FC00004 to the directed cases, and the product-tie family to
both benches. The old RTL was kept in a scratch folder and run against the new bench.

=========================================================  ===============================  ====================
Run                                                        Clamp at 100                     Clamp at 99
=========================================================  ===============================  ====================
``tb_fp_fma``, seeds 1 to 5, 1,200,044 or 1,200,045 each   17,117 to 17,607 errors, exit 1  0 errors, pass
directed case ``5AD2E80C C1100000 2B8F1D72``               0xDC6D450E                       0xDC6D450D
unit synthesis at 1,250 ps, cells and area                 3,532, 484.3 um2                 3,558, 487.9 um2
unit synthesis, slack with the layout estimate             0 ps (met)                       2 ps (met)
unit synthesis, speed build                                571 ps (5,266 cells)             560 ps (5,240 cells)
=========================================================  ===============================  ====================

On the old RTL the first failures were the given case and ``fma(3F800003, 3FC00000, 0D800000)``, which gave
0x3FC00004 against 0x3FC00005. Seeds 6 to 8 were run on the fixed RTL only.

Synthesis
---------

``fp_fma`` alone was synthesized with the ASAP7 LVT cells at SS, 0.63 V, 100 C, with a 1,250 ps clock, 40 ps
uncertainty and 150 ps of input and output delay (``tests/unit/fp_fma/fp_fma.sdc``). The figures below are for
the RTL with the clamp at 99. The equivalence checker proved this netlist equal to the RTL, and found the netlist
of the clamp at 100 not equal to it.

======================================  ==============
Figure                                  Value
======================================  ==============
cells                                   3,558
registers                               412
area                                    487.9 um2
slack with the layout estimate          2 ps (met)
shortest period, speed build            560 ps (5,240 cells)
======================================  ==============

Synthesis trades spare time for area, so the slack at the given clock is near zero by design. The worst slack
per stage differs with the wire model. The static timing analyzer of OpenROAD, run on the netlist without wire
load, and the synthesis report, with wires estimated from fanout and ideal clocks, give:

=====  =====================  ==========================
Stage  OpenROAD, no wires     synthesis, fanout wires
=====  =====================  ==========================
1      229.3 ps               84.4 ps
2      75.4 ps                -14.8 ps
3      111.2 ps               -13.9 ps
4      170.1 ps               -35.0 ps
=====  =====================  ==========================

At a 900 ps clock the same RTL met the layout estimate with 3,682 cells and 500.6 um2, so every stage holds
under 0.9 ns of logic and the 1,250 ps clock leaves room for placement. Timing after layout was not run for the
unit alone.
