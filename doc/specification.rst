Goosander-QRD specification
===========================

Goosander-QRD (``qrd``) is the square-root MMSE QR preprocessor of a 4x4 MIMO
detector. For every 4x4 complex channel estimate H it returns the normalized
inverse square-root factor F, upper triangular in detection order, the unitary
factor Qa that the successive-cancellation detector applies to the received vector,
and the layer detection order. It follows the square-root algorithm of Khan, Arslan,
Thompson and Erdogan, "Enhanced Dual Strategy based VLSI Architecture for Computing
Pseudo Inverse of Channel Matrix in a MIMO Wireless System", sections 2 and 3: four
row updates of a pre-array, each with a multiply-accumulate, a phase step and a
pairwise zeroing tree, followed by an ordered re-triangularization. The block is one
flat level clocked by ``core_clk`` at 940 ps (1.064 GHz) in ASAP7 and sustains one
decomposition every 96 cycles. Its ports and packet formats are in
``interface.rst``.

Algorithm
---------

Normalized factor
~~~~~~~~~~~~~~~~~

With noise term alpha, the square-root algorithm computes P^(1/2), a square root of
P = (alpha I + H* H)^(-1), together with Qa, the top block of the unitary factor Q of
the augmented matrix [H; sqrt(alpha) I]. The block works on the normalized factor
F = sqrt(alpha) P^(1/2). F starts as the identity for every noise term, its singular
values are at most one, and Qa = H F / sqrt(alpha). The detector knows alpha and
applies 1/sqrt(alpha) itself. Working on F keeps every leader below |H_i| and every
entry of F and Qa within one, so nothing saturates for any noise term.

Row updates
~~~~~~~~~~~

Update i (i = 1 to 4) works on a pre-array of five columns (0 to 4) and nine rows: a
leader row, the four rows of F and the four rows of Qa. Rows of F are indexed by
layer, rows of Qa by receive antenna. Before the update, column 0 holds sqrt(alpha)
in the leader row, zero in the rows of F and -e_i in the rows of Qa (-1 in row i,
zero elsewhere). Column 0 is discarded after the update. F starts as the identity
and Qa as zero.

Every operation below is a column rotation applied to all nine rows. The leader
row steers it, and the other rows follow. Rows are independent under column
rotations, so scaling the leader row by sqrt(alpha) leaves every angle unchanged.

1. The multiply-accumulate forms the leader row h = H_i F (columns 1 to 4).
2. Phase step: the angle unit vectors each leader h_j (j = 1 to 4) into its magnitude
   m_j. A lane turns every follower of column j by the same angle, which multiplies
   the column by exp(-i arg h_j).
3. Zeroing tree, in three rotation steps. Each step rotates a pair of columns
   (keep, zero) so that the leader in the zero column becomes zero and the magnitude
   moves into the keep column.

   - (2, 1) with leaders (m_2, m_1) giving b, and (4, 3) with leaders (m_4, m_3) giving a
   - (4, 2) with leaders (a, b) giving l
   - (0, 4) with leaders (sqrt(alpha), l). Only column 4 of the followers is kept.

The tree mixes columns that a sequential order would keep apart, so F is full after
the four updates.

Ordered re-triangularization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order unit picks the layers one by one. In step s (s = 1 to 3) it computes, for
every layer r not yet picked, the row norm N_r = sum over columns j = 1 to 5-s of
re(F[r][j])^2 + im(F[r][j])^2, exactly. The layer with the smallest norm is picked,
the lowest layer index winning a tie. Its row is the leader row of step s, and the
rows of the layers not yet picked and all four rows of Qa are the followers.

========  ======================================  =====================================
Step      Rotations (keep, zero)                  Result in the leader row
========  ======================================  =====================================
1         phase on columns 1 to 4, (2, 1) and     column 4, into which the layer's row
          (4, 3), then (4, 2)                     is zeroed
2         phase on columns 1 to 3, (2, 1), then   column 3
          (3, 2)
