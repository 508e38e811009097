Madura-AW interface
===================

This document gives what you see at the ports and registers of ``aw_top``
and ``aw_lane``: the signals, the APB map, the resets, and the outcome
wherever two requests meet on one address or resource. Formats and the warp
itself are in the *Madura-AW alignment warper: design plan*.

Top-level ports
---------------

All signals except the APB group are sampled and driven on the rising edge of
``clk``. The APB group uses ``apb_clk``.

================  =====  =====  ===========================================================
Port              Dir    Width  Function
================  =====  =====  ===========================================================
clk               in     1      core clock, 120 MHz
rst_n             in     1      core reset, active low, asynchronous assertion
rin_valid         in     1      raster-in beat valid
rin_sof           in     1      first beat of a field
rin_data          in     64     sixteen 4-bit pixels
rin_ready         out    1      raster in can take a beat
wout_valid        out    1      warped-out beat valid; the receiver cannot stall
wout_sof          out    1      first beat of a warped field
wout_data         out    64     sixteen 4-bit doses
mark_valid        in     1      mark word valid
mark_last         in     1      last mark of a set
mark_data         in     32     {dy[15:0], dx[15:0]} in 1/16 pixel
mark_ready        out    1      mark port can take a word
apb_clk           in     1      APB clock, 50 MHz, asynchronous to clk
apb_rst_n         in     1      APB reset, active low, asynchronous assertion
apb_psel          in     1      APB select
apb_penable       in     1      APB enable
apb_pwrite        in     1      APB write
apb_paddr         in     13     APB byte address
apb_pwdata        in     32     APB write data
apb_pstrb         in     4      APB byte strobes
apb_prdata        out    32     APB read data
apb_pready        out    1      APB ready
apb_pslverr       out    1      APB error
scan_en           in     1      scan shift enable
test_mode         in     1      test mode, for scan only: reset bypass and clock gates open
scan_in           in     11     scan chain inputs
scan_out          out    11     scan chain outputs
================  =====  =====  ===========================================================

A transfer takes place on a rising edge of ``clk`` at which valid and ready
are both 1. ``rin_ready`` and ``mark_ready`` may fall without a transfer, and
the warper does not rely on a valid being held until its transfer.
``wout_valid`` has no ready: a beat is presented for exactly one cycle.

Scan chain 2j+k is chain k of lane j (j = 0 to 3, k = 0 or 1). Chains 8 and
9 are the top's ``clk`` chains and chain 10 its ``apb_clk`` chain. In the RTL
``scan_out`` is 0. The chains are stitched after placement.

Lane ports
----------

``aw_lane`` has no parameter. Every port except ``clk``, ``rst_n``,
``lane_index``, ``test_mode``, ``scan_en`` and the scan chains is registered
inside the lane.

=====================  =====  =====  =============================================
Port                   Dir    Width  Function
=====================  =====  =====  =============================================
clk                    in     1      core clock
rst_n                  in     1      lane reset from the top, active low
lane_index             in     2      stripe number, tied in the top (0 to 3)
coef_valid             in     1      coefficient word valid
coef_index             in     4      word number in the set (0 to 15)
coef_data              in     64     coefficient word {c_y, c_x}, or settings
scan_en                in     1      scan shift enable
test_mode              in     1      test mode
scan_in                in     2      scan chain inputs
scan_out               out    2      scan chain outputs
w_rin_valid            in     1      raster-in bus from the west
w_rin_sof              in     1
w_rin_data             in     64
w_wout_valid           in     1      warped-out bus from the west
w_wout_sof             in     1
w_wout_data            in     64
e_rin_valid            out    1      raster-in bus to the east, one station later
e_rin_sof              out    1
e_rin_data             out    64
e_wout_valid           out    1      warped-out bus to the east, one station later,
e_wout_sof             out    1      with the lane's own beats inserted
e_wout_data            out    64
=====================  =====  =====  =============================================

The raster-in bus between lanes has no ready: the top admits a beat only when
the lanes can take it, and they always can. Lane 0's ``w_wout`` inputs are
tied to 0 and lane 3's ``e_rin`` outputs are left open.

