Child test arithmetic
=====================

The tile decides for every child of a node whether the ray can pass through the
child's box while the child holds the ray's sample time. It does so with a short
chain of operations on a 19-bit float, R19, and every operation rounds outward.
A near plane is always rounded toward minus infinity and a far plane toward plus
infinity, so the computed interval contains the exact one. A hit that exact
arithmetic finds is therefore never missed, and a few extra hits near the edges
of a box are the only price.

This page defines every step bit-exactly. The Python model in ``model/`` follows
it with exact rational arithmetic, and ``rtl/rtu_child_test.sv`` matches the
model for every finite and infinite input. NaN in any FP32 input is outside the
specification, and so is an R19 or FP32 encoding that the tables below do not
list.

The R19 format
--------------

An R19 value has a sign, an 8-bit biased exponent and a 10-bit fraction.

======== =========== ================================================
bits     field       meaning
======== =========== ================================================
18       sign        1 for negative values
17:10    exponent    bias 127
9:0      fraction    hidden leading one for exponents 1 to 254
======== =========== ================================================

============== ========== ============================================
exponent       fraction   value
============== ========== ============================================
0              0          zero
1 to 254       any        (1 + fraction / 1024) * 2^(exponent - 127)
255            0          infinity
============== ========== ============================================

R19 has no subnormal numbers. The smallest normal magnitude is 2^-126, the same
as FP32, and the largest finite magnitude is (2 - 2^-10) * 2^127. Every result
that the tester produces is a listed encoding, and a zero result is always +0
(0x00000).

You compare two R19 values through an unsigned 19-bit key. A negative value maps
to the complement of its bits, and a non-negative value maps to its bits with
bit 18 set. Unsigned order of the keys is numeric order of the values, with
minus infinity lowest and plus infinity highest.

Directed rounding
-----------------

Only two roundings exist. RD19 rounds an exact value toward minus infinity and
RU19 toward plus infinity. You apply them to the exact real result of each
operation, never to an intermediate approximation. For a nonzero finite value v
with 2^E <= abs(v) < 2^(E+1), the magnitude is scaled by 2^(10-E) and taken to the
integer below or above it. The magnitude moves up when RU19 rounds a positive
value or RD19 rounds a negative one, and down in the other two cases. A carry to
2048 raises E by one.

The exponent range is handled after that step.

============================ =================================== ==================================
case                         magnitude rounds down                magnitude rounds up
============================ =================================== ==================================
E above 127 (overflow)       largest finite, sign kept            infinity, sign kept
E from -126 to 127           normal result                        normal result
E below -126 (underflow)     +0                                   2^-126, sign kept
============================ =================================== ==================================

So RD19 of a large positive value gives the largest finite number and RU19 gives
plus infinity. RU19 of a tiny negative value gives +0, and RD19 of it gives
-2^-126. Exact zero of either sign gives +0, and an infinite value keeps its sign
in both directions.

FP32 inputs are read with their IEEE values, subnormals included. The package
``rtu_pkg`` converts an FP32 value with ``f32_to_r19_down`` (RD19) and
``f32_to_r19_up`` (RU19). Since both formats share the exponent range, only an
FP32 subnormal underflows, and only a rounded-up magnitude at exponent 254 can
overflow to infinity.

Time filter
-----------

A child holds the sample time s when

    tlo * ts <= 256 * (s - tb) <= (thi + 1) * ts

holds in exact integer arithmetic. Here tlo and thi are the child's 8-bit time
bounds, tb and ts the node's 16-bit time base and scale, and s the ray's 16-bit
sample time. The difference s - tb is a signed 17-bit value, both products fit
24 bits, and the middle term needs 25 bits with its sign. A time scale of zero
accepts exactly the rays with s equal to tb. Only a child whose type is internal
(1) or leaf (2) and which holds the sample time is box-tested. Every other type
value means empty.

Slab test
---------

Per-node setup
~~~~~~~~~~~~~~

For each axis a, the ray origin o, the node origin n (both FP32) and the node's
signed scale exponent e give the ray origin in the node's grid units.

    u = (o - n) * 2^-e,   u_dn = RD19(u),   u_up = RU19(u)

The difference o - n is exact. The setup also forms the step

    step = inv * 2^e

from the ray's FP32 inverse direction inv. The step is kept exactly, as a sign, a
24-bit significand and an exponent from -277 to 254, or as a signed zero or a
signed infinity. Its sign bit is the sign bit of inv, even when inv is -0.

Per-child planes
~~~~~~~~~~~~~~~~

For each axis the child gives two 8-bit unsigned bounds, q_lo and q_hi, so the
child's world interval is from n + q_lo * 2^e to n + q_hi * 2^e. The tester forms
two rounded differences.

    low = RD19(q_lo - u_up),   high = RU19(q_hi - u_dn)

Both differences cover the exact ones outward. The sign bit of inv then picks
which difference gives which plane.

=============== ================================= =================================
sign of inv     near plane                        far plane
=============== ================================= =================================
0 (positive)    RD19(low * step)                  RU19(high * step)
1 (negative)    RD19(high * step)                 RU19(low * step)
=============== ================================= =================================