3         phase on columns 1 and 2, (2, 1)        column 2
4         phase on column 1 (the last layer)      column 1
========  ======================================  =====================================

The leader row is not rotated by a lane. After its step it holds zero in the zeroed
columns and the angle unit's last magnitude in its result column, so the diagonal
of F is real and not negative. In step (3, 2) the leaders are m_3 and the result b
of step (2, 1). The first layer picked is detected first, so F is upper triangular
when its rows are listed from the last layer picked to the first, and the order
field of the trailer lists the layers in the order picked. The relation
Qa = H F / sqrt(alpha) holds throughout, because Qa's rows follow every rotation.

Fixed-point operations
~~~~~~~~~~~~~~~~~~~~~~

Every stored value is Q4.12. The reference model in ``model/`` performs exactly the
operations below in exactly this order, so that the RTL and the model agree bit for
bit. The notation x >>> k is an arithmetic right shift (rounding toward minus
infinity), and sat16 clamps to -32768 to 32767.

Multiply-accumulate
  Each leader h_j is the sum over k of H_i[k] F[k][j], formed with full-precision
  products (Q8.24) and a full-precision sum. The sum is rounded once:
  sat16((sum + 2048) >>> 12), separately for the real and imaginary parts. The
  three-multiplier form (k1 = c(a+b), k2 = a(d-c), k3 = b(c+d), real k1 - k3,
  imaginary k1 + k2) gives the same integers as the four-multiplier form.

Quadrant turn
  A vectoring with x < 0 first turns its input by 90 degrees: with y >= 0,
  (x, y) becomes (y, -x), and otherwise (-y, x). The two quadrant bits (turn and
  which way) travel with the micro-rotation directions. A rotation applies the same
  turn to its own input.

CORDIC
  Both kinds run on 18 bits (Q6.12) with 14 micro-rotations, i = 0 to 13. In a
  vectoring, d_i = 1 when y >= 0. With d_i = 1, x becomes x + (y >>> i) and y becomes
  y - (x >>> i); with d_i = 0, x - (y >>> i) and y + (x >>> i). Both updates use the
  values from before the micro-rotation. A rotation applies the 14 directions of its
  vectoring.

Gain correction
  Every CORDIC output v is corrected by sat16((v * 39797 + 32768) >>> 16), which is a
  multiplication by 0.60725, rounded half up at the Q4.12 point and saturated.

Rotating a complex follower
  In a phase step the follower (re, im) is rotated as (x, y). In a tree step the
  real parts of the (keep, zero) pair are rotated as (x, y), and so are the imaginary
  parts, with the same directions. The vectoring of a tree step takes the leaders
  as (x, y) = (keep, zero).

Row norms
  Sums of squares of the Q4.12 parts, kept whole (34 bits) and never rounded.

Rows and entries that are known to be zero are skipped in the hardware. Rotating
zeros gives exact zeros, so skipping changes no result, and the model can compute
every entry.

Accuracy
~~~~~~~~

A double-precision reference performs the same steps in the same order with exact
rotations, following the detection order of the fixed-point result. Against it, the
fixed-point F and Qa stay within the bounds below, in units of 2^-12, for channels
with independent Gaussian real and imaginary parts of unit variance (rows with
|H_i| >= 8 excluded).

==================  ==================  ==================
sqrt(alpha)         F, largest error    Qa, largest error
==================  ==================  ==================
1 and above         64                  96
1/4 to 1            80                  400
1/32 to 1/4         128                 4096
1/128 to 1/32       192                 not bounded
==================  ==================  ==================

At high SNR the entries of F are small, so Q4.12 leaves them few significant bits,
and the rotation angles that mix the columns of Qa are taken from leaders of a few
bits. Below sqrt(alpha) = 1/32 the error in Qa reaches the size of its entries, so
the output is only bit-exact to the reference model there and is not an accurate
MMSE factor. The order agrees with the double-precision order whenever the two
smallest norms in a step differ by more than 2^-6 in F's units.