APB map
-------

An access whose ``apb_paddr[1:0]`` is not 0, or that is set up during a core
reset, is refused in the APB half and completes two ``apb_clk`` edges after
its setup phase, with ``apb_pslverr`` and no effect. Every other access passes
the clock-domain bridge, with ``apb_pready`` low meanwhile. An access that
meets no other request completes 5 to 9 ``apb_clk`` edges after its setup
phase. An address that is not listed completes with ``apb_pslverr`` and has no
effect, and so does a write to a read-only register. Bits that the table does
not list read 0, and writes to them have no effect. Register writes ignore
``apb_pstrb``. Memory writes use it as a byte mask.

STATUS, SLOT_FIT, SLOT_SETTINGS, FIELD_COUNT and ERROR show an event by the
second ``clk`` edge after it. A complete mark set counts as waiting until the
fit's last read of it. An ERROR flag that the core sets in the same cycle as a
write clears it stays set.

=============  ====================  ======  ==========================================
Address        Name                  Access  Contents
=============  ====================  ======  ==========================================
0x0000         ID                    RO      0x4157_0001
0x0004         STATUS                RO      [4:0] complete mark sets waiting (0 to 16);
                                             [12:8] slot of the next field;
                                             [16] fit busy; [17] 1 while rin_ready is
                                             held low at a field boundary because the
                                             field's fit or settings are not valid
0x0008         ERROR                 RW1C    [0] rows: a row count outside 14 to 4,096
                                             was written; [1] sof: a beat's rin_sof
                                             disagreed with the beat count
0x000C         SLOT_FIT              RO      fit valid, one bit a slot
0x0010         SLOT_SETTINGS         RO      settings valid, one bit a slot
0x0014         FIELD_COUNT           RO      fields admitted since the core reset
0x0040-0x0064  SCALE_0 to SCALE_9    RW      SCALE_i at 0x0040 + 4i: [3:0] left shift
                                             of c_x[i], [19:16] left shift of c_y[i].
                                             Reset to 0 by rst_n.
0x0400-0x07FC  mark memory           RW      256 words, word n at 0x0400 + 4n
0x0800-0x0BFC  weight memory         RW      256 words, word n at 0x0800 + 4n
0x1000-0x1FFC  coefficient memory    RW      512 words of 64 bits: the low half of
                                             word n at 0x1000 + 8n, the high half at
                                             0x1004 + 8n
=============  ====================  ======  ==========================================

A write to the low half of coefficient word 16s + 10 with all four strobes
sets slot s's settings valid when bits 12 to 0 hold 14 to 4,096, and sets
ERROR.rows otherwise. Either way the word is stored and the access completes
without ``apb_pslverr``. A write to that half with fewer strobes completes
with ``apb_pslverr`` and has no effect. A write to any of words 16s + 10 to
16s + 15 while slot s's settings are valid completes with ``apb_pslverr`` and
has no effect, so the settings of a queued field cannot change under it.
Every other memory word can be read and written at any time.

Where requests meet
-------------------

Each single-port memory takes one access a cycle, by fixed priority. A waiting
APB access holds ``apb_pready`` low until it is served. The table gives the
longest such wait, which adds to the access time given in the APB map.

==================  =============================  ==============================================
Resource            Order                          Outcome for the one that waits
==================  =============================  ==============================================
mark memory         fit, then mark port, then APB  mark_ready is 0 from the cycle before a fit's
                                                   first mark read through its last. APB waits
                                                   at most 416 clk cycles (256 mark-port writes,
                                                   then the 160 reads of one fit).
weight memory       fit, then APB                  APB waits at most 160 clk cycles (the reads
                                                   of one fit).
