.. ============================================================================
.. specification.rst  Linden-ANMF detector specification
.. ============================================================================

==================================
Linden-ANMF Detector Specification
==================================

1. Design
=========

The Linden-ANMF block is a coherent adaptive normalized matched filter (ANMF)
for one range-cell stream of a maritime surveillance radar. It receives
corner-turned range-cell vectors of 8 pulses from the pulse-Doppler block on
its north edge and sends detection reports to the plot extractor on its south
edge. For each segment of 32 cells under test it estimates an 8x8 covariance
matrix from 32 training cells, factors the loaded matrix, whitens 8 Doppler
steering vectors and every cell under test, and reports each cell and bin
whose normalized statistic exceeds the threshold.

The block is flat and is built on IHP SG13G2 with 9 SRAM macros. Its size
against the plan is given in section 1.3. The top module is ``anmf``, with
the parameters ``LANES = 1`` and ``SLICE_ADDRESS = 6'd0``. The core clock
``clk_core`` runs at 115 MHz (8.695 ns) and the register ring clock
``clk_ring`` at 25 MHz. The part is built to the long-life grade of
section 6.

1.1 Statistic
-------------

For a cell vector x, a steering vector s and the covariance R, the normalized
statistic is::

    |s^H R^-1 x|^2 / ( (s^H R^-1 s) (x^H R^-1 x) )

With the loaded matrix factored as L L^H, the whitened vectors x' = L^-1 x and
s' = L^-1 s turn this into ``|s'^H x'|^2 / (|s'|^2 |x'|^2)``, which lies
between 0 and 1. A detection is declared when the statistic exceeds
eta / 65536, where eta is the 16-bit threshold. The comparison is made without
a divide.

The statistic does not change when the loaded matrix, x or s is scaled by a
constant, which lets each stage carry a power-of-two exponent of its own. The loading
is added before the matrix is normalized, because scaling the covariance alone
would change the loading relative to the noise.

1.2 Units
---------

The units below form one pipeline per segment, with one module per file.

============================  =========================  =========================================
Unit                          Module                     Work
============================  =========================  =========================================
Snapshot writer               ``anmf_snap_writer``       writes each vector into the ring of 128
Covariance and factor engine  ``anmf_cov_engine``        accumulates, loads, normalizes, factors
Steering whitener             ``anmf_steer_whitener``    whitens the 8 steering vectors, commits
Whitening lane                ``anmf_lane``              whitens each cell, 8 inner products, norm
Detector                      ``anmf_detector``          comparison, report FIFO, report stream
Register ring slice           ``anmf_ring_slice``        ring protocol, registers, clock crossing
Memory wrappers               ``anmf_sram_2p512x32``,    the 9 macros
                              ``anmf_sram_2p256x32``,
                              ``anmf_sram_1p64x64``
Clock gate                    ``anmf_clock_gate``        ``sg13g2_slgcp_1``
Synchronizers                 ``anmf_sync``,             two-flop data and reset synchronizers
                              ``anmf_reset_sync``
============================  =========================  =========================================

The engine has one 16x16 complex multiply-accumulate (MAC) and one reciprocal
square root, shared by accumulation and factoring. The whitener has one complex
multiplier and one scaler, and the lane has two complex multipliers and one
scaler. One lane is built (``LANES = 1``) for the reason given in section 1.3.
The parameter stays in the top, and only the value 1 is built.

1.3 Size and lane count
-----------------------

The plan sized the block at about 31,000 standard cells and allowed 1 or 2
lanes, with the lane count to be set after the first synthesis to the value
whose cell count lies nearest the plan. The first synthesis of the full RTL
with one lane is recorded with the placement runs P1 and P2 of the run table.
Its figures are compared with the plan in the following table.

=======================================  ================  ================  ================
Figure                                   Plan              First synthesis   Frozen RTL (P4)
=======================================  ================  ================  ================
Logic cells (buffers and ties aside)     about 31,000      81,115            84,350
Scan flops                               about 5,000       7,785             8,020
Cell area with scan flops                about 0.59 mm2    1.184 mm2         1.188 mm2
=======================================  ================  ================  ================

Most of the difference lies in the arithmetic, with four complex 16x16
multipliers (engine, whitener and two in the lane) and three scalers. The
estimate of about 31,000 cells is therefore corrected to the synthesized
size of 84,350 logic cells and 8,020 scan flops with one lane, and the
function is unchanged. The frozen netlist stays below the sign-off ceiling
of 93,000 logic cells.

The netlist is flat, so its cells are assigned to the units by connection
(``scripts/synth_units.py``). Each flop, clock gate and macro belongs to the
unit that holds it in the RTL. Every other cell belongs to the unit whose
flops, clock gates, macros and output ports its output cone reaches, and a
cell whose cone reaches more than one unit is counted as shared. The memory
wrapper row therefore holds the capture flops and the top-level multiplexing
in front of the macro pins. The top glue holds only the reset
synchronizers, because the top level's own gates reach several units. Logic
cells exclude buffers and ties, as above, and the buffers of the mapping are
removed again at floorplan. The netlist
of run R8, which ``make synth`` reproduces byte for byte at the frozen RTL,
is divided as given in the following table.

=============================  =========  ===========  ===========  ===========  ==========
Unit                           Cells      Area (um2)   Logic cells  Logic area   Scan flops
                                                                    (um2)
=============================  =========  ===========  ===========  ===========  ==========
Snapshot writer                      873       11,327          431        8,119          81
Covariance and factor engine      48,699      478,436       23,269      293,732       1,613
Steering whitener                 32,350      302,525       15,767      182,056         775
Whitening lane                    61,486      658,226       30,887      434,629       2,954
Detector                          23,300      298,528       11,485      212,482       1,930
Register ring slice                3,117       42,843        1,354       30,048         343
Memory wrappers                    1,875       32,077          911       25,081         320
Top glue                              12          312            4          254           4
Shared by several units              652        4,658          242        1,582           0
SRAM macros                            9      746,279            0            0           0
Total                            172,373    2,575,211       84,350    1,187,983       8,020
=============================  =========  ===========  ===========  ===========  ==========

The lane, the engine and the whitener hold 69,923 of the 84,350 logic
cells. A second lane would add its 30,887 logic cells again, which moves the
count further from the plan and past the ceiling, so ``LANES`` is set to 1.