Each product is exact before it is rounded. A difference fits R19 without
underflow, because a nonzero q - u is at least 2^-11 in magnitude unless q is
zero, and then the difference is -u itself. It can overflow when u is near the
largest magnitude, and then it follows the table above.

Entry, exit and hit
~~~~~~~~~~~~~~~~~~~

The ray's FP32 t-min and t-max enter as RD19(tmin) and RU19(tmax).

    entry = max(near_x, near_y, near_z, RD19(tmin))
    exit  = min(far_x, far_y, far_z, RU19(tmax))

The child is hit when its type is internal or leaf, the time filter passes and
entry <= exit by key. The tester reports entry as the child's 19-bit entry
distance, whether the child is hit or not.

Zeros and infinities
--------------------

An axis along which the ray does not move has an infinite inv, and a ray that
lies exactly on a face of the child then has a zero difference. The product of
a zero and an infinity is not a number, so the planes take the values that leave
the axis unconstrained.

=================================== =============== ===============
factors                             near plane      far plane
=================================== =============== ===============
zero and infinity, in either order  minus infinity  plus infinity
zero and a finite value             +0              +0
infinity and a nonzero value        signed infinity signed infinity
=================================== =============== ===============

The sign of an infinite product is the exclusive or of the factor signs, where a
difference carries the sign of its R19 encoding and the step the sign of inv.
A ray with an infinite origin component or an infinite node origin has an
infinite u. The difference o - n is then the infinity that is present, and when
both are infinite with opposite signs it is o. When both are infinite with the
same sign, o - n has no value, and the setup sets u_dn to minus infinity and
u_up to plus infinity, so the axis again constrains nothing. An infinite t-min or
t-max is converted like any other value, and RU19 of plus infinity is plus
infinity.

The tester
----------

``rtl/rtu_child_test.sv`` tests one child a cycle. The tile presents the four
children of a node in four consecutive cycles, in order 0 to 3, with the header
and the ray held constant. The tester itself keeps no state between children, so
any order and any gaps also work.

=============== ===== ======= ===================================================
port            dir   width   content
=============== ===== ======= ===================================================
in_valid        in    1       a child is presented
in_slot         in    3       local slot of the ray
in_child        in    2       child index
in_header       in    152     node bits 151:0 (origins, scales, time base, scale)
in_child_data   in    104     the child's 104 bits
in_ray          in    272     ray bits 271:0, with the t-max read at node start
out_valid       out   1       a result, ``CHILD_TEST_LATENCY`` cycles after in_valid
out_slot        out   3       in_slot of that child
out_child       out   2       in_child of that child
out_hit         out   1       typed, time filter passes and entry <= exit
out_leaf        out   1       type is leaf (2), whether hit or not
out_ref         out   32      the child's reference
out_dist        out   19      entry distance (R19), whether hit or not
=============== ===== ======= ===================================================

The latency is seven cycles, exported as ``CHILD_TEST_LATENCY`` in ``rtu_pkg``.
Only the valid flops are reset.

===== ==========================================================================
stage work
===== ==========================================================================
1     Align the two origins for o - n, form the step, test the time, and pick
      the near and far bound of each axis by the sign of inv.
2     Add the aligned origins and normalize the sum, leaving it unrounded.
3     Round u both ways, then align each bound against the negated u.
4     Add, normalize and saturate the differences, keeping the rounding
      increment apart.
5     Multiply the truncated differences by the step in two partial products.
6     Add the partial products and the increment row, normalize and round the
      planes.
7     Take the largest entry and the smallest exit, compare them, and register
      the result.
===== ==========================================================================

Exactness of the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~

The hardware never forms an exact value wider than it needs, yet every result
equals the rounding of the exact value.

* The difference o - n uses a 28-bit sum. The smaller operand is shifted right
  by the exponent difference, and the bits shifted out are ORed into the lowest
  bit. Where the shift is two or more, the sum loses at most one leading bit, so
  the kept bits give the truncated significand and the sticky bit tells whether
  the result is exact. Where the shift is zero or one, no bit is lost.
* The bound differences use the same scheme with a 15-bit sum.
* A rounded difference is the truncated significand plus an increment of one
  unit. The product takes the increment as a third row equal to the step, so
  (significand + increment) * step is exact before the plane is rounded. An
  increment that carries out of exponent 254 makes the difference infinite, as
  the rounding table says.
* The product of an 11-bit and a 24-bit significand has 35 bits, and its
  leading one lies in bit 33 or 34.

All intermediate exponents are 10-bit signed values, which covers the widest
case, the step exponent from -277 to 254 plus a difference exponent.

=============================== ==================================================
value                           representation
=============================== ==================================================
o - n before rounding            28-bit aligned sum with a sticky bit
u_dn, u_up                       R19
step                             sign, 24-bit significand, 10-bit signed exponent
low, high differences            R19, carried as truncation and increment
low * step, high * step          35-bit product, rounded to R19
entry, exit                      R19
time filter terms                25-bit integers
=============================== ==================================================

Checking
--------

``tests/unit/child_test/run.sh`` draws random children from the model, with
zeros, subnormals, infinities, exact faces, extreme scales and both signs of
every input, and compares the tester with them in Verilator. It prints how often
each corner case occurred and closes with the line ``N passed, N failed``.