coefficient memory  fit, then broadcast, then APB  coef_valid is 0 for a lost cycle. APB waits
                                                   at most 19 clk cycles (a broadcast with two
                                                   lost cycles, then the read of the next
                                                   field's row count).
line-buffer bank    port A writes, port B reads    never the same address (plan)
==================  =============================  ==============================================

An APB write and a fit or mark-port write to the same memory word take
effect in the order in which they are granted, which the APB master cannot
see. While the APB access waits, either value can therefore result. APB can
overwrite a mark set or coefficients that the core is using, and the core then
uses the new contents from the access on.

A SCALE_i write during a fit applies to coefficient i if it lands before the
fit reads that coefficient's last mark, and from the next fit otherwise.
Either shift can therefore result, the same one for both axes.

Other cases:

- Mark ring full. When 16 complete sets wait for the fit, ``mark_ready`` is 0
  until the fit has read the oldest one.
- Slot occupied. The fit of set n waits while slot n mod 32 still holds field
  n-32, that is until field n-32's broadcast ends.
- Field without coefficients. The first beat of field n waits, with
  ``rin_ready`` low, until slot n mod 32 has both its fit and its settings
  valid. Beats within a field never wait for this. Once both marks are valid,
  ``rin_ready`` rises 4 cycles later, or 5 when a cycle is lost to the fit.
- Short field. A row count below 14 or above 4,096 is refused as above, so a
  field always has 14 rows or more.
- Empty set. ``mark_last`` on the first word of a set gives a count of 1. A set
  cannot be empty.

Resets
------

========================  =============================================================
Event                     Effect
========================  =============================================================
rst_n low                 The core and all four lanes reset at once. rin_ready,
                          mark_ready and wout_valid fall as rst_n falls, so they are
                          0 at every clk edge until the reset ends. Fit and settings
                          marks, the mark ring, the field and set counters, ERROR
                          and the SCALE registers clear. Memory contents stay.
                          Beats in flight are lost: a row being sent is cut at the
                          reset, and nothing from before the reset is sent after it
                          ends.
rst_n high again          Released through a two-stage synchronizer. The first field
                          after it is field 0 and takes mark set 0.
APB access in core reset  Completes with apb_pslverr and has no effect, whether it
                          started during the reset or was waiting when it began. An
                          access whose answer apb_pready already showed when rst_n
                          fell completes with that answer. A write that the core
                          granted before rst_n fell has taken effect. The APB half
                          keeps its own copy of the core reset, asserted with rst_n
                          and released two apb_clk edges after rst_n rises. An
                          access whose setup phase is on the first apb_clk edge
                          after rst_n rises is refused, one on the third or a later
                          edge is served, and one on the second edge can go either
                          way.
apb_rst_n low             The APB half of the bridge returns to idle at once, and
                          apb_pready and apb_pslverr are 1, so an access during the
                          reset is refused. The stream, the fit and the registers
                          carry on. The core half drops a request whose req falls
                          before it is granted. A write that was waiting when the
                          reset began takes effect in full if the core grants it
                          within three clk cycles, and has no effect otherwise.
apb_rst_n high again      The APB half leaves reset through its own two-stage
                          synchronizer. An access whose setup phase is on the first
                          or second apb_clk edge after apb_rst_n rises is refused
                          (apb_pslverr, no effect), one on the third edge can go
                          either way, and one on the fourth or a later edge is
                          served. The APB half also raises no req until its
                          synchronized ack has been 0 for two apb_clk cycles, so no
                          access from before the reset completes after it.
========================  =============================================================

The bridge holds the address, data, strobes and direction of a request in
``apb_clk`` registers without reset, loaded only when a new req is raised.
They therefore stay stable from req until the core has seen req fall,
through an APB reset too. An APB write that the core has granted completes in
full, and one not yet granted when req falls has no effect. The core half
raises ack only while its synchronized req is high, so an access that an APB
reset abandoned is never acknowledged to a later one.

In ``test_mode`` every reset net is driven from its port through a multiplexer
after each reset synchronizer, the lanes' own synchronizers included, so that
scan shifting never resets a chain.

Latency and throughput
----------------------

The stream carries 16 pixels a cycle. The first warped beat of every lane's
output row follows the first input beat of that lane's row by exactly 847
cycles, counted as in the plan's Schedule and latency section, on every lane
and row.
