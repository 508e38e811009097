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
document. The reference model follows this document bit for bit.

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
   word base   wb = min(floor(sx_0 / 128), 32k + 32)
                                              window columns 8wb to 8wb+15

where k = floor(4g / 256) is the group's lane. The limit keeps the window
inside the 36 words that lane k stores of a row (see Line buffer). Within the
gradient condition below it never changes a dose, because every column that a
window of base 32k + 33 could reach then also lies inside the window of base
32k + 32. Beyond it the two bases clamp a column differently.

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
window. lx stays inside for every position of the first column when
-16j <= dx_j - dx_0 <= 113 - 16j (in 1/16 pixel). With dy changing by at most
1/16 pixel across a group, the clamp moves a column's row fraction by at most
1/16 pixel. A polynomial with dx and dy
gradients of at most 1/48 pixel a column in y and 1 pixel a column in x is
therefore warped to within 1/16 pixel of the unclamped sample, plus the
three row-reduction floors of at most 2^-16 pixel each.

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
a raster-in transfer between that transfer and the lane's trigger, or the
transfer of beat 63 of the field's last row if that comes first. Virtual beats
follow beat 63 without gaps, so idle cycles after it delay no row and are not
subtracted. With gap-free input the latency is the plain difference.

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

Register SCALE_i (i = 0 to 9) holds the scale of coefficient i: bits 3 to 0
are the left shift s_x[i] for c_x[i] and bits 19 to 16 the left shift s_y[i]
for c_y[i]. The shifts sit in registers rather than in the weight memory, so
that the fit needs no extra weight reads. Least-squares weights for the v
terms grow as the field gets shorter than 4,096 rows (a 1,024-row field with a
4 x 4 mark grid needs weights up to about 217 for v^3), so the host scales
such a row of weights down by 2^s to fit the format, and the fit scales the
sum back up. Below about 100 rows a full cubic from a 4 x 4 grid no longer
fits the format even at s = 15. For such fields, leave out the v^3 term, and
under about 21 rows the v^2 term as well, by setting their weights to 0.

The fit of set n starts once the set is complete, every earlier set has been
fitted, and slot n mod 32 is free. For coefficient i (0 to 9) it forms

.. code-block:: text

   c_x[i] = sat32( (sum over m < count of w_x[i][m] * dx[m]) * 2^s_x[i] )
   c_y[i] = sat32( (sum over m < count of w_y[i][m] * dy[m]) * 2^s_y[i] )

in units of 2^-16 pixel, where sat32 saturates to the signed 32-bit range.
Marks at or above the set's count contribute nothing, whatever the memory
holds. MAC 0 forms c_x and MAC 1 c_y. The fit writes word 16s + i =
{c_y[i], c_x[i]} for i = 0 to 9 and then marks the slot's fit valid. The set's
ring position is free again once the fit has read it. A fit reads one mark
word and one weight word a cycle for 160 cycles, the first of them three
cycles after it starts. It marks the slot's fit valid 170 cycles after it
starts, and the next fit can start one cycle later.

Settings. Word 10 of a slot holds the field's row count N in bits 12 to 0.
Words 11 to 15 are reserved: stored, broadcast and not used. A write to the
low half of word 10 through the APB, with all four byte strobes, marks the
slot's settings valid when N is from 14 to 4,096. Any other N sets the ``rows`` error flag and leaves the
settings invalid, so the field waits for a correct count. Write words 11 to
15 first and word 10 last.

Admission and broadcast. The field sequencer holds the next field's first
beat (``rin_ready`` low) until both its fit and its settings are valid. It
then admits the beat and broadcasts the slot's words 0 to 15 to the lanes on
the coefficient bus. A cycle in which the fit has the coefficient memory is
lost (``coef_valid`` low), and lanes place words by ``coef_index``. The
broadcast ends 16 to 18 cycles after the cycle that follows the transfer of
the field's first beat, with at most two cycles lost to the fit. Both valid
marks of the slot are then cleared, and the slot is free for field n+32.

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

Sizes and cell counts
---------------------