2. Data formats and arithmetic
==============================

Every rule in this section is bit exact and binds the RTL, the reference model
and the testbench alike. ``floor`` rounds toward minus infinity, an arithmetic
shift right is a floor division by a power of two, and ``bitlength(v)`` of a
non-negative integer is the position of its highest one plus one (0 for
v = 0). Intermediate values are exact wherever no rounding or saturation is
written.

2.1 Samples, vectors and sweeps
-------------------------------

A sample word carries I in bits [31:16] and Q in bits [15:0], both 16-bit two's
complement. A vector is 8 consecutive accepted words, pulse 0 first, written
x(i) = xr(i) + j xi(i) for pulse i = 0 to 7.

A sweep holds G segments of 32 cells, N = 32 G cells in all, with G = GEOMETRY + 1
and 3 <= G <= 2048. Cells are counted from 0 to N - 1 within a sweep and the
count wraps to 0 at the next sweep. Segment s of a sweep (0 <= s <= G - 1) has
its cells under test at c = 32 s to c + 31. The global segment number n counts
segments from the start of run across sweeps.

2.2 Training sets
-----------------

Each segment is trained on 32 cells, with 2 guard cells on each side of its
cells under test. The training sets are given in the following table.

=====================  ==================  ==================
Segment                Leading cells       Trailing cells
=====================  ==================  ==================
s = 0                  none                34 to 65
1 <= s <= G - 2        c - 18 to c - 3     c + 34 to c + 49
s = G - 1              c - 34 to c - 3     none
=====================  ==================  ==================

A cell belongs to 0, 1 or 2 training sets. In the middle of a sweep, positions
2 to 17 of each group of 32 cells train the segment before the group and
positions 14 to 29 train the segment after it. Positions 14 to 17 therefore
belong to two sets. Every membership costs the engine one accumulation pass.

2.3 Covariance accumulation
---------------------------

The engine accumulates the lower triangle of R, 36 complex entries indexed by
k = i (i + 1) / 2 + j for i >= j::

    re(i,j)  = xr(i) xr(j) + xi(i) xi(j)          (33-bit signed, exact)
    im(i,j)  = xi(i) xr(j) - xr(i) xi(j)          (33-bit signed, exact)
    rnd6(v)  = floor((v + 32) / 64)
    R(i,j)   = sum over the 32 training vectors of rnd6(re), rnd6(im)

rnd6 is applied to the real and imaginary parts separately. The sums are 32-bit
signed. A product is at most 2^31, one rounded term at most 2^25 and a sum at
most 2^30, which cannot overflow even with all samples at -32768. The
first vector of a slot writes its terms without reading, and no clearing pass
is needed.

2.4 Loading and normalization
-----------------------------

At the start of the Cholesky step of a segment the loading (a 30-bit unsigned
value) is added to the diagonal and the matrix is normalized by a shift::

    D(i) = R(i,i) + loading                       (D(i) < 2^31)
    M    = max over i of D(i)
    b    = bitlength(M)
    b > 29        : R(i,j) (re and im, i > j) and D(i) shift right by b - 29
    1 <= b <= 27  : every value shifts left by 28 - b
    otherwise     : no shift
    A(i,i) = shifted D(i),  A(i,j) = shifted R(i,j)

The right shift is arithmetic (floor). After it the largest diagonal element
lies below 2^29, which bounds every element of L by sqrt(2^29), about 23,170.
Later arithmetic is exact at 36 bits or more.

2.5 Cholesky factor
-------------------

The columns are factored in order j = 0 to 7::

    p = A(j,j) - sum over k < j of |L(j,k)|^2            (exact, |z|^2 = re^2 + im^2)
    p < 1  : column j is clamped, d(j) = (sh 0, rm 32768), L(i,j) = 0 for every i > j
    p >= 1 : d(j) = rsqrt(p), and for every i > j
             q      = A(i,j) - sum over k < j of L(i,k) conj(L(j,k))    (complex, exact)
             L(i,j) = SCALE(q, d(j))

A clamped column is set to zero because a pivot floor of one LSB alone lets
L grow past 16 bits (Linden-ANMF Design Review, section 1, finding R14). The reciprocal
d(j) stands for 1 / L(j,j).

2.6 Reciprocal square root
--------------------------

For an integer p in [1, 2^29), rsqrt(p) is the unique pair rs in [15, 30] and
rm in [32768, 65535] with::

    rm = floor(2^rs / sqrt(p))

which is the largest m with m^2 p <= 2^(2 rs). The pair is stored as sh = rs - 15
(4 bits, 0 to 15) and rm (16 bits). For example p = 1 gives sh 0 and rm 32768,
and p = 2 gives sh 1 and rm 46340 (rs 16, because rs 15 would give 23170,
below 32768).

2.7 Scaling
-----------

SCALE multiplies a complex value r (each part up to 37 bits signed) by a
reciprocal d = (sh, rm). Each part is handled separately::

    u   = sat17( floor((r + 2^(sh-1)) / 2^sh) )     for sh >= 1
    u   = sat17( r )                                for sh = 0
    out = sat16( floor((u rm + 2^14) / 2^15) )

sat17 clamps to [-65536, 65535] and sat16 to [-32768, 32767]. The rounded shift
can also be formed as floor((floor(r / 2^(sh-1)) + 1) / 2).

2.8 Forward substitution and inner products
-------------------------------------------

The whitener (for each steering vector s_b, bins b = 0 to 7) and the lane (for
each cell x) use the same recursion, with a complex multiply and no
conjugate::

    s'_b(i) = SCALE( 2^14 s_b(i) - sum over k < i of L(i,k) s'_b(k), d(i) )
    x'(i)   = SCALE( 2^14 x(i)   - sum over k < i of L(i,k) x'(k),   d(i) )

