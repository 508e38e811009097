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
that the fit still reads one weight word a cycle for 160 cycles.
Least-squares weights for the v terms grow as the field gets
shorter than 4,096 rows (a 1,024-row field with a 4 x 4 mark grid needs weights
up to about 217 for v^3), so the host scales such a row of weights down by
2^s to fit the format, and the fit scales the sum back up.

The fit of set n starts once the set is complete, every earlier set has been
fitted, and slot n mod 32 is free. For coefficient i (0 to 9) it forms

.. code-block:: text

   c_x[i] = sat32( (sum over m < count of w_x[i][m] * dx[m]) * 2^s_x[i] )
   c_y[i] = sat32( (sum over m < count of w_y[i][m] * dy[m]) * 2^s_y[i] )

in units of 2^-16 pixel, where sat32 saturates to the signed 32-bit range.
Marks at or above the set's count contribute nothing, whatever the memory
holds. MAC 0 forms c_x and MAC 1 c_y. The fit writes word 16s + i =
{c_y[i], c_x[i]} for i = 0 to 9 and then marks the slot's fit valid. The set's
ring position is free again once the fit has read it.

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

Floorplan
---------

The die is a rectangle of about 4:1. The four lanes stand in a row, west to
east, and the top's logic and memories sit in a strip along the north edge
above them. Raster in enters at the west edge and warped out leaves at the
east edge, so both buses run the length of the die through the lanes.

Sizes. The plan's first estimates, to be replaced by the measured figures of
the first synthesis (see the runs table):

==============================  =========================  ========================
Item                            Lane                       Top
==============================  =========================  ========================
Cells (estimate)                17,000                     13,000
Cell area (estimate)            450,000 um2                280,000 um2
Memories                        4 x 702.83 x 136.97 um     416.64 x 118.78 um (2),
                                = 385,067 um2              784.48 x 191.34 um (1)
                                                           = 249,079 um2
Area at 52% utilization         1.61 mm2                   1.02 mm2
First outline                   1,400 x 1,150 um           strip 5,800 x 260 um
==============================  =========================  ========================

The die is 5,800 x 1,410 um: a 40 um margin at the west and east edges, four
lanes of 1,400 um with three 40 um channels, and the strip above them. The
strip's height is set by the coefficient memory (191.34 um) and its pin band.
A full-width strip at 52% would be only 136 um tall, less than that memory, so
the top cannot reach 52%. It comes to about 30%, which is reported as measured
with this cause and never padded. The lanes set the die at 52%.

Lane. The four banks stand in one column, 703 um wide and about 830 um tall,
as two facing pairs. In each pair the upper bank is unmirrored (R0, pins down)
and the lower one mirrored (MX, pins up), with a band of about 140 um between
them for the write-data and read-data registers, the window and the pixel
selectors. The even-row pair forms one band and the odd-row pair the other, so
each band makes one row of the window and the vertical interpolation joins the
two. Both ends of each band are open to logic: write data and addresses enter
from the west, and read data leaves to the east toward the interpolators and
the output row buffer. A 2 x 2 block of banks would leave only 24 um of the
lane's width for the bands' wiring, about 100 tracks against at least 160
wires, so it is not used. The row-coefficient unit and the evaluators sit near
the north pins. The feedthrough corridor runs across the lane above the bank
column, at the height of the west and east pins.

Top. The three memories sit flush with the north edge, pins down, near the
centre: the coefficient memory between lanes 1 and 2, with the mark and weight
memories and the fit engine beside it, under the mark and APB pins. The
ingress unit and the raster-in pins are in the north-west corner and drop to
lane 0's west pins through the west margin. The egress port register and the
warped-out pins are in the north-east corner, fed from lane 3 through the east
margin. The 40 um channels hold only repeaters.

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
Metal3 and Metal5 in the corridor above the bank column.

Bus plan
--------

Every hop of the two long buses is one cycle: a station register, one lane
width of buffered wire, a 40 um channel and the next station. No bus of a
farther lane crosses a partition except through that partition's own
feedthrough ports, which are identical in all four instances.