Both levels are synthesized by OpenROAD-flow-scripts for area (ABC_AREA=1),
mapped at the slow corner, and counted again after routing. The measured
figures below replace the plan's first estimates wherever the plan sizes
something.

=======================================  =========================  =========================
Figure                                   Lane (``aw_lane``)         Top (``aw_top``, own)
=======================================  =========================  =========================
First estimate                           17,000 cells,              13,000 cells,
                                         450,000 um2                280,000 um2
Cells at synthesis, with buffers         39,715                     9,015
Cells at synthesis, without buffers      31,697                     8,394
Flops                                    4,913                      1,339
Clock gates                              117                        34
Cell area at synthesis, without buffers  476,819 um2                131,335 um2
Plain Yosys synthesis for area           about 21,800 cells         7,225 cells
                                         (before the timing pass)
Routed (lane route 4, top route 8)       44,810 cells and           15,095 cells and
                                         732,446 um2, the four      229,652 um2, memories
                                         banks excluded             and lanes excluded
Memories                                 385,067 um2 (four banks)   249,079 um2 (three)
=======================================  =========================  =========================

The flow's count is the one that sizes the floorplan, because its netlist is
the one that is placed. The plain Yosys count is lower and is given only
beside the estimates. The lane's figures are of the RTL after its timing pass,
which split the long additions over two cycles and added 222 flops.
Placement and routing add the scan flops' larger cells, the tie cells, the
repair and hold buffers and antenna diodes, 209 at the lane's ports and, in
the top, 1,201 beside the lanes' inputs, the gates that the lanes drive and
the memories' inputs.

With ``LANE_COLUMNS`` at 4 the block comes to

.. code-block:: text

   4 x 31,697 + 8,394 = 135,182 cells without buffers (flow's count)
   4 x 21,800 + 7,225 = about 94,400 cells (plain Yosys count)

and 19 memories, against the specification's figure of about 81,000 cells. The
difference is not closed by changing the function. At 2 the lanes give 8
pixels a cycle, half the required throughput. At 8 they give no more than the
16 pixels a cycle that raster in delivers, and the two-word window covers a
group only under a flat gradient. The parameter therefore stays at 4, which
is the only value synthesized. No logic is added to reach a size and none of
the function is left out to meet one, so the sizes in this plan are the
measured ones.

RTL freeze
----------

The RTL is frozen at this pass, at the commit that brings the documents up to
date with the routed layouts. A later change to the RTL needs a reason from a
report, a review finding or a failing test.

=====================  ==================================================
Outline at the freeze  Size
=====================  ==================================================
Lane (``aw_lane``)     1,544.00 x 1,232.28 um, 1,902,640 um2
Die (``aw_top``)       6,376.00 x 1,553.58 um, 9,905,626 um2 (4.10:1)
=====================  ==================================================

The specification's limits on the outline are 1,920,000 um2 for the lane
and 10,000,000 um2 and 3.8:1 to 4.2:1 for the die. The first full pass was
built on a 1,400 um lane, 1,357.02 um tall, in a die of 5,800 x 1,678.32 um
(3.46:1). The lane was then reshaped at the same area and its banks moved to
its north and south edges (see Floorplan), with the RTL unchanged.

One change was made after the layouts were built, for a failing gate-level
run. It touches only the assertions of three lane files: each check is armed
by a flop that starts at 0 and is set once the reset has been seen, because
the state that it reads starts unknown at power-up. The flop feeds nothing
else, so synthesis drops it and no logic changes.

A second change came from the lane's gate-level run, in which the top is
simulated as RTL from a random start. The clock gates of the slot marks, the
field count and the SCALE registers are also enabled while the core reset is
asserted. These flops reset asynchronously, but a reset that is low from
power-up has no falling edge in simulation, so behind closed gates they kept
their start values and the top admitted field 0 before its mark set and row
count. In silicon the reset acts by level, so function and latency are
unchanged. The top is synthesized and laid out again with this change, and
the lane is not affected.

Floorplan
---------

The die is a rectangle. The four lanes stand in a row, west to east, and the
top's logic and memories sit in a strip along the north edge above them. Raster
in enters at the west edge and warped out leaves at the east edge, so both
buses run the length of the die through the lanes. The lanes set the die at
52% starting utilization, and the top takes the strip that is left above
them.

Lane outline. The lane is 1,544 um wide. The width is set by the top's
power grid and by the die's shape: the step from one lane to the next (the
lane and a 40 um channel, 1,584 um) must be a whole number of the top's 48 um
Metal4 strap pitch, or the straps leave the track grid, and the die should be
about four times as wide as it is tall. Of the widths that keep the step on
the strap pitch, 1,496 um gives a die of about 3.89:1 and 1,544 um one of
4.10:1. The core is 1,534.08 um wide, inside a margin of 10 sites (4.80 um)
at each side and one row at the top and bottom. The height follows from the
area at 52%. The floorplan script takes the area of the cells after the scan
swap, adds the four banks, divides by 0.52 and by the core width, and rounds
up to whole rows of 3.78 um.