The products 2^14 s and 2^14 x and the sums are exact. The norms and inner
products are then::

    ns_b = sum over i of |s'_b(i)|^2          (unsigned, < 2^35, whitener)
    nx   = sum over i of |x'(i)|^2            (unsigned, < 2^35, lane)
    y_b  = sum over i of conj(s'_b(i)) x'(i)  (complex, 36-bit signed parts, lane)

Each x'(i) leaves the recursion 5 cycles after x'(i - 1), with 2 stages for
the complex multiply and 3 for the subtract, rounding shift and scale. Terms with k < i - 1 are
summed outside the loop.

2.9 Detection
-------------

A block float of an unsigned integer v is defined as::

    FLT(v) = (e 0, m v)                                   for v < 2^16
    FLT(v) = (e bitlength(v) - 16, m floor(v / 2^e))      otherwise

For each cell and bin b the detector forms::

    ey       = max(0, bitlength(max(|y.re|, |y.im|)) - 15)
    yr       = floor(y.re / 2^ey),  yi = floor(y.im / 2^ey)
    (e1', m1) = FLT(yr^2 + yi^2),     e1 = e1' + 2 ey
    (ea, ma)  = FLT(ns_b),  (eb, mb) = FLT(nx)
    (e2', m2) = FLT(ma mb),           e2 = e2' + ea + eb
    detect   <=>  m1 2^(e1 + 16)  >  eta m2 2^e2

The comparison is an exact integer comparison, and eta is the threshold
captured for the segment (section 3.4). The exponents satisfy e1 <= 58 and
e2 <= 54, so each fits in 6 bits.

2.10 Report word
----------------

A report is sent for every detection of a bin whose bit in the segment's bin
mask is 0 (release 1.2, section 3.4). Reports leave in cell order and, within
a cell, in bin order. The fields of the report word are given in the following
table.

==========  ==========  =================================================
Bits        Field       Content
==========  ==========  =================================================
[63:48]     range       cell index within the sweep, 0 to N - 1
[47:45]     bin         Doppler bin b
[44]        (zero)      always 0
[43:38]     e1          exponent of the squared inner product
[37:22]     m1          mantissa of the squared inner product
[21:16]     e2          exponent of the norm product
[15:0]      m2          mantissa of the norm product
==========  ==========  =================================================

The plot extractor can form the statistic as (m1 2^e1) / (m2 2^e2), which
approximates ``|s'^H x'|^2 / (|s'|^2 |x'|^2)``. The threshold on that ratio is
eta / 65536.

3. Segment flow
===============

3.1 Order of work
-----------------

Work passes through the units strictly in segment order, and no unit reorders
it. Each unit counts cells and segments itself from the start of run. The
chain for global segment n is:

#. The writer stores each accepted vector and advances ``written_count``.
#. The engine adds each complete vector into every slot whose training set
   holds it, then factors segment n into factor bank n mod 2.
#. The engine pulses ``factor_done`` for that bank. The whitener reads the
   active steering bank and the factor bank, and writes white bank n mod 2.
#. The whitener pulses ``white_done``. The lane whitens the cells of segment n
   in order, reading the snapshot ring, the factor bank and the white bank,
   and passes each cell's 8 results to the detector.
#. The lane pulses ``lanes_done`` for the bank, which frees it for segment n + 2.

The Cholesky step of segment n starts when its slot is complete and the lane
has finished segment n - 2. A complete slot waits until every earlier segment
has been factored. The last segment of a sweep completes its training set
before the second-last segment and the first segment of the next sweep, and
its slot waits. It is factored before its own cells arrive, and the lane waits for
each cell to be written.

3.2 Slots and banks
-------------------

Segment n uses covariance slot n mod 4, factor bank n mod 2 and white bank
n mod 2. Up to four segments hold a slot at once near the ends of a short
sweep, which is why there are four slots. A vector that needs a slot still
held by segment n - 4 (not yet factored) stalls the engine until the slot is
released.

The factor and white memories are single-port, and each bank has one owner
at a time. The engine writes a factor bank and the whitener and the lane then
read it. The whitener writes a white bank and the lane then reads it. A unit
drives its request signals to 0 while it does not own the bank, and the top
ORs the units' signals for each bank.

3.3 Run control
---------------

The core runs while ``run = cfg_enable & steer_valid`` is 1. When run falls
every unit abandons its work at once and returns to idle. Results in the
detector pipeline are discarded, while the report FIFO keeps its entries and
still delivers them. When run rises every unit starts
again from cell 0 and segment 0, and the writer discards words until one
carries ``sample_first`` (Linden-ANMF Interface, section 2.2).

3.4 Parameters and steering
---------------------------

At the start of the Cholesky step of a segment the engine captures the core
copies of the loading and the threshold, and from release 1.2 the bin mask.
The loading is used at once. The threshold and the mask are written into the
segment's bank at the end of the Cholesky step and travel with the segment
to the detector, which selects both by the result's bank as the result
enters its first stage. The mask bit of the result's bin moves down the
pipeline beside it, and a result whose bit is 1 leaves the last stage
without a push into the report FIFO, exactly as a result below threshold.
The room flag counts every result in the pipeline either way, so the stall
rule and the rate do not depend on the mask. A value that reaches the
core copy in the cycle of the Cholesky start applies to the next segment.
GEOMETRY changes only while the core is disabled.

The steering memory holds two banks. Steering words are written into the idle
bank at once. An accepted commit makes the idle bank active when the whitener
next starts a segment, or at once when the whitener is idle and run is 0. The
whitener never reads a bank that is being swapped.

A commit is accepted only if all 64 elements have been written since the last
applied commit or core reset. A rejected commit leaves the record of written
elements as it is, so the missing elements can be written and the commit
repeated.

The whitener has priority on ``u_steer``, and a steering write waits while the
whitener reads it. The whitener reads ``u_steer`` once for the first term of
each of the 8 vectors of a row. Only in rows 0 and 1, where every vector has
a single term, do these reads fall on consecutive cycles, so a steering write
waits at most 8 ``clk_core`` cycles. Section 5.3 uses this bound.

3.5 Rate
--------

The sustained rate is one vector per 128 ``clk_core`` cycles or better, which
is one segment every 4,096 cycles. The cycle budgets of the units are given in
the following table.

==========================  =========================  =====================
Unit and step               Work                       Budget (cycles)
==========================  =========================  =====================
Engine accumulation         36 MACs per membership     72 per vector, 1,152
                                                       per segment
Engine Cholesky step        84 MACs, 28 scales,        600 per segment
                            8 reciprocal square roots
Lane                        40 substitution,           96 target, 112 limit,
                            72 products and norm,      per cell
                            overlapped
==========================  =========================  =====================

The lane sets the rate. The workload run of the testbench (section 10.1)
measures 77 cycles per vector on the RTL of commit 448d7df.

3.6 Reports and back-pressure
-----------------------------

The report FIFO holds 16 x LANES entries. A cell's 8 bin results enter the
detector only when the FIFO and the detector pipeline together have room for
8 x LANES more reports, so no report is lost. Otherwise the lane stalls, the
snapshot ring fills and ``sample_ready`` falls.

3.7 Latency
-----------

The latency of a segment is counted in ``clk_core`` cycles from the edge at
which the last word of the vector that completes its training set is
accepted to the edge at which the report of its first cell in bin 0 is
transferred. It is exactly 1,047 cycles when that vector trains no later
segment and arrives with the engine, the whitener and the lane idle, no
further word is accepted before that report, ``report_ready`` is held at 1
and no column of the factor is clamped. It is 1,083 cycles under the same
conditions when that vector also trains a later segment, as the completing
vector of segments 1 to G - 3 does, and that of segment 0 when G is 4,
because the engine makes both accumulation passes of a vector before it
starts the Cholesky step. A clamped column shortens the Cholesky step and
the latency.

4. Memories
===========

4.1 Macros
----------

The nine macros are kit macros behind wrappers, which tie ``A_DLY`` and
``B_DLY`` to 1 and every BIST input to 0. The macros and their use are given
in the following table.

================  =====================================  ==========================================
Instance          Macro                                  Contents and port use
================  =====================================  ==========================================
``u_snap0``       ``RM_IHPSG13_2P_512x32_c2_bm_bist``    even ring vectors (port A writer and lane,
                                                         port B engine)
``u_snap1``       ``RM_IHPSG13_2P_512x32_c2_bm_bist``    odd ring vectors (port A writer and lane,
                                                         port B engine)
``u_cov_re``      ``RM_IHPSG13_2P_256x32_c2_bm_bist``    four slots of real parts (port A read,
                                                         port B write)
``u_cov_im``      ``RM_IHPSG13_2P_256x32_c2_bm_bist``    four slots of imaginary parts (port A
                                                         read, port B write)
``u_factor0``     ``RM_IHPSG13_1P_64x64_c2_bm_bist``     factor bank 0
``u_factor1``     ``RM_IHPSG13_1P_64x64_c2_bm_bist``     factor bank 1
``u_steer``       ``RM_IHPSG13_1P_64x64_c2_bm_bist``     steering banks 0 and 1, bit mask used
``u_white0``      ``RM_IHPSG13_1P_64x64_c2_bm_bist``     white bank 0
``u_white1``      ``RM_IHPSG13_1P_64x64_c2_bm_bist``     white bank 1
================  =====================================  ==========================================

Each wrapper has a read latency of 2 cycles. Enable and address are sampled at
the end of cycle t, the macro output is captured in the wrapper's flop at the
end of cycle t + 1, and the data is valid in cycle t + 2 and holds until the
next read returns. The capture flop has no logic in front of it. In the
two-port macros BM is all ones.

4.2 Snapshot ring
-----------------

The ring holds 128 vectors. The absolute cell count a counts every accepted
vector since run start (modulo 256 in hardware, compared with one extra bit),
and the ring index is a mod 128. Even ring indices are held in ``u_snap0`` and
odd ones in ``u_snap1``. The word address in the macro is
{ring_index[6:1], pulse[2:0]}.

Port A is shared by the writer and the lane, and the writer has priority.
Port B is read by the engine. The writer may write cell a only when
a - engine_next < 128 and a - lane_next < 128, where engine_next and lane_next
are the first absolute cells that the engine and the lane still need.
Otherwise ``sample_ready`` is 0. The differences are signed, because a reader
can be ahead of the writer where cells train no segment (cells 0 to 13 of a
sweep, for example). In hardware the 8-bit difference is compared with 128
alone, which blocks the writer exactly when the cell it would write lies 128
cells ahead of a reader. The engine and the lane read only complete
vectors, and the writer does not overwrite a vector that is still needed. A
read and a write of one address therefore do not meet, and the macros need no
collision handling.

4.3 Covariance slots
--------------------

Slot q = n mod 4 occupies addresses q x 64 + k of ``u_cov_re`` and
``u_cov_im``, for entry k = 0 to 35. Words 36 to 63 of each slot are unused.
The engine owns both ports of both macros, reading on port A and writing on
port B.

Port A is read for accumulation and for the Cholesky step alone.
Accumulation reads a word once before each write-back, except for the first
vector of a slot (section 2.3). The Cholesky step of segment n reads slot
n mod 4 after its last write-back, once for each entry below the diagonal and
twice for each diagonal entry (for the normalization of section 2.4 and for
the pivot of section 2.5), which is 44 reads of each macro. Between two port B
writes of a word, port A therefore reads it at most twice if it lies on the
diagonal and at most once otherwise.

4.4 Factor words
----------------

Factor bank n mod 2 holds one entry per word, at word k = i (i + 1) / 2 + j.
The word formats are given in the following table.

=============  ================================================================
Word           Content
=============  ================================================================
j < i          [31:16] L(i,j).re, [15:0] L(i,j).im, [63:32] zero
j = i          [19:16] sh(i), [15:0] rm(i), other bits zero
36 to 63       unused, never written or read
=============  ================================================================

4.5 Steering words
------------------

Bank 0 of ``u_steer`` occupies words 0 to 31 and bank 1 words 32 to 63.
Element e of bin b is held in word bank x 32 + b x 4 + m with m = e / 2
(integer division). Element 2m is in bits [63:32] (I in [63:48], Q in [47:32])
and element 2m + 1 in bits [31:0] (I in [31:16], Q in [15:0]). A single
element is written through the bit mask. The active bank is 0 after a core
reset.

4.6 White words
---------------

White bank n mod 2 holds the whitened steering vectors and their norms. The
word formats are given in the following table.

=============  ================================================================
Word           Content
=============  ================================================================
b x 4 + m      [63:48] s'_b(2m).re, [47:32] s'_b(2m).im,
               [31:16] s'_b(2m+1).re, [15:0] s'_b(2m+1).im
32 + b         [34:0] ns_b, other bits zero
40 to 63       unused
=============  ================================================================

5. Clocks, resets and modes
===========================

5.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other. The design has two modes, given
in the following table.

=======  ==================  ==================  ===============================
Mode     ``clk_core``        ``clk_ring``        Held inputs
=======  ==================  ==================  ===============================
func     8.695 ns (115 MHz)  40 ns (25 MHz)      ``scan_en`` 0, ``test_mode`` 0
shift    40 ns               40 ns               ``scan_en`` 1, ``test_mode`` 1
=======  ==================  ==================  ===============================

The registers of the ring slice are in the ``clk_ring`` domain and everything
else is in the ``clk_core`` domain.

5.2 Register crossing
---------------------

Every register write that the core must see (CONTROL, THRESHOLD, LOADING,
GEOMETRY, STEER_DATA, COMMIT, and BIN_MASK from release 1.2) becomes one transfer over a request and
acknowledge channel. The request is a toggle, each direction passes a
two-flop synchronizer, and the payload is held until it is acknowledged. The
ring register changes when the write is accepted, and the core copy
(``cfg_enable``, ``cfg_threshold``, ``cfg_loading``, ``cfg_segments``,
``cfg_bin_mask``) changes
when the transfer arrives. The core half captures the payload when it sees
the toggle and acts on it only two cycles later, so that a ring reset in the
meantime can discard it. A configuration write is acknowledged in the cycle
in which the core copy changes. A STEER_DATA write is acknowledged when the
element is written into ``u_steer``, and a COMMIT when the whitener has
accepted or rejected it.

A second channel returns the core status word {running, steer_valid,
commit_pending, commit_done_toggle, commit_reject_toggle, framing_toggle}
whenever it changes and the previous word has been acknowledged. Events that
arrive while a word is in flight are merged, and each sent toggle flips once
for any number of them. The ring slice turns toggle changes into sticky
status bits. While either domain is in reset, both halves of the status
channel return their toggles and their copy of the last status word to 0.
After the reset the core sends its status word again if it differs from that
cleared word. A reset alone therefore shows no toggle change, and STEER_VALID
and RUNNING follow the core once the word has crossed.

5.3 Channel timing
------------------

The timing of one transfer is counted in clock edges, with one edge lost to
metastability at each synchronizer and a wire delay of at most 8.0 ns on
each crossing (section 7.4). A write accepted at the ``clk_ring`` edge E0
toggles the request at that edge. Counted from the arrival of the toggle, the
core half sees it at its fourth received-toggle stage by the fifth
``clk_core`` edge, captures the payload at the sixth, confirms it at the
seventh and eighth, and updates its copy and toggles the acknowledge at the
ninth. A steering write adds the wait W of section 3.4 before the
acknowledge. The core copy of a configuration register therefore changes
within 9 x 8.695 + 8.0 = 86.3 ns of E0.

The ring half must see the acknowledge at its fourth stage before the
next write is decoded. A write accepted at edge E(S) is taken only if the
acknowledge arrives before edge E(S - 5). With d the wire delay of both
crossings, at most 16 ns, the condition is::

    (9 + W) x 8.695 ns + d  <  (S - 5) x 40 ns

A write frame is accepted 2 cycles after its header, so S is also the distance
between the starts of two write frames. The worst cases are given in the
following table.

===================================  ======  ==========  ==========  ==========
Write                                W       Left side   S = 9       S = 10
===================================  ======  ==========  ==========  ==========
CONTROL, THRESHOLD, LOADING,         0       94.3 ns     160 ns      200 ns
GEOMETRY, COMMIT, BIN_MASK
STEER_DATA                           8       163.8 ns    160 ns      200 ns
===================================  ======  ==========  ==========  ==========

A spacing of 9 cycles is too short for a steering write that waits 8 cycles,
while the other channel writes fit a spacing of 8 cycles (94.3 ns against
120 ns). A write frame that uses the channel must therefore start at least
10 ``clk_ring`` cycles after a STEER_DATA write and at least 8 cycles after
any other channel write. Writes at these spacings are never dropped for a
busy channel, except during the re-send after a reset (section 5.4).

A status word takes the same path in the other direction. It reaches STATUS
within 368 ns of the core's toggle, which is the wire delay, one edge of
phase, one lost edge and 7 more ``clk_ring`` edges through the fourth stage,
the capture and the two-cycle confirmation. Its acknowledge returns to the
core, and the next word can be sent, within 60.2 ns more. A change in the core that arrives just
after a word has been sent therefore reaches STATUS within
368 + 60.2 + 368 = 796 ns, which is taken as 800 ns (20 ``clk_ring``
cycles).

5.4 Resets
----------

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low. Each
asserts its own domain at once and is released through a two-flop synchronizer
(``anmf_reset_sync``) in its own domain. The domain leaves reset on the second
clock edge after the pin rises, or on the third when the pin rises too close
to the first. Every register has an asynchronous active-low reset from its
domain's synchronized reset.

The reset level of each domain is held in a flop that rises one edge after
the domain leaves reset, and it crosses to the other domain through a
two-flop synchronizer. Below, the near domain is the one whose pin is
asserted and the far domain is the other. Both halves of both channels are held in reset while
either domain is in reset, which leaves no toggle unmatched. The received
toggle of each channel passes two flops more than the reset level (four in
all), and those two extra flops are cleared by the synchronized far reset
level, so a toggle that the far side reset is never taken as a request. The
synchronizer of the far level is itself cleared by the near reset, so after
the pin rises the near half of each channel stays held until the far level
has passed that synchronizer again, at the fourth near clock edge or later. After either
reset ends, the ring slice sends CONTROL, THRESHOLD, LOADING, GEOMETRY and,
from release 1.2, BIN_MASK again, in this order, to bring the core copies
back to the register values.

While a half is held, STATUS.BUSY reads 0. The re-send starts in the cycle
after the slice sees both domains out of reset. For a ring reset this is
after the fourth or fifth ``clk_ring`` edge after the pin rises. For a core
reset the core's level rises within 4 ``clk_core`` edges and 8.0 ns of the
pin, at most 42.8 ns, and after its crossing the slice sees it by the fourth
``clk_ring`` edge. BUSY can therefore read 0 for up to 5 ``clk_ring`` cycles
after a reset pin rises before it reads 1 for the re-send.

Each re-send transfer starts in the cycle in which the ring half sees the
previous acknowledge at its fourth stage. With W = 0 in section 5.3 that is
within 94.3 ns + 5 x 40 ns of the previous request, so a transfer takes at
most 8 ``clk_ring`` cycles. The five transfers of release 1.2 keep BUSY at 1
for at most 40 cycles (1.6 us) after it first reads 1, against 32 cycles for
the four transfers of release 1.1.

The effect of each reset is given in the following table.

=============  ===========================================================================
Reset          Effect
=============  ===========================================================================
core alone     Every core unit returns to idle and the report FIFO is emptied. The core
               clears ``steer_valid``, cancels a pending commit and clears the record of
               written steering elements. Both steering banks must be loaded again.
               The ring slice clears CONTROL.enable, sets CORE_RESET and clears
               COMMIT_PENDING. Macro contents are kept but never used again.
ring alone     Every ring register returns to its reset value and the slice decodes
               nothing until it has seen an idle cycle. The registers are sent again,
               so enable = 0 reaches the core and run falls. The core keeps its active
               steering bank and ``steer_valid``, and the report FIFO keeps its entries.
               A commit pending in the core takes effect once run has fallen.
both           The block returns to its reset state. The channels start once both
               domains have left reset.
=============  ===========================================================================

5.5 Minimum reset length
------------------------

A reset must be seen by the far domain, and the far half of each channel must
then stay held long enough to clear a stale toggle. A level present at fewer
than two far clock edges can be missed, because the first sampling edge may
go metastable. Once the far half sees the level, its two extra
received-toggle flops must be held clear for two more far edges while any
stale toggle drains. A reset pin must therefore be low for at least
4 T_far, where T_far is the period of the far clock. The near half needs no
length for this, because it restarts only at the fourth near clock edge
after the pin rises (section 5.4). The near domain's level also stays low for
3 near clock edges after the pin rises, which is margin.

The rule of the design asks for 4 cycles of both clocks for either reset, so
that the minimum does not depend on which clock is the slower. The resulting
lengths in func mode are given in the following table.

==============  ==============  ===============  ===============  =========
Reset           Far clock       4 far cycles     4 near cycles    Minimum
==============  ==============  ===============  ===============  =========
``rst_core_n``  ``clk_ring``    160 ns           34.8 ns          160 ns
``rst_ring_n``  ``clk_core``    34.8 ns          160 ns           160 ns
==============  ==============  ===============  ===============  =========

The core reset is bound by its far clock. The ring reset needs only 34.8 ns
for its far clock, and the rule of 4 cycles of both clocks gives 160 ns for it
as well. In shift mode both clocks run at 40 ns and both minima are 160 ns.
The minimum of 160 ns holds for either reset, alone or together with the
other, and both clocks must run while it is asserted. The testbench applies
each reset at this length (section 10.1).

6. Long-life grade
==================

The long-life grade changes three settings. They are applied by script from
the installed PDK at build time and only tighten it. The values are given in
the following table.

==============================  ===============================================
Setting                         Value
==============================  ===============================================
Late cell derate                1.11 (5% OCV and 6% aging), every mode
Late net derate                 1.05, every mode
Early cell and net derate       0.95, every mode
Maximum transition, data        0.8 ns
Maximum transition, clock       0.4 ns
Clock trunks                    Metal4 and Metal5 only, double width and
                                double spacing
==============================  ===============================================

Every clock net from the root down to the last level above the leaf buffers is
a trunk and takes the double-width, double-spacing rule, including nets that
the tree builder adds. The leaf nets use the normal rule. A project check
fails unless every mode's constraints hold the three derates, because the
sign-off command enforces 5% only.

7. Timing budget
================

7.1 Stage budget
----------------

At the slow corner (1.08 V, 125 C) a stage has 8.695 - 0.26 = 8.435 ns after
the setup uncertainty. The scan flop ``sg13g2_sdfrbpq_1`` of the kit's slow
library has about 0.40 ns of clock-to-output and about 0.35 ns of setup for
sharp edges. With the late
cell derate of 1.11 on the flop and the logic, the underated logic of one stage
is limited to about (8.435 - 0.35) / 1.11 - 0.40 = 6.9 ns, taken as 7 ns. A
16x16 multiply alone is near 6.8 ns, so every multiplier of 16x16 or wider is
split over two register stages. This is why the recursion loop of section 2.8
takes 5 cycles.

7.2 SRAM paths
--------------

The read of the 512x32 macro takes 6.56 ns at the slow corner, or 7.28 ns with
the derate, which leaves about 1.1 ns for the wire and the setup of the capture
flop. Every SRAM output is therefore captured in a flop with no logic in front
of it, placed at the pins, and the SRAM clock pins hang on the register tree.

The macro inputs need 0.85 to 1.1 ns of hold at the slow corner (slow Liberty
of the 64x64 macro), against about 0.45 ns from a flop at the pin. Hold
therefore binds at the slow corner and not at the fast one. Clocking the macros slightly
early within the skew limit of 0.6 ns pays part of it, and delay cells pay the
rest. About 580 macro inputs carry logic, and up to 1,200 delay cells
(20,000 um2) are reserved for them in the pin-side halos. Both counts are estimates
until the routed timing is known. At the fast corner the macros are timed with
the kit's -55 C view, the nearest that it ships to the fast corner of the
standard cells at -40 C.

7.3 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers. They are
given in the following table.

=================  ===========  ==================  ==================
Ports              Mode         Input max / min     Output max / min
=================  ===========  ==================  ==================
``sample_*``       func         3.9 / 0.5 ns        3.9 / 0.0 ns
``report_*``       func         3.5 / 0.5 ns        3.5 / 0.0 ns
``ring_*``         func, shift  16 / 0.5 ns         16 / 0.0 ns
all others         func         3.9 / 0.5 ns        3.9 / 0.0 ns
all others         shift        16 / 0.5 ns         16 / 0.0 ns
=================  ===========  ==================  ==================

Each input is driven by ``sg13g2_buf_4`` and each output carries 10 fF. The
setup uncertainty is 260 ps and the hold uncertainty 50 ps on both clocks. The
skew within ``clk_core`` is at most 0.6 ns.

7.4 Crossings and resets
------------------------

Paths between the two clocks, and from the reset pins, are bounded by
``set_max_delay -ignore_clock_latency`` of at most 8.0 ns with
``set_false_path -hold``. Because the bound is below one ``clk_core`` period,
a payload held until acknowledged is stable at the far flops before the
request toggle is seen.

8. Floorplan
============

8.1 Outline
-----------

The outline is 4:1 with its long edges north and south, and the core is sized
so that the cell area of the netlist with scan flops, plus the macro area, is
52% of it. The macro areas follow from the LEF sizes, as given in the
following table.

=====================================  ==================  ======  ==========
Macro                                  Size (um)           Count   Area (mm2)
=====================================  ==================  ======  ==========
``RM_IHPSG13_2P_512x32_c2_bm_bist``    685.49 x 219.77     2       0.301
``RM_IHPSG13_2P_256x32_c2_bm_bist``    702.83 x 136.97     2       0.193
``RM_IHPSG13_1P_64x64_c2_bm_bist``     784.48 x 64.36      5       0.252
total                                                      9       0.746
=====================================  ==================  ======  ==========

The RTL is frozen at commit 01017d5, whose RTL was last changed in commit
abf8d93. Its netlist has a cell area with scan flops of 1,188,026 um2
(section 1.3, run P4), and with the macros the total is 1,934,305 um2. At 52%
the core is 1,934,305 / 0.52 = 3.720 mm2, which at 4:1 is about 3,856 by
964 um. The frozen outline is given in the following table.

=============================  ===========================
Figure                         Frozen at 01017d5
=============================  ===========================
Core                           3,855.84 x 963.90 um
Die                            3,916.32 x 979.02 um
Utilization at floorplan       52.04%
=============================  ===========================

The core is the computed size rounded to whole rows and sites, with margins
of 30.24 um east and west and 7.56 um north and south. The plan had
estimated 2.57 mm2 (about 3,210 by 800 um) from about 31,000 cells. After
freeze an RTL change needs a reason from a report, a review finding or a
failing test.

8.2 Macro rows
--------------

The macros span 6,699 um in all. The plan put them in three rows, because
two rows of its estimated 3,210 um core could not hold them. The core of the
synthesized netlist is 3,856 um long, and two rows along the long edges hold
every macro with 40 um between neighbours and both 80 um channels. The
third row of the plan stood at mid-height across 1,609 um of the logic and
blocked Metal1 to Metal4 there, while Metal5 runs horizontally, so no net
could cross it vertically. Global routing of that layout overflowed over the
row (run G1), and the row was removed. The north row is the longer, at
3,761 um, so two rows hold only while the cell area with scan flops is at
least 1.093 mm2 (at 52% and 4:1). The netlist has 1.188 mm2. The rows are
given in the following table.

========================  ===========  ================================  ===========================
Row                       Orientation  Macros, west to east              Logic beside the pins
========================  ===========  ================================  ===========================
North, on the core edge   R0, pins     ``u_snap0``, stream channel,      writer under the channel,
                          south        ``u_snap1``, ``u_steer`` from     engine between snapshot
                                       the west edge, ``u_cov_re``,      and covariance pins,
                                       ``u_cov_im`` from the east edge   whitener under ``u_steer``
South, on the core edge   MX, pins     ``u_factor0``, ``u_factor1``,     lane and detector above,
                          north        report channel, ``u_white0``,     detector over the channel
                                       ``u_white1`` from the east edge
========================  ===========  ================================  ===========================

The sample pins sit on the north edge over an 80 um channel between
``u_snap0`` and ``u_snap1``. The report pins sit on the south edge over an
80 um channel between ``u_factor1`` and ``u_white0``. Clocks, resets, ring and
scan pins are on the west edge, with the clocks at its middle.

The logic fills one band between the rows, 680 to 830 um tall, which every
macro faces. The engine, the whitener and the lane each read memories in
both rows, so their buses cross the band in the open. Every macro has a halo
of 20 um and a hard halo of 30 um on its pin side. Beyond the pin side lies a
soft keep-out of whole rows, 20,000 um2 in all, which global placement leaves
empty for the hold delay cells of the SRAM inputs.

8.3 Power grid
--------------

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps
over every SRAM crossing its Metal4 supply pins, and TopMetal1 straps that are
the block's supply pins. TopMetal2 is left to the chip. The static drop is at
most 3% on each rail.

8.4 Clock tree
--------------

The ``clk_core`` tree is a fishbone from the root on the west edge. A Metal5
spine runs along the core's mid-height and Metal4 ribs run north and south
into the band. The fanout limit of 8 of the library binds clock nets too,
so the tree is built in levels. The planned levels are given in the following table.

==================  ==========  =====================================
Level               Count       Loads
==================  ==========  =====================================
Root                1           spine drivers
Spine drivers       about 10    rib drivers
Rib drivers         about 80    leaf buffers
Leaf buffers        about 630   about 5,000 flops, the clock gates
                                and the 13 SRAM clock pins
==================  ==========  =====================================

The plan counted about 5,000 flops. The frozen netlist has 8,020 scan flops
and 63 clock gates, with the 13 SRAM clock pins about 8,100 sinks. The tree
is built by ``flow/clock_fishbone.tcl``. A repeater chain carries the clock
from the pin to the spine's centre, where a tree of fourfold branches feeds
16 evenly spaced spine drivers, 15 of which have loads. Two levels of rib
drivers hang on the spine, and leaves of at most 8 registers hang on the
ribs. Each clock gate drives one or two buffers of its own, whose branch
ends in leaves too, and the gate hangs at the depth that gives its
registers the same number of cells from the pin as the free registers.
The cells of the built tree are given in the following table (run C3).

==================  ======  =====================================
Level               Count   Loads
==================  ======  =====================================
Root and feed       6       spine tree
Spine tree          5       spine drivers
Spine drivers       15      rib drivers
Rib drivers         59      leaves, clock gates
Gate buffers        70      gated branches
Gated branches      68      leaves
Leaves              986     flops and the 13 SRAM clock pins
==================  ======  =====================================

Every net above the leaves is a trunk (section 6), the nets into the clock
gates included. ``clk_ring`` has the tool's levelled tree. With clock wires
estimated on Metal4 and Metal5, the register clock arrivals lie between
1.54 and 1.93 ns at the slow corner after placement (run C3).

The trunks are routed before any other signal net. The trunk stage
(``flow/trunk_route.tcl``) routes the 301 trunk nets alone on Metal4 and
Metal5, with every Metal1 pin reached by a via stack straight up to Metal4,
and saves their wiring. The route stage writes that wiring back and holds it
as fixed metal while it routes the other nets round it, and each ECO round
holds every trunk net that its edits leave untouched in the same way. A
trunk net that gains a pin in an ECO (a skew buffer or an antenna diode)
is routed again with the rest.

9. Test
=======

The design has full scan, and every register is a scan flop on one of 8
chains. Chains 0 to 6 are clocked by ``clk_core`` and chain 7 by
``clk_ring``, and no chain crosses a domain. No chain ends on the first stage of
a synchronizer.

``scan_out`` is tied to 0 in the RTL and the chains are stitched by the flow.
Clock gates are ``sg13g2_slgcp_1`` inside ``anmf_clock_gate`` with the test
enable on ``test_mode``, which opens all gates in test mode. In test mode the
reset synchronizers pass the reset pins directly. Shift runs at 25 MHz on both
clocks.

10. Verification and sign-off
=============================

10.1 Reference model and testbench
----------------------------------

The reference model follows section 2 bit for bit. The self-checking
testbench is written from this specification and the Linden-ANMF Interface.
Every run that carries samples compares its reports with those of the model,
except in the window of a reset, where it checks the registers and then one
segment after the reset. The runs, and what each exercises, are given in the following table.

=================  ==============================================================
Run (``+test=``)   Content
=================  ==============================================================
workload           two sweeps of 8 segments with ``report_ready`` at 1, prints
                   ``FIGURE cycles_per_vector N`` over the second sweep and gives
                   the activity for power
backpressure       segments 0 and 1 of a 3-segment sweep, each started from
                   idle, with the latency of section 3.7, then sweeps of 3
                   segments with every bin detecting, ``report_ready`` held low
                   for 10,000 cycles, the ring must fill and the stream stop,
                   then random ``report_ready``
sweep4             sweeps of 4 segments with random source gaps and random
                   ``report_ready``, held low for 3,000 cycles
corners            full scale at -32768 with the largest loading, full scale at
                   +32767, zero input and a rank-1 input, the last three with
                   zero loading
levels             one scene at two input levels 2^6 apart, same detections
core_reset         core reset alone in mid-traffic, STEER_DATA and COMMIT during
                   it, a word offered in the first cycle after it, recovery
ring_reset         ring reset alone in mid-traffic, a frame in the first cycle
                   after it, run stops, recovery
reset_minimum      each reset alone and both together at 160 ns from random
                   traffic, then each alone and both together at every
                   ``clk_core`` cycle of a THRESHOLD transfer, of a rejected
                   commit whose reject returns on the status channel, and of
                   a commit of a complete set
ring_protocol      reset values, back-to-back frames, writes closer than the
                   minimum spacing, ignored operations, other slices, malformed
                   runs and lone words, GEOMETRY rules, a ring reset in each word
                   of a frame, frames in the first cycles after a ring reset
steering           a set loaded while running, writes and a second commit while
                   a commit is pending, the swap at a segment start, a rejected
                   partial set
settings           THRESHOLD and LOADING changed while running, each taking
                   effect at a segment start
framing            words ahead of the first ``sample_first``, a missing and a
                   misplaced ``sample_first``
=================  ==============================================================

From release 1.2 the testbench is the release 1.1 testbench with the patch
in ``eco/bin_mask/``, and the model takes a bin mask for each segment. The
BIN_MASK content of the runs is given in the following table.

=================  ==============================================================
Run (``+test=``)   BIN_MASK content (release 1.2)
=================  ==============================================================
workload           a second pass with every bin masked and ``report_ready`` at
                   0: no report, no stall, the same 77 cycles per vector
settings           84 masks written while running, every report compared with
                   the model and none of a masked bin, each segment on one
                   mask, the capture cycle searched on both banks and equal to
                   THRESHOLD's, two writes dropped on a busy channel
ring_protocol      reset value, field width, read-back after writes of every
                   other register, aliases and ignored addresses, busy drops,
                   a ring reset in each word, frames just after a ring reset
reset_minimum      a mask programmed through the random resets, and each reset
                   alone and both together at every ``clk_core`` cycle of a
                   BIN_MASK transfer, with the first access after each reset
core_reset,        a mask programmed through the traffic and the recovery, and
ring_reset         a BIN_MASK write during and just after the reset
all runs           every BUSY read within 40 ``clk_ring`` cycles of the first
                   and 45 of the reset pin's rise
=================  ==============================================================

The model has two tests of its own. ``model/test_model.py`` checks the
arithmetic of section 2 against exact references, with the full-scale, zero
and rank-1 cases and the two input levels. ``model/check_float.py`` checks
the report statistic of section 2.10 against a floating-point normalized
matched filter. The throughput goal is a ``cycles_per_vector`` of at most 128
from the workload run (section 3.5).

10.2 Sign-off
-------------

The block is flat and has no partition, so the flat timing of the final layout
is the sign-off timing. The level ``anmf`` is signed off with the installed
sign-off command in both modes at the slow and fast corners, with extracted
parasitics. The project's own checks, which the command does not make, are
given in the following table.

=======================================  =========================================
Check                                    Fails when
=======================================  =========================================
Long-life derates                        a mode's constraints lack 1.11, 1.05 or
                                         0.95
Scan shift simulation                    a pattern does not pass through every
                                         chain
Four-state reset simulation (Icarus)     a control output is unknown after reset
Clock-path transition                    a pin of the clock tree exceeds 0.4 ns at
                                         any corner or mode
Clock-trunk layer and width              a trunk net leaves Metal4 and Metal5 or
                                         lacks the double-width rule
Clock skew                               skew within ``clk_core`` exceeds 0.6 ns
Floorplan and scan targets               utilization, keep-outs, pin sides, macro
                                         orientation, chains or routing layers
                                         differ from this specification
=======================================  =========================================

A check that cannot run fails.

11. Open items
==============

The items below are open.

* The router's minimum-area patches at the trunk via stacks are 0.2 um
  wide on Metal4 and Metal5 (697 and 223 on run R10), narrower than the
  trunk width of section 6. The clock tree check counts them with the via
  stacks and not as trunk wires.
* No mode times scan capture (``scan_en`` 0, ``test_mode`` 1).
* The write spacing and the status delay of section 5.3 rest on a
  derivation for wire delays of up to 16 ns. The testbench spaces channel
  writes by 8 ``clk_ring`` cycles and STEER_DATA writes by 10, and fails a
  run when a steering write is dropped at that spacing while the core runs,
  but simulation has no wire delay, so no run exercises the derivation's
  worst case (Linden-ANMF Design Review, section 1, finding R18).
