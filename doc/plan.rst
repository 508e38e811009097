Madura-AW alignment warper: design plan
=======================================

The warper sits between the rasterizer and the blanker driver of one
1,024-beamlet column of a multi-beam maskless writer. It takes the raster
stream of a field, displaces every pixel by a third-order overlay correction
that it fits from the field's measured alignment marks, and sends the warped
raster on to the blanker driver at 16 pixels a cycle. It is built in IHP
SG13G2 at 120 MHz as two levels: the top, ``aw_top``, and the hardened lane
partition ``aw_lane``, which is placed four times, once for each 256-pixel
stripe of the row.

This document is the specification. The port and register view, with every
case where requests meet on one resource, is in the *Madura-AW interface*
document (``doc/interface.rst``). The reference model in ``model/`` follows
this document bit for bit.

.. contents::
   :local:
   :depth: 1

Data flow
---------

A field is a block of rows. A row is 1,024 pixels of 4 bits (dose 0 to 15),
sent as 64 beats of 64 bits in raster order, so one row takes 64 cycles at
full rate. Beats 16k to 16k+15 of every row belong to stripe k, which lane k
processes.

1. Marks. The host sends the measured offsets of up to 16 alignment marks of
   a field through the mark port. The mark port writes them into the mark
   memory, one set a field, in a ring of 16 sets.
2. Fit. Once a mark set is complete and its coefficient slot is free, the fit
   engine runs its two multiply-accumulators for 160 cycles and writes ten
   coefficient words into the field's slot of the coefficient memory.
3. Field sequencing. The host writes the field's settings (its row count)
   into words 10 to 15 of the same slot. The field sequencer admits the
   field's first beat only when the fit and the settings of its slot are both
   valid, and then broadcasts the slot's 16 words to the four lanes.
4. Ingress. A raster beat passes the skid buffer and port register in the
   top, enters lane 0 from the west, and travels east through one ingress
   station in each lane.
5. Lane. Lane k writes its own 16 beats of a row, plus one halo beat from each
   neighbouring stripe, into its line buffer. When input row r+12 is complete,
   the lane produces output row r: it reduces the field polynomial to a cubic
   in x for the row, evaluates dx and dy for four columns a cycle, reads one
   two-row, two-word window of the line buffer for each group of four
   columns, interpolates, and collects the 256 output pixels into 16 beats.
6. Egress. Each lane's egress station passes the warped-out bus from the west
   and inserts its own beats. Lane 3 feeds the warped-out port register in the
   top.

Warped out carries the same raster order and beat format as raster in.

Raster format
-------------

Pixel i (0 to 15) of a beat sits in bits 4i+3 to 4i, so the least
significant nibble is the leftmost pixel. Beat b of a row holds columns 16b to
16b+15. ``rin_sof`` and ``wout_sof`` are 1 on beat 0 of row 0 of a field and 0
on every other beat.

A field has N rows, with 14 <= N <= 4,096. N is taken from the field's
settings, not from ``rin_sof``. The ingress counts beats and rows. The first
beat after the last beat of a field is the first beat of the next field. A
beat whose ``rin_sof`` does not match this count sets the ``sof`` error flag
and is otherwise taken as the count says.

Coordinates and the distortion polynomial
-----------------------------------------