=============================  ==============================================
Lane                           Floorplan (lane placement 4)
=============================  ==============================================
Die                            1,544.00 x 1,232.28 um (1,902,640 um2)
Core                           324 rows
Utilization at the start       51.9%
=============================  ==============================================

The specification's limit for the lane's die is 1,920,000 um2.

Top outline. The die is 6,376.00 x 1,553.58 um (4.10:1), 9,905,626 um2,
inside the specification's limits of 10,000,000 um2 and 3.8:1 to 4.2:1. Its
width is 2 x 40 + 4 x 1,544 + 3 x 40 = 6,376 um. Its height is the lane
(1,232.28 um), the coefficient memory (191.34 um) and a band of 32 rows
(121 um) under that memory, rounded up to whole rows, plus one row of margin
at the top and the bottom, which makes a strip 321.30 um tall above the lanes.
The band holds the memory's bottom-edge pins and the buses that pass beneath
it. With the first plan's band of about 61 um (16 rows), global routing
overflowed and nets detoured through the channels and the south margin (run
record *Top band trial*). The first full pass had a 1,400 um lane, 1,357.02 um
tall, and a die of 5,800 x 1,678.32 um (3.46:1), because that width came from
the first die plan and the height from the measured area.

Utilization of the top. The area outside the lanes is the die less the four
lanes, 9,905,626 - 7,610,561 = 2,295,065 um2. The top's synthesized cells
(160,300 um2) and its memories (249,079 um2) fill 17.8% of it at the
floorplan. This is against about 30% in the first plan and 52% in the
specification. A full-width strip at 52% would be only about 136 um tall, less
than the coefficient memory, so the top cannot reach 52%. It falls below the
plan's 30% for three reasons:

- Its logic is smaller than estimated (229,652 um2 routed in top route 8
  against 280,000 um2).
- The band under the coefficient memory is 121 um rather than about 61 um.
- The lane is 82 um taller and 144 um wider than the first outline, which
  lengthens the margins and channels beside the lanes.

The figure is reported as measured and is not padded. It stays among the open
items of sign-off.

Lane. The two banks of row 0 stand along the south edge, mirrored (MX) so
that their pins face up, and the two banks of row 1 along the north edge,
unmirrored (R0) with their pins facing down. Word 0 is to the west and word 1
to the east, each flush with the side of the core. All the logic lies in one
region between the two pairs, 1,534 um wide and about 930 um tall, and every
bank's pin edge faces it.

==============  ===========  ====================  ====================
Bank            Orientation  x (um)                y (um)
==============  ===========  ====================  ====================
``u_bank_0_0``  MX           4.80 to 707.63        3.78 to 140.75
``u_bank_0_1``  MX           835.68 to 1,538.51    3.78 to 140.75
``u_bank_1_0``  R0           4.80 to 707.63        1,088.64 to 1,225.61
``u_bank_1_1``  R0           835.68 to 1,538.51    1,088.64 to 1,225.61
==============  ===========  ====================  ====================