=========================  ======================================  ================  ======
Segment                    From, to                                Layers            Cycles
=========================  ======================================  ================  ======
Raster-in port register    rin pins (north-west) to the register   Metal3, Metal5    1
West margin                port register to lane 0's w_rin pins    Metal3, Metal5    (same)
Lane k ingress station     w_rin pins to the station at the west   Metal3, Metal5    1
                           edge, then the corridor to e_rin pins
Channel k to k+1           e_rin to w_rin, straight across 40 um   Metal3, Metal5    (same)
Lane k egress station      w_wout pins across the corridor to      Metal3, Metal5    1
                           the station at the east edge, which
                           drives e_wout
East margin                lane 3's e_wout to the port register    Metal3, Metal5    (same)
Warped-out port register   register to wout pins (north-east)      Metal3, Metal5    1
=========================  ======================================  ================  ======

Raster in therefore takes 1 + (k + 1) cycles to reach lane k's station and
warped out 4 - k + 1 cycles from lane k's station to the pins, five station
cycles in all for every lane. Repeaters on the corridor are placed by the
flow's buffering of the lane's own nets. The channel wires need none.

Clocking
--------

======  =======  =================  ==================  =====================
Clock   Port     func               shift               Domain
======  =======  =================  ==================  =====================
clk     clk      8.33 ns (120 MHz)  40 ns               core and four lanes
apb_clk apb_clk  20 ns (50 MHz)     40 ns               APB half of the bridge
======  =======  =================  ==================  =====================

The two clocks are asynchronous in both modes. Timing is at
slow_1p08V_125C with maximum RC and fast_1p32V_m40C with minimum RC, with 5%
OCV derates, 250 ps of setup uncertainty and 50 ps of hold uncertainty.

Insertion. The clk pin is at the centre of the north edge. A balanced trunk
runs along the strip, splits at the channels between lanes 0 and 1 and between
lanes 2 and 3, and ends at each lane's clk pin at the centre of its north
edge. The trunk takes about 2.0 ns and a lane's tree about 2.6 ns at the slow
corner. The rasterizer and the blanker driver clock their registers at about
5 ns and exchange data with the warper system-synchronously, so every register
of the block, the top's port registers included, is clocked at 4.6 to 5.0 ns
at the slow corner, under the specification's limit of 5.1 ns to every flop
and memory clock pin. A tree that gave the port registers 2.5 ns would take
2.5 ns of raster in's 3.8 ns budget, and warped out would change before the
blanker driver samples it. The memory clock pins are taken early from the tree
to gain read margin. Registers on port paths are held within 0.3 ns of their
clock's mean arrival at both corners, which also meets the specification's
spread of 0.8 ns.

Resets. rst_n (clk) and apb_rst_n (apb_clk) are asserted asynchronously and
released through two-stage reset synchronizers. Every lane adds its own
two-stage synchronizer, the same in all four, so the lanes leave reset two
cycles after the top, and the top keeps its ports closed until then.

Scan. Every flop is on a scan chain. Clock gates are sg13g2_slgcp_1 cells
behind a wrapper, with the test enable driven by scan_en or test_mode. In
test_mode every reset net is driven from its port through a multiplexer after
its synchronizer. A lane has 2 chains and the top 3 (two on clk, one on
apb_clk), 11 at the top's ports.

Budgets
-------

Port budgets at the top count from the mean clock arrival at the port
registers, with minimum delays of 0 ns, a sg13g2_buf_4 driver and a 20 fF
load:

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

Every lane port is registered inside the lane, except clk, rst_n, lane_index
and scan. Hold on the hops between lanes is checked flat, with OCV on the trunk
branches and lane trees that the two lanes don't share. Lanes 1 and 2 share
only the root, so their hop has the least margin.

Power
-----

The specification's static IR-drop limit of 3% per rail is shared between the
levels, because their drops add: 1.5% in the lane and 1.5% in the top. The top
is fed at points on TopMetal2 in a regular array, as the chip would feed it,
never over whole straps. The lane's TopMetal1 straps carry its supply pins,
which the top joins from TopMetal2.