A pixel has column x (0 to 1,023) and row y (0 to N-1, counted from the
field's first row). The polynomial uses u = x / 1024 and v = y / 4096.

Each axis a (x or y) has ten coefficients c_a[0] to c_a[9], signed 32-bit
integers in units of 2^-16 pixel, for the terms in this order:

=====  ======  =====  ======  =====  ======  =====  ======  =====  ======
index  term    index  term    index  term    index  term    index  term
=====  ======  =====  ======  =====  ======  =====  ======  =====  ======
0      1       2      v       4      uv      6      u^3     8      uv^2
1      u       3      u^2     5      v^2     7      u^2 v   9      v^3
=====  ======  =====  ======  =====  ======  =====  ======  =====  ======

Row reduction. For row y the row-coefficient unit reduces the polynomial to a
cubic in u, with four coefficients in units of 2^-16 pixel, each rounded
toward minus infinity:

.. code-block:: text

   b0(y) = floor((c0 * 2^36 + c2 * 2^24 * y + c5 * 2^12 * y^2 + c9 * y^3) / 2^36)
   b1(y) = floor((c1 * 2^24 + c4 * 2^12 * y + c8 * y^2) / 2^24)
   b2(y) = floor((c3 * 2^12 + c7 * y) / 2^12)
   b3(y) = c6

The unit steps these from row to row by forward differences in y. The
numerators are exact integers of at most 70 bits, so any width of 70 bits or
more gives the same result.

Column evaluation. For column x of row y:

.. code-block:: text

   E(x)  = b0 * 2^30 + b1 * 2^20 * x + b2 * 2^10 * x^2 + b3 * x^3
   d(x)  = clamp(floor(E(x) / 2^42), -192, +192)

d is the displacement in 1/16 pixel, clamped to 12 pixels either way. The
evaluators step E by forward differences in x. E is an exact integer of at
most 67 bits. dx uses the x coefficients, dy the y coefficients.

Source position. Output pixel (x, y) samples the source raster at
sx = 16x + dx and sy = 16y + dy, both in 1/16 pixel.

Window and interpolation
------------------------

Output columns go in groups of four (columns 4g to 4g+3). A group reads one
window of two rows by 16 pixels, placed by the group's first column (j = 0):

.. code-block:: text

   row base    yb = floor(sy_0 / 16)
   word base   wb = floor(sx_0 / 128)         window columns 8wb to 8wb+15

Each column j of the group (0 to 3) is clamped into the window:

.. code-block:: text

   ly = clamp(sy_j - 16 yb, 0, 16)            fy = ly
   lx = clamp(sx_j - 128 wb, 0, 240)          p  = lx >> 4,  fx = lx & 15

and takes the four source pixels

.. code-block:: text

   p00 = S(yb,   8wb+p)    p01 = S(yb,   8wb+p+1)
   p10 = S(yb+1, 8wb+p)    p11 = S(yb+1, 8wb+p+1)

The dose is

.. code-block:: text

   h0   = (16 - fx) * p00 + fx * p01
   h1   = (16 - fx) * p10 + fx * p11
   v    = (16 - fy) * h0  + fy * h1
   dose = (v + 128) >> 8

S(row, column) is the input pixel at that field row and column, and 0 when
the row is below 0 or at N or above, or the column is below 0 or at 1,024 or
above. The term p01 or p11 with p = 15 (column 8wb+16) always has fx = 0,
and a row yb+1 with fy = 0 has weight 0: such pixels are taken as 0 and are
never read from the line buffer.

The clamp changes the result only where a column's source leaves its group's
window. With |dx_j - dx_0| at most 4 pixels across a group, lx stays inside.
With dy changing by at most 1/16 pixel across a group, the clamp moves a
column's row fraction by at most 1/16 pixel. A polynomial with dx and dy
gradients of at most 1/48 pixel a column in y and 1 pixel a column in x is
therefore warped to within 1/16 pixel of the unclamped sample.

Line buffer
-----------

Lane k stores, for every input row, 18 beats: local beat 0 is global beat
16k-1 (the left halo), local beats 1 to 16 are the stripe's own beats 16k to
16k+15, and local beat 17 is global beat 16k+16 (the right halo). Lane 0 has
no left halo and lane 3 no right halo: those columns lie outside the field and
read as 0. A stored row is 36 words of 32 bits (8 pixels each). Local word w
holds lane columns 8w to 8w+7, which are global columns 256k - 16 + 8w to
256k - 9 + 8w. The even word of a beat is its low half.

The buffer holds 28 rows. An input row takes slot s = (lane row count) mod 28,
where the lane row count runs on across fields. The four banks are split by
row parity and word parity: word w of slot s lies in bank [s mod 2][w mod 2]
at address 18 * (s >> 1) + (w >> 1). A two-row, two-word window therefore
reads each bank once.

Production of output row r reads rows r-12 to r+12, never row r+13 (its
weight is 0), while row r+13 is being written into the slot of row r-15. No
read ever meets a write of the same bank address.

Schedule and latency
--------------------

Lane k's trigger for output row r is the transfer of global beat 16k+16 of
input row r+12 (its right-halo beat) for lanes 0 to 2, and of beat 63 of that
row for lane 3, which then waits one cycle in place of its halo. Output row r
of lane k leaves as a burst of 16 consecutive beats a fixed number of cycles
after the trigger.

The last 12 output rows of a field (r = N-12 to N-1) have no input row r+12.
After beat 63 of the field's last row has passed, each lane counts virtual
beats, one a cycle, continuing the beat count of that row as if the input
were gap-free, and triggers those 12 rows from virtual beats as from real
ones. The next field's beats can arrive meanwhile. They are written into the
buffer and trigger nothing until that field's input row 12.

Triggers of consecutive lanes are at least 16 beats, and so 16 cycles, apart,
and every lane delays its trigger by the same number of cycles. Bursts of two
lanes therefore never meet on the egress bus.

Latency is measured for every lane k and output row r: the cycle in which
beat 16k of output row r is sampled at warped out, less the cycle in which
beat 16k of input row r was transferred at raster in, less the cycles without
a raster-in transfer between that transfer and the lane's trigger (real or
virtual). With gap-free input this is the plain difference.