The arrangement follows from the layers. Metal4 is blocked over a bank,
Metal5 runs horizontally and TopMetal1 carries the grid, so no vertical
signal layer crosses a bank. Any net whose ends lie on two sides of a bank
must go round it, and placement does not see the detour. The first full pass
stood the banks in one column in the middle of the lane, as two facing pairs
with a band of logic between each pair. That split the logic into a west
flank, an east flank, the bands and the area above. On global routes the clk
net grew from 0.119 pF on placement wires to 0.300 pF, the worst path's skew
from 0.23 ns to 0.72 ns, and 19 clock leaves crossing the column reached
334 ps of slew (run record *Lane route 3*). Two other arrangements were
worked through and rejected:

- The same column against the west edge closes each band at its west end. A
  net from a band to the logic above, or from one band to the other, then runs
  round the east end, about 1,240 um for a vertical-interpolation net whose
  ends are 420 um apart. The bands could hold wires only.
- A 2 x 2 block of banks leaves only about 24 um of a 1,400 um lane for the
  bands' wiring.

With the pairs on the north and south edges, only the north edge is short of
room. The two north banks leave a gap of 128.05 um between them, and the
lane's 79 north pins stand in it on every second Metal4 track (0.96 um), from
x = 734.40 to 809.28 um, with the reset, lane number and scan pins to the west
of clk and the coefficient bus to its east. clk stands at x = 743.04 um,
29 um west of the lane's centre. Their registers are placed just
below the gap.

Cells are kept 10 sites from the banks' sides and two rows from their edges.
The feedthrough corridor runs across the middle of the logic region. The west
and east pins of the two buses stand from y = 561.54 to 670.74 um, one every
1.68 um (four tracks), and each east pin is level with its west twin.

Placement is not guided by regions. Left to itself it puts the row-coefficient
unit across the north half and down the east side, below the coefficient
pins, the line buffer's registers along the banks' pin edges, the window and
the bilinear stage near the south banks, the output row buffer in the
south-west of the region and the stations at the ends of the corridor (lane
placement 4). A region
that drew the output row buffer east, towards the egress station, made both
congestion and timing worse (run record *Lane region trial*).

Top. The lanes stand R0 at x = 40, 1,624, 3,208 and 4,792 um on the south
edge of the core (y = 3.78 to 1,236.06 um), so each east pin faces its
neighbour's west twin across a 40 um channel. The three memories hang from
the north edge of the core, R0 with their pins down: the coefficient memory at
x = 2,796.00 to 3,580.48 um, centred over the channel between lanes 1 and 2,
and the weight memory (2,369.76 to 2,786.40 um) and the mark memory (1,943.52
to 2,360.16 um) to its west. The
fit engine, the field sequencer, the registers and the mark port are placed in
the band under and beside the memories. The ingress unit is in the north-west
corner and drops to lane 0's west pins through the west margin. The egress port
register is in the north-east corner, fed from lane 3 through the east margin.

The channels take no cells except across the corridor, where a soft blockage
reaching two rows beyond the lane pins leaves room for repeaters. TopMetal1 is
blocked over the lanes, which carry their grid on it. Raster in stands on the
west edge from y = 1,546.02 um down to 1,435.14 um, and warped out on the east
edge from y = 1,546.02 um down to 1,436.82 um, both on Metal3 at 1.68 um. The
north pins are on every second TopMetal1 track (4.56 um). clk and rst_n stand
20 um east of the coefficient memory, with the test pins east of them, and the
APB pins are centred over the weight memory and the mark pins over the mark
memory. clk is kept off the memories because TopMetal1 over a memory is broken
by the grid's via stacks. With clk at the die's centre, over the coefficient
memory, its port net ran 1,868 um round the memory to the root buffer below
it, at 0.30 pF, and every register was clocked about 0.5 ns later than the
tree stage had estimated (top route 5, first run).

Layers.

=====================  ===================================  ==============================
Layer                  Lane                                 Top
=====================  ===================================  ==============================
Metal1 to Metal4       signals (Metal4 blocked over banks)  signals
Metal5                 signals, horizontal supply straps    signals
TopMetal1              vertical supply straps and pins      signals outside the lanes
TopMetal2              not used                             horizontal supply straps
=====================  ===================================  ==============================

