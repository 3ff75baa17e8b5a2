Solver ridge range and double-precision agreement
=================================================

The specification used to say that every tile is solved with pivots above the
floor for any ridge from ``2^-10`` to ``2^10``, and that verification accepts
a residual within 0.6 DN of a double-precision solve. Neither holds for
references that repeat one another or are nearly collinear. The entries of the
centered matrix reach ``2^18`` DN^2, so their binary32 rounding alone can take
``2^-4`` off a pivot, four times the reset ridge of ``2^-6``. The block does
what the bit-exact arithmetic gives in every such case, so only the
specification changed (sections *Ridge* and *Synthesis and residual*).

The model's ridge test (``model/test_cre_ridge.py``) was written to hold the
new statements. It measures the relative error of ``rsqrt`` over every
significand of both exponent parities, builds the pivot error bound of section
*Ridge* from it, and checks that the bound and the pivot floor stay below the
claimed lowest ridge of ``2^0`` and above ``2^-1``. It then solves an example
tile and 200 tiles of repeated references at several ridges, and compares
nearly collinear tiles with a double-precision solve. It runs in ``make test``
with the other model tests, in about 4 s.

Run Q1 is ``python3 model/test_cre_ridge.py`` on commit ``b9ca964`` (Python
3.11.7, NumPy 2.4.6). It passed, and printed:

::

    reciprocal square root over all 2^24 significands of both exponent parities
      worst relative error 1.0352 u
    pivot error bound
      theta 4.0704 u, entries 0.0625, scalings 0.3816, updates 0.1172, total 0.5613 DN^2
      lowest power of two above the bound and the floor: 2^0, claimed 2^0
    example tile: references 1 and 2 one pattern of 0 and 1023, references 3 to 6 ramps
      ramps      ridge 2^-6  status 1 pivots 2.616e+05 -0.003199
      ramps      ridge 2^0   status 0 pivots 2.616e+05 1.98 8.73e+04 8.725e+04 8.732e+04 8.734e+04
      ramps      ridge 2^10  status 0 pivots 2.626e+05 2044 8.832e+04 8.828e+04 8.834e+04 8.837e+04
      six copies ridge 2^-6  status 1 pivots 2.616e+05 -0.003199
      six copies ridge 2^0   status 0 pivots 2.616e+05 1.98 1.495 1.331 1.249 1.199
      six copies ridge 2^10  status 0 pivots 2.626e+05 2044 1535 1365 1280 1229
    200 tiles whose first two to six references are one pattern of 0 and 1023
      ridge 2^-6  singular  30 of 200, lowest pivot -0.2538
      ridge 2^-5  singular   0 of 200, lowest pivot 0.004078
      ridge 2^-4  singular   0 of 200, lowest pivot 0.07206
      ridge 2^0   singular   0 of 200, lowest pivot 1.198
      ridge 2^10  singular   0 of 200, lowest pivot 1229
      largest pivot below its ridge 0.2694 DN^2, bound 0.5613
    distance from a double-precision solve, 100 tiles of each kind, status-free tiles only
      aligned  ridge 2^-6  status-free  64, over 0.6 DN   2, worst 0.637 DN
      aligned  ridge 2^-4  status-free  67, over 0.6 DN   1, worst 0.625 DN
      aligned  ridge 2^0   status-free 100, over 0.6 DN   0, worst 0.546 DN
      clipped  ridge 2^-6  status-free  61, over 0.6 DN  55, worst 7.319 DN
      clipped  ridge 2^-4  status-free  70, over 0.6 DN  24, worst 1.906 DN
      clipped  ridge 2^0   status-free  81, over 0.6 DN   2, worst 0.627 DN
    416 passed, 0 failed

The largest shortfall seen, 0.27 DN^2 below the ridge, is half the bound of
0.56 DN^2. At the reset ridge 30 of the 200 repeated-reference tiles are
singular, and none at ``2^-5`` or above in this sample, but the bound supports
no ridge below ``2^0``. Only the ridge range from ``2^0`` to ``2^10`` is
therefore stated as free of singular tiles.

Run Q2 is ``python3 model/test_cre_ridge.py --bad`` on the same commit. It
claims ``2^-1`` as the lowest ridge and expects the example tile to be
singular at ``2^-5``, and failed as it should, with exit status 1:

::

    FAIL pivots stay above the floor from the claimed ridge 2^-1
    FAIL ramps singular at its second pivot at 2^-5
    FAIL six copies singular at its second pivot at 2^-5
    413 passed, 3 failed

Not checked: the bound is derived by hand in section *Ridge* and computed by
the test from the measured ``rsqrt`` error. No proof tool checked the
derivation. The distances from a double-precision solve are those of 100
tiles of each kind and are not a bound.
