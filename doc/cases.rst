DSP model and test cases
========================

The testbench plays the DSP from files, so the samples it sends must be real five-point samples of a scene. The
generator ``model/dsp_gen.c`` builds synthetic scenes, solves five-point samples of them in double precision and
packs the results in the DSP format. The frame model (``model/frame_expect``) then gives the expected pose stream
and status for each case. The cases themselves are listed in ``tests/cases/README.rst``.

Scenes
------

``model/scene.c`` places two calibrated cameras and a set of points:

- Camera 1 is at the origin. Camera 2 has a rotation of up to about 0.4 rad about a random axis and a unit
  translation in a random direction. The true essential matrix is E = [t]x R, scaled to unit Frobenius norm.
- Points lie 4 to 12 units in front of camera 1 and are kept only if camera 2 sees them in front and within
  +-0.9 in normalized coordinates. This is a focal length of 500 px on a 900 px square image.
- Every coordinate of an inlier gets noise with a standard deviation of 0.5 px (0.001 normalized). Outliers get
  four independent uniform coordinates in +-0.9. The number of outliers is the outlier fraction of N, rounded, and
  the outliers are spread at random over the indices.
- Coordinates are rounded to signed Q2.13 and packed {y2, x2, y1, x1}. Samples are computed from these rounded
  values, which are the values the block scores.

The random numbers come from our own xoshiro256** generator seeded per case. Noise is the sum of twelve uniform
draws minus six, which has unit variance. The generator calls only the libm functions whose results IEEE 754 fixes
exactly (sqrt, floor, fabs, frexp and ldexp), because the last bit of the others may differ between hosts. It is
built with ``-ffp-contract=off`` for the same reason. Builds with GCC 12 at -O0, -O2 and -O3 and with Clang 14 at
-O2 wrote identical files. The reset table in ``config.hex`` comes from the frame model (``frame_default_table``).

Five-point samples
------------------

``model/fivept.c`` follows the five-point method with z as the hidden variable:

1. Each correspondence gives one row of the 5x9 epipolar constraint matrix. A Householder QR of its transpose
   gives the orthonormal null-space basis X, Y, Z, W, so E = x X + y Y + z Z + W.
2. det E = 0 and 2 E E^T E - tr(E E^T) E = 0 give ten cubics in x, y and z. Their coefficients over the twenty
   monomials form a 10x20 matrix. The first ten columns hold x^3, y^3, x^2 y, x y^2, x^2 z, x^2, y^2 z, y^2, x y z
   and x y, in that order.
3. Gauss-Jordan elimination with partial pivoting reduces the first ten columns to the identity.
4. The row pairs (x^2 z, x^2), (y^2 z, y^2) and (x y z, x y) give the rows k, l and m of B(z), each of the form
   upper row minus z times lower row. B(z) (x, y, 1)^T = 0, and its entries have degree 3, 3 and 4 in z.
5. (x, y, 1) is parallel to k x l, so gx = k_y l_1 - k_1 l_y, gy = k_1 l_x - k_x l_1 (degree 7) and
   gw = k_x l_y - k_y l_x (degree 6). f = m_x gx + m_y gy + m_1 gw = det B(z) has degree 10.

f is scaled by a power of two so that its largest coefficient magnitude lies in [0.5, 1). gx, gy and gw share one
power of two, chosen the same way from the largest of the three. Scaling by a power of two is exact, so a sample
built from chosen roots keeps them. Every value is then rounded to FP32 to nearest even and packed into 36 beats as
the interface specifies. The header carries a tag that counts the groups of beats in the case file from 1.

Five-point check
----------------

``dsp_gen check`` solves 1,000 noise-free scenes, unrounded, and compares every candidate with the true essential
matrix. The residual is the Frobenius distance between the two after both are scaled to unit norm, with the sign
that fits. A scene counts as solved when its best candidate is within the residual. The check fails if any scene
misses 1e-4 or more than 1% of scenes miss 1e-6. We also report the same residual after FP32 rounding, with roots
found in double precision, and for the solver model's Q1.14 candidates.

=========================== ========== ========== ========== ==========================
Candidates                  median     99%        max        scenes above 1e-3
=========================== ========== ========== ========== ==========================
double precision            7.4e-14    3.5e-7     9.5e-6     0
FP32 sample, double roots   1.1e-7     0.26       0.86       75
solver model, Q1.14         3.1e-5     0.69       1.2        87
=========================== ========== ========== ========== ==========================

In double precision 996 of 1,000 scenes are below 1e-6 and all are below 1e-5. Three such scenes that we examined
in an earlier run had a large true root (z = 15) or a small gw at it (0.002), so the division x = gx/gw loses
digits there.

Rounding the sample to FP32 loses the true root in about 7.5% of noise-free scenes. A separate run on another 1,000
scenes rounded one part of the sample at a time. Rounding f alone lost 64 scenes, rounding gx, gy and gw alone lost
11, and rounding the basis alone lost 2, the same as no rounding at all. Scaling z by a power of two to balance the
coefficients of f did not change the count, so we left it out. The block cannot do better than its input here,
and RANSAC pays for the loss with about 8% more samples.

With 0.5 px of noise the median residual is 0.07, and the check fails as it should (``dsp_gen check 200 0.5``).

Regenerating the cases
----------------------

``make -C model cases`` runs the check, writes ``corr.hex``, ``dsp.hex`` and ``config.hex`` of every case, runs
``frame_expect`` on each folder, and then holds each ``meta.hex`` against the frame model run inside the generator.
``make -C model cases-check`` writes every case again into the build folder and compares the two trees byte for
byte. The cases depend on the solver, scoring and frame models, so they must be regenerated whenever one of those
changes.

Several cases are found by search rather than written by hand. The generator builds a pool of 3,000 samples of one
scene, solves each with the solver model, scores every candidate with the scoring model, and picks the samples that
give the wanted sequence of events. The search and its result are deterministic, so a rerun picks the same samples.