Over a bank only Metal5 is free for signals, so the feedthrough buses run on
Metal3 and Metal5 in the corridor across the middle of the logic region.

Bus plan
--------

Every hop of the two long buses is one cycle: a station register, one lane
width of buffered wire, a 40 um channel and the next station. No bus of a
farther lane crosses a partition except through that partition's own
feedthrough ports, which are identical in all four instances. Raster in uses
Metal3 pins and warped out Metal5 pins at the lane's edges, so the two buses
cross the corridor on different layers.

=========================  ==================================================  ==========  ======
Segment                    Route                                               Pin layer   Cycles
=========================  ==================================================  ==========  ======
Raster-in port register    rin pins on the west edge (y = 1,546.02 down to     Metal3      1
                           1,435.14 um) to the register in the north-west
                           corner
West margin                port register down the 40 um margin to lane 0's     Metal3      (same)
                           w_rin pins (y = 565.32 to 674.52 um in the die)
Lane k ingress station     w_rin pins to the station at the west edge, then    Metal3      1
                           along the corridor to the e_rin pins
Channel, raster in         e_rin to the next lane's w_rin, straight across     Metal3      (same)
                           40 um
Lane k egress station      w_wout pins along the corridor to the station at    Metal5      1
                           the east edge, which drives e_wout
Channel, warped out        e_wout to the next lane's w_wout, straight across   Metal5      (same)
                           40 um
East margin                lane 3's e_wout up the 40 um margin to the port     Metal5      (same)
                           register in the north-east corner
Warped-out port register   register to the wout pins on the east edge          Metal3      1
                           (y = 1,546.02 down to 1,436.82 um)
=========================  ==================================================  ==========  ======

Raster in therefore takes 1 + (k + 1) cycles to reach lane k's station, and
warped out 4 - k + 1 cycles from lane k's station to the pins, five station
cycles in all for every lane. The corridor's repeaters are placed by the
flow's repair of the lane's own nets. The channel wires need none.

The corridor's pins stand from y = 561.54 to 670.74 um in the lane. The lanes
stand on the core's south edge (y = 3.78 um) at x = 40, 1,624, 3,208 and
4,792 um, so the pins lie at y = 565.32 to 674.52 um in the die.

``make bus-plan`` traces both buses through the routed top and lane and writes
the table below, one row for each stretch between registers, pins and lane
ports. It gives the station at the end of each stretch, the feedthrough ports
and their layer, the repeaters and other cells, the routed wire by layer, the
register stages, and each hop's setup and hold slack from flat timing. The
table below was written from top route 8 and lane route 4 as ``make signoff``
built them at commit e3b2d59, with the hop slacks of the flat timing run in
the same ``make signoff`` (run record *Flat timing*, section Top route 8 on
lane route 4). The script also checks that every lane
passes the same number of register stages. It counts 2 + 5, 3 + 4, 4 + 3 and
5 + 2 stages for lanes 0 to 3, from the raster-in pins to the ingress station
and from the egress station to the warped-out pins, so every lane passes 7.

.. csv-table:: Bus plan, top route 8 on lane route 4, from make signoff at e3b2d59
   :file: bus_plan.csv
   :header-rows: 1

Every hop meets setup and hold at both corners. The least setup slack of a
hop at slow is +3.093 ns, on raster in from lane 1 to lane 2. Section Budgets
gives the hold margins.

The workload run of the testbench measures a latency of 847 cycles from
raster in to warped out on all four lanes, with a spread of 0 cycles between
them, in the bench check of both levels' sign-off runs in ``make signoff``
(run records *Lane sign-off* and *Top sign-off*, sections on the whole run
from make signoff).

Clocking
--------

========  ========  =================  =====  ======================
Clock     Port      func               shift  Domain
========  ========  =================  =====  ======================
clk       clk       8.33 ns (120 MHz)  40 ns  core and four lanes
apb_clk   apb_clk   20 ns (50 MHz)     40 ns  APB half of the bridge
========  ========  =================  =====  ======================

