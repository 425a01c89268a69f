.. ============================================================================
.. coefficients.rst : interpolation coefficients, generated
.. ============================================================================

.. Written by scripts/gen_coeffs.py. Edit the script, not this file.

The interpolator shifts the interferogram by f/16 sample, f = 0 to 15,
with 8 taps h(f, t), t = 0 to 7, so that y(i) approximates
x(i + s + f/16). Each phase is a windowed sinc, sampled at
x = t - 3 - f/16:

   h(f, t) = sinc(x) * w(x),   sinc(x) = sin(pi x) / (pi x)

   w(x) = 0.5 * (1 + cos(pi x / 4.5))

The raised-cosine window reaches zero at x = 4.5, just outside the
taps, which lie from x = -3.94 to x = 4, so no tap is cut to zero by
the window.
Each phase is scaled so that its taps sum to 1, multiplied by 2^14 and
rounded to the nearest integer, halves away from zero. The difference
between 16,384 and the sum of the rounded taps is then added to the
largest tap (the lower t of two equal ones), so that every phase has a
gain of exactly 1 and a constant input passes unchanged. Phase 0 is the
identity.

The coefficients, in units of 2^-14, are listed below.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Phase  t = 0  t = 1  t = 2  t = 3  t = 4  t = 5  t = 6  t = 7    Sum
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====
    0      0      0      0  16384      0      0      0      0  16384
    1    -77    279   -832  16277    973   -319     93    -10  16384
    2   -136    511  -1515  15942   2076   -670    200    -24  16384
    3   -178    691  -2045  15393   3288  -1040    318    -43  16384
    4   -203    820  -2424  14642   4588  -1414    441    -66  16384
    5   -212    897  -2657  13709   5951  -1776    564    -92  16384
    6   -209    926  -2756  12625   7346  -2108    680   -120  16384
    7   -195    912  -2734  11415   8744  -2392    782   -148  16384
    8   -174    862  -2606  10109  10111  -2606    862   -174  16384
    9   -148    782  -2392   8744  11415  -2734    912   -195  16384
   10   -120    680  -2108   7346  12625  -2756    926   -209  16384
   11    -92    564  -1776   5951  13709  -2657    897   -212  16384
   12    -66    441  -1414   4588  14642  -2424    820   -203  16384
   13    -43    318  -1040   3288  15393  -2045    691   -178  16384
   14    -24    200   -670   2076  15942  -1515    511   -136  16384
   15    -10     93   -319    973  16277   -832    279    -77  16384
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====