=====================================================  ======
Stage                                                  Cycles
=====================================================  ======
Raster-in port register (top)                          1
Ingress stations, lanes 0 to k                         k + 1
Right-halo beat (lane 3: its wait)                     1
Line-buffer write, trigger, read address               2
SRAM read, read-data register                          2
Pixel select, horizontal and vertical interpolation    3
Output row buffer write                                1
Egress stations, lanes k to 3                          4 - k
Warped-out port register (top)                         1
Total of registers on the path (P)                     16
=====================================================  ======

Beat 16k of input row r crosses raster in at cycle t. Beat 16k+15 of row
r+12 crosses at t + 783, and the halo beat at t + 784. Production runs at 4
columns a cycle, so a gap-free burst of 16 beats can start 48 cycles after
production starts. The first warped beat of row r is therefore sampled at
warped out at t + 831 + P = t + 847.

The latency is exactly **847 cycles** on every lane and row, against the
specification's limit of 13 row times plus 16 cycles (848). Every lane passes
k + 1 ingress and 4 - k egress stations, five in all, so the latency is equal
by construction. A station can only be added in a way that keeps that sum
equal: inside the lane, or in both the ingress and egress paths of the top.

Fields and coefficient sets
---------------------------

Mark set n belongs to field n, both counted from 0 after the core reset.

=========================  =====================================================
Resource                   Rule
=========================  =====================================================
Mark ring position         n mod 16, words 16 (n mod 16) to 16 (n mod 16) + 15
Coefficient slot           n mod 32, words 16 (n mod 32) to 16 (n mod 32) + 15
Mark count                 stored with the set, 1 to 16
Weights                    word 16i + m holds {w_y[i][m], w_x[i][m]}
=========================  =====================================================

A mark word is {dy[15:0], dx[15:0]}, signed, in 1/16 pixel. A weight is a
signed 16-bit number with 12 fraction bits. ``mark_last`` ends a set, and so
does its 16th mark.

The fit of set n starts once the set is complete, every earlier set has been
fitted, and slot n mod 32 is free. For coefficient i (0 to 9) it forms

.. code-block:: text

   c_x[i] = sat32( sum over m < count of w_x[i][m] * dx[m] )
   c_y[i] = sat32( sum over m < count of w_y[i][m] * dy[m] )

in units of 2^-16 pixel, where sat32 saturates to the signed 32-bit range.
Marks at or above the set's count contribute nothing, whatever the memory
holds. MAC 0 forms c_x and MAC 1 c_y. The fit writes word 16s + i =
{c_y[i], c_x[i]} for i = 0 to 9 and then marks the slot's fit valid. The set's
ring position is free again once the fit has read it.

Settings. Word 10 of a slot holds the field's row count N in bits 12 to 0.
Words 11 to 15 are reserved: stored, broadcast and not used. A write to the
low half of word 10 through the APB marks the slot's settings valid when N is
from 14 to 4,096. Any other N sets the ``rows`` error flag and leaves the
settings invalid, so the field waits for a correct count. Write words 11 to
15 first and word 10 last.

Admission and broadcast. The field sequencer holds the next field's first
beat (``rin_ready`` low) until both its fit and its settings are valid. It
then admits the beat and broadcasts the slot's words 0 to 15 to the lanes on
the coefficient bus. A cycle in which the fit has the coefficient memory is
lost (``coef_valid`` low), and lanes place words by ``coef_index``. When the
broadcast ends, both valid marks of the slot are cleared, and the slot is free
for field n+32.

Each lane keeps the broadcast words as its pending set and makes it active
when it starts output row 0 of the field, 12 rows after the field's first
beat. A field therefore needs at least 14 rows, so that the next field's
broadcast cannot overwrite a pending set that has not yet been taken.

Size parameter
--------------

``LANE_COLUMNS`` in ``aw_pkg`` sets the output columns a lane produces per
cycle. It is 4, which gives 16 pixels a cycle (1.92 Gpixel/s at 120 MHz). The
lane is instantiated with no parameter override. At 2 a row takes 128 cycles
to produce against 64 to arrive, so the ingress must hold ``rin_ready`` low
for half the cycles and the latency limit cannot be met. Above 4, the
two-word window covers a group only under a flat gradient. Only 4 is built and
tested.