The two clocks are asynchronous in both modes. Timing is at
slow_1p08V_125C with maximum RC and fast_1p32V_m40C with minimum RC, with 5%
OCV derates, 250 ps of setup uncertainty and 50 ps of hold uncertainty.

Insertion. Every register and memory clock pin of the block is clocked within
the specification's limit of 5.1 ns after the clk port at the slow corner,
counted with late arrivals and the 5% derate, as flat timing counts them.
The rasterizer and the blanker driver clock their registers at about 5 ns and
exchange data with the warper system-synchronously, and the stream and mark
budgets count from their registers (section Budgets). Every nanosecond by
which the top clocks its port registers earlier is taken from raster in's and
mark in's budgets and must be added as hold delay on warped out, rin_ready and
mark_ready. A tree that clocked the port registers at 2.5 ns would leave raster
in 1.3 ns of its 3.8 ns.

The lane's tree is left as clock-tree synthesis builds it, balanced within the
lane and not padded towards a target. It is identical in all four instances,
because they are one layout. The top's trunk supplies the rest of the
insertion. It runs from the clk pin east of the coefficient memory along the
strip, splits at the channels between lanes 0 and 1 and between lanes 2 and 3,
and ends at each lane's clk pin in the gap between its north banks. It aims the
top's registers at a mean of 4.6 ns and each lane's latest register at 4.7 ns
by the lane's timing view, because the latest registers lie about 0.19 ns
after their mean and the derate adds 5%.

The routed trees give these arrivals after the clk port at the slow corner.
The midpoint arrivals are those of the final stage of top route 8 in
``make signoff`` at commit e3b2d59 (run record *Top route 8*). The latest
register's arrival is late and derated, from the flat timing run in the same
``make signoff`` (run record *Flat timing*, section Top route 8 on lane
route 4).

===============================  =========================  =======================
Pins                             Arrival, min / mean / max  Off their mean, at most
===============================  =========================  =======================
Lane clk pins, at the top        2.603 / 2.618 / 2.630 ns
Lane registers, by the views     3.794 / 4.230 / 4.663 ns
Top flops                        4.357 / 4.520 / 4.644 ns   0.163 ns
Top port registers               4.392 / 4.457 / 4.523 ns   0.066 ns
Top memories                     4.065 / 4.103 / 4.134 ns
Latest register, flat timing     4.923 ns
===============================  =========================  =======================

Every flop and memory clock pin is within the limit of 5.1 ns. The flat
timing run finds the same port-register arrivals, 0.131 ns apart, against the
specification's spread of 0.8 ns. At the fast corner they are 0.049 ns apart
and the latest register is clocked at 2.181 ns. The top's sign-off run in
``make signoff`` gives the same mean of 4.520 ns for the top's flops, with a
skew of 0.287 ns. The lane registers spread wider than the top's, because the
lane tree is not padded and its own spread adds to the trunk's.

The memory clock pins are taken early to gain read margin. In the lane each
bank hangs on a branch of its own, tapped from the free-running tree beside a
buffer whose arrival suits it and aimed at 0.7 ns before the flops' mean. A
branch never starts behind a clock gate, and no tap takes more branches than
the fanout limit of 8 allows. Registers on port
paths are held within 0.3 ns of their clock's mean arrival at both corners,
which sign-off requires and which also meets the specification's spread of
0.8 ns.

Resets. rst_n (clk) and apb_rst_n (apb_clk) are asserted asynchronously and
released through two-stage reset synchronizers. Every lane adds its own
two-stage synchronizer, the same in all four, so the lanes leave reset two
cycles after the top, and the top keeps its ports closed until then.

Scan. Every flop is on a scan chain. Clock gates are sg13g2_slgcp_1 cells
behind a wrapper, with the test enable driven by scan_en or test_mode. Only
the flops take scan_en on their scan-enable pin, because a clock gate's test
enable already comes from the RTL. In test_mode every reset net is driven from
its port through a multiplexer after its synchronizer. A lane has 2 chains and
the top 3 (two on clk, one on apb_clk), 11 at the top's ports. The chains are
stitched by location after global placement. The lane's chains hold 2,456 and
2,457 flops, and the top's 621, 622 and 96.

Budgets
-------

The stream and mark budgets at the top count from the neighbours' port
registers, which are clocked N = 5.0 ns after the clk pin at slow, 3.2 ns at
typical and 2.2 ns at fast, within 5% either way. The other budgets count
from the mean clock arrival at the top's registers of their clock. Minimum
delays are 0 ns, with a sg13g2_buf_4 driver and a 20 fF load:

==================  ===================  =====================
Interface           Budget (func)        Clock
==================  ===================  =====================
Raster in           3.8 ns in and out    clk
Warped out          4.2 ns out           clk
Mark in             3.3 ns in and out    clk
APB                 8.0 ns in and out    apb_clk
Other ports         3.3 ns               clk
Every port (shift)  10 ns in and out     40 ns clock
==================  ===================  =====================

Sign-off counts every budget from the mean arrival M at the registers, so the
SDC adds the gap G = 1.05 N - 0.95 M, the neighbours' latest arrival less the
top's earliest, to the stream and mark inputs' maximum delays and takes it
off the outputs' minimum delays. The timer credits the tree that a port
register shares with the reference register, which can be nearly all of it,
so M enters at its earliest. Where the two share less, G is conservative by up
to 0.1 M. With M = 4.520 ns at slow, G is 0.956 ns (top route 8), and raster in's
path from the pin to its register has 8.33 - 3.8 - 0.25 - G = 3.32 ns, less
the register's setup time. The SDC measures M in every session. In the flow, which loads both
corners at once, the inputs take the larger gap and the outputs the smaller,
and the route stage repairs the outputs' hold against a gap 0.25 ns wider,
because its global routes read the egress registers' clock late (run record
*Top route 8*).

Every lane port is registered inside the lane, except clk, rst_n, lane_index
and scan. The lane's budgets also count from the mean clock arrival at its
port registers, with the same driver and load.

Hops. The budgets of the feedthrough ports are set so that a hop closes in one
cycle between the worst pair of neighbours, lanes 1 and 2, which share only
the root of the trunk. About 4.6 ns of tree is not common to the two, and 5%
OCV either way moves their arrivals apart by up to S = 0.5 ns. The channel and
its repeater are allowed C = 0.3 ns. With the period T, the output delay of
lane A and the input delay of lane B must then add up to at least

.. code-block:: text

   T - 0.25 + C + S = 8.33 - 0.25 + 0.3 + 0.5 = 8.88 ns

for setup, and their minimum delays to at most -S = -0.5 ns for hold. Each
side keeps T - 0.25 ns less its delay for its own part. The side that carries
the bus across the corridor also carries the hold margin.

=============  =========================  =========================  ========  ========
Bus            Leaves lane A, max / min   Enters lane B, max / min   A keeps   B keeps
=============  =========================  =========================  ========  ========
Raster in      e_rin 3.8 / -0.5 ns        w_rin 5.1 / 0.0 ns         4.28 ns   2.98 ns
Warped out     e_wout 5.1 / 0.0 ns        w_wout 3.8 / -0.5 ns       2.98 ns   4.28 ns
=============  =========================  =========================  ========  ========

North ports. The coefficient bus, the reset copy, lane_index and the scan and
test controls come from the strip, whose side (a register, up to 3 mm of wire
and S) is allowed 4.0 ns. They therefore take 4.5 ns in, and scan_out 4.5 ns
out, which leaves 3.58 ns to the lane. In shift every lane port has 20.5 ns in
and out on the 40 ns clock.

lane_index is tied in the top and never changes while the clock runs, yet it
feeds the stripe offset through deep arithmetic. Its paths are bounded by
40 ns in place of the budget, so that they never compete with real paths, and
they have no hold check.

Hold on the hops between lanes is checked flat, with OCV on the trunk
branches and lane trees that the two lanes don't share. Lanes 1 and 2 share
only the root, so their hop has the least margin.

After routing the trunk reaches the four lane clk pins at 2.603 to 2.630 ns at
slow, within 0.027 ns of each other, and the top's port registers have their
mean at 4.457 ns (top route 8 in ``make signoff`` at e3b2d59). Flat timing on
the extracted views of top route 8 and lane route 4 in the same
``make signoff`` holds every hop (run record *Flat timing*, section Top route 8
on lane route 4). The hop from lane 1 to lane 2 has the least hold slack
between lanes at fast, +0.884 ns on raster in and +0.755 ns on warped out, and
the least of all is +0.225 ns at fast from lane 3 into the top.

In func the rst_n paths are bounded by a maximum delay of 16.66 ns, two
periods, with no hold check. The bound counts from the input delay, which
sits at the mean clock arrival, so one full period is left for the assertion
to reach every synchronizer. The apb_rst_n paths are bounded by 40 ns, and in
shift both are. The top's sign-off run in ``make signoff`` meets setup,
recovery and removal at every corner with these bounds.

Power
-----

The specification's static IR-drop limit of 3% per rail is shared between the
levels, because their drops add: 1.5% in the lane and 1.5% in the top.

=====  =========  ====================================================  =================================
Level  Layer      Straps                                                Joins
=====  =========  ====================================================  =================================
Lane   Metal1     0.44 um rails along the cell rows                     cells
Lane   Metal5     1.6 um every 20 um, horizontal, over the banks        banks' Metal4 supply pins, and
                                                                        up to TopMetal1
Lane   TopMetal1  2.2 um every 75.6 um, vertical                        Metal1 rails, and carries the
                                                                        lane's supply pins
Top    Metal1     0.44 um rails along the cell rows                     cells
Top    Metal4     pairs of 1.6 um straps, 6.4 um apart, every 48 um,    Metal1 rails, up to TopMetal2
                  one pair in the middle of every channel and margin
Top    Metal5     1.6 um, over the memories, halfway between            memories' Metal4 supply pins
                  TopMetal2 straps
Top    TopMetal2  8 um every 30 um, horizontal, VDD and VSS             the top's supply pins, and each
                  alternating                                           lane's TopMetal1 pins
=====  =========  ====================================================  =================================

The TopMetal2 straps are shifted so that none grazes a memory's lower edge,
where its vias would have no room. The nearest lies 8.68 um from a memory
edge. A Metal5 strap under a TopMetal2 strap would block the stacked vias from
the memories' pins, which is why the memories' Metal5 straps sit halfway
between.

The top is fed at points on TopMetal2 in a regular array, as the chip would
feed it, never over whole straps. The chip is taken to be a flip-chip whose
redistribution layer crosses the block in vertical lines, VDD and VSS
alternating every 100 um, which drop onto each TopMetal2 strap of their net.
Each strap is therefore fed every 200 um, about the pitch of a flip-chip's
power bumps, and the VSS points stand halfway between the VDD points.

The points were taken from the top's database after its power grid
(``3_pdn.odb``, on the 6,376 um die). There are 806 VDD points, 31 on each of
the 26 VDD straps, and 800 VSS points, 32 on each of the 25 VSS straps. The
columns are centred on the die and none lies nearer than 50 um to a strap's
end. ``scripts/power_sources.py`` writes them into the top's sign-off
configuration and checks that each lies on its own net's wire. After a change
to the top's grid you rewrite them with its ``--write`` option.
``make signoff`` runs its ``--check`` option on the routed database, which
fails when a point is off its wire or the table no longer matches the grid.

Both routed grids pass the flow's connection check, with every supply pin on
its net and both nets connected, and both pass sign-off's grid check in
``make signoff`` at commit e3b2d59. In the same runs the lane's static IR drop
is 0.069% (0.83 mV) on lane route 4, and the top's is 0.082% (0.99 mV) on top
route 8 with the feed points above, each against its share of 1.5% (run
records *Lane sign-off* and *Top sign-off*, sections on the whole run from
make signoff). Added, the two levels drop at most 0.151% of the supply.
