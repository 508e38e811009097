Design review
=============

The warper's plan was reviewed against the requirements before any design
work began, in independent passes kept apart from its writing. Each pass
hunted one kind of failure (ordinary operation, limits, errors and mode
changes, and the budgets). It worked concrete cases through the plan step by
step, recomputed the budgets, and kept only the faults that a failing case
could show. The plan was then fixed. A second set of cases, raised against the
plan afterwards, is listed as rows 13 to 16 with a note of whether each held.

The specification (the *Madura-AW alignment warper: design plan* and the
*Madura-AW interface*) was then reviewed the same way, and its findings are
rows 17 to 26. The cases worked through it covered the widths of the fit, the
row reduction and the column evaluation, the window clamps, the halo at stripe
and field edges, the line-buffer slots across field boundaries with virtual
rows, the 847-cycle latency table, admission and the pending set with
back-to-back 14-row fields, the mark ring with 48 sets queued, the bridge
under each reset alone, and the memory priorities. Cases that held are not
listed.

The first full pass through layout (lane route 3 and top route 4) was read
afterwards for faults of the floorplan, the outline, the clock and the
closure stages, which are rows 27 to 32. The lane floorplan that fixes row 27
and the new outline were reviewed in the same way before the lane was routed.
Rows 33 to 35 are the cases raised against the rejected candidates and the
outline, and rows 36 to 40 the findings of the review of the changed plan
sections.

A serious finding breaks the function or a target. A moderate one leaves an
outcome wrong or undecidable in a corner case, and a minor one is a false
statement or a gap that a verifier would trip on. *Covered by* names the
test or run that covers each finding, with the testbench's runs by their
plusargs (see *Top-level testbench*, section Runs). An entry marked planned
has no run yet. When you change the architecture, the change is reviewed in
the same way and its findings are added to this table.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 14 8 30 30 14

   * - No.
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - Stripe edges read as dose 0
     - serious
     - A shift of dx = +8/16 pixel over a solid dose-15 field gives dose 8 at
       columns 255, 511 and 767 of every row, because pixel 256 belongs to the
       next stripe. At dx = +3.25 pixels a dark line 3 pixels wide appears.
     - Each lane stores one halo beat from either neighbour. A row is then 36
       words, the buffer holds 28 rows in 252 of the 256 words of a bank, and
       displacement is clamped to ±12 pixels in x.
     - ``halo`` run, with shifts and gradients across every stripe edge
   * - 2
     - The next field's coefficient set reaches the lanes 12 rows early
     - serious
     - Field F+1's set is broadcast at its first beat, while every lane still
       owes rows N-12 to N-1 of field F, which would be warped with F+1's
       polynomial. With an 8-row field, F+2's broadcast replaces F+1's set
       before any lane has used it.
     - Each lane holds a pending and an active set and swaps them when it
       starts output row 0. A field has at least 14 rows, and a shorter row
       count is refused with an error flag.
     - ``fields`` run, with back-to-back fields and a refused count of 13
   * - 3
     - Coefficient slots are overwritten and the mark ring is never full
     - serious
     - With the mark sets of fields 0 to 32 sent before field 0's raster, set
       32 is fitted into slot 0 and field 0 is warped with it. mark_ready never
       falls.
     - The fit starts a set only when its slot is free, and a slot is freed
       when its broadcast ends. mark_ready falls when 16 sets wait.
     - ``marks`` run, with 49 sets ahead of the raster and the ring full with
       16 waiting
   * - 4
     - Latency breaks on any raster-in stall
     - serious
     - A 60-cycle wait for the next field's coefficients gives rows N-12 to
       N-1 a latency of 907 cycles. A 2-cycle bubble between lanes 1 and 2 of
       row r+12 gives 849 cycles in lanes 2 and 3, a spread of 2.
     - The last 12 rows of a field run on the full-rate schedule, and latency
       is measured less the cycles without a raster-in transfer. Row 17
       corrects that measurement.
     - ``stalls`` runs (two seeds), and the latency figures of the
       ``workload`` run (847 cycles, spread 0)
   * - 5
     - An APB reset leaves an access in the core half of the bridge
     - serious
     - A write waits behind a fit and apb_rst_n pulses. The first read after
       the reset raises req, the core completes the old write and acknowledges
       it, and the read returns stale data.
     - The core half drops a request whose req falls before it is granted.
       After its reset the APB half raises no req until its synchronized ack
       has been 0 for two apb_clk cycles. Row 20 adds the bound that this rule
       needs.
     - ``apb`` run, with apb_rst_n pulses during accesses and behind a fit
   * - 6
     - Reset synchronizers shift with the scan chains
     - serious
     - In shift, a 0 that reaches a synchronizer output or a lane's reset
       flops clears every flop of that clock, and every chain loses its
       contents.
     - In test_mode each reset net is driven from its port through a
       multiplexer placed after the synchronizers.
     - ``make scan-sim`` through all 11 chains on the clock-tree databases of
       both levels. It passes with test_mode at 1 and fails with test_mode at
       0, as this finding predicts.
   * - 7
     - A 2 x 2 block of banks closes off its band
     - serious
     - Two banks side by side leave 24 um of a 1,430 um lane. The band between
       the bank rows reaches the logic only through these gaps, about 100
       tracks on Metal2 and Metal4 against at least 160 wires, and global
       route fails.
     - The banks stand in one column as two facing pairs, with each band open
       at both ends. The lane becomes about 1,400 x 1,150 um.
     - The lane's placement records in runs/ (*Lane placement 2* and *Lane
       placement 3*), which route globally without overflow
   * - 8
     - Port registers have no absolute clock target
     - serious
     - On a 2.0 ns trunk the corner port registers are clocked near 2.5 ns,
       while the neighbouring blocks clock at 5 ns. Raster in loses 2.5 ns of
       its 3.8 ns, and warped out changes before the blanker driver samples
       it.
     - The top's trunk clocks its port registers late, at 4.392 to 4.523 ns
       at slow, and the stream and mark budgets count from the neighbours'
       registers at 5.0 ns (slow), 3.2 ns (typical) and 2.2 ns (fast), 5%
       either way. The gap comes out of raster in's and mark in's budgets,
       and hold delay on warped out, rin_ready and mark_ready covers it.
     - Flat timing times these ports against virtual clocks at the
       neighbours' arrivals at slow and fast, and the top's sign-off against
       the SDC's gaps, in make signoff at e3b2d59 (*Top route 8*): least
       setup +0.942 ns (raster in, slow), least hold +0.164 ns (warped out,
       fast). The same check fails top route 7 by 0.690 ns on warped-out
       hold.
   * - 9
     - Three requesters on one single-port memory have no order
     - moderate
     - The fit writes the coefficient memory during a broadcast, and the mark
       port writes while the fit reads a mark every cycle.
     - The coefficient memory serves the fit, then the broadcast, then APB.
       The mark memory serves the fit, then the mark port, then APB, and the
       weight memory the fit, then APB. A waiting APB access holds apb_pready
       low.
     - ``apb`` and ``marks`` runs
   * - 10
     - The 0.8 ns spread of arrivals does not pass sign-off
     - moderate
     - Port registers spread over 0.8 ns can sit 0.63 ns from their mean,
       where sign-off allows 0.3 ns (0.5 ns with macros).
     - Registers on port paths are held within 0.3 ns of their clock's mean
       arrival at both corners.
     - The clocks check of both levels' sign-off runs in make signoff at
       e3b2d59 (port skew 0.128 ns at the top and 0.133 ns in the lane), and
       flat timing in the same run (port registers 0.131 ns apart, within
       0.066 ns of their mean at slow)
   * - 11
     - The top can't reach 52% utilization
     - moderate
     - A full-width strip at 52% is 136 um tall, less than the 191.34 um
       coefficient memory.
     - The memory sets the strip's height, and the lanes set the die at 52%.
       The top's figure (about 30%) is reported as measured, with its cause,
       and listed as a miss.
     - ``scripts/check_floorplan.py``, which passes on the placed lane and
       fails on a moved pin. Its run on the top's routed database is planned.
   * - 12
     - LANE_COLUMNS = 2 overruns the line buffer
     - moderate
     - A row takes 128 cycles to produce while the input completes one every
       64, so row 28 overwrites a row that is still being read.
     - At 2 the ingress holds rin_ready so that a row takes 256/LANE_COLUMNS
       cycles. The specification states the trade.
     - None, because only 4 is built.
   * - 13
     - A pause in a field's last row puts two lanes on the egress bus
     - serious
     - Held for the plan, whose last 12 rows ran on a free-running schedule.
       A 48-cycle pause between beats 16 and 32 of row N-1 makes lane 0's next
       row due in the cycle of lane 1's trigger, and both bursts meet.
     - After beat 63 of the last row each lane counts virtual beats, one a
       cycle, and triggers the last 12 rows from them. The next field's beats
       can never run ahead of them.
     - ``stalls`` runs, with a 33 to 48 cycle pause in every field's last
       row and the testbench's check that one lane drives each egress beat
   * - 14
     - An APB reset during a waiting write can write cleared data
     - moderate
     - Held for the plan, which let apb_rst_n clear the bridge's request
       registers. The core still sees req for about two clk cycles and can
       grant the write in that time with the cleared address, data and
       strobes.
     - Address, data, strobes and direction are held in apb_clk registers
       without reset, loaded only when a new req is raised, so they are stable
       until the core has seen req fall.
     - ``apb`` run, and ``make xsim`` for the registers without reset
   * - 15
     - A field with fewer than 16 marks is fitted with stale offsets
     - serious
     - Held for the plan, whose fit summed over all 16 marks. A 10-mark set
       in a ring position that last held a 16-mark set is fitted with marks 10
       to 15 of the older set, and an early set after power-up with unknown
       memory contents.
     - The mark count (1 to 16) is kept with each set, and marks at or above
       it add nothing to the sums.
     - ``marks`` run, with sets of 1 to 16 marks over junk
   * - 16
     - The row count is not tied to its field
     - serious
     - Held for the plan, which named broadcast words 10 to 15 for settings
       but stored them nowhere per field. With several fields queued, a row
       count written for one field can be taken by another.
     - The settings are words 10 to 15 of the field's slot. A field is
       admitted only when its fit and its settings are both valid, both marks
       clear when its broadcast ends, and a settings write to a valid slot is
       refused.
     - ``fields`` run, with row counts written while the field before
       streams
   * - 17
     - The latency measurement fails on virtual rows
     - serious
     - A 14-row field at full rate from cycle 0, with no input after it.
       Lane 3's trigger for output row 13 is virtual beat 63 of row 25, at
       cycle 1,663. The stated rule subtracts the 768 cycles from 896 to
       1,663, none of which delays the row, and gives 79 cycles against 847
       for row 1.
     - Subtract only the cycles without a transfer up to the lane's trigger
       or the field's last beat, whichever comes first. The interface should
       say that the 847 cycles hold for the first beat of each lane's row.
     - ``stalls`` and ``fields`` runs
   * - 18
     - The weight format can't hold the least-squares weights
     - serious
     - A 1,024-row field with 16 marks on a 4 x 4 grid at 0, 1/3, 2/3 and 1
       of its width and height. Because v = y/4096, the weights reach 216.6
       for the v^3 term and 106.4 for v^2, against a largest weight of
       8 - 2^-12. Every field under about 3,700 rows exceeds it.
     - Give each coefficient and axis a left shift s from 0 to 15, applied
       to the sum before saturation. As built, the shifts sit in the registers
       SCALE_0 to SCALE_9 (bits 3 to 0 for x, 19 to 16 for y), not in weight
       words, so that the fit reads one weight word a cycle. The 1,024-row
       case needs s = 5. A field too short for a cubic in y is fitted with
       those weights at 0.
     - ``workload`` and ``fields`` runs, whose marks lie over a 1,024-row
       field with shifts of up to 6, and the ``marks`` run, which sets the
       SCALE registers' unused bits
   * - 19
     - An APB reset in mid-access has an undefined outcome
     - moderate
     - A weight write waits behind a fit, with apb_psel and apb_penable held,
       when apb_rst_n falls for 40 ns. apb_pready goes to 1 with apb_pslverr
       0, so the write completes without error during the reset, against the
       rule that no port accepts a transfer while its logic is in reset. The
       core still sees req for up to 3 clk cycles and grants the write if the
       fit ends in them, so the word may or may not change.
     - While apb_rst_n is low, drive apb_pready 1 with apb_pslverr 1. A write
       waiting when the reset begins takes effect only if the core grants it
       within 3 clk cycles, and the testbench accepts either value of that
       word.
     - ``apb`` run
   * - 20
     - A late ack can still complete the wrong access
     - moderate
     - apb_rst_n is low from 0.5 to 6 ns, apb_clk rises at 7, 27, 47 and
       67 ns, and clk every 8.33 ns. The core still sees req at 16.7 ns and
       grants a waiting coefficient read, whose ack is high from 41.7 to 50 ns.
       The APB half leaves reset at 27 ns, reads its cleared ack synchronizer
       as 0 at 27 and 47 ns, and raises req for the next read. The old ack
       arrives at 67 ns, and the new read returns the old data.
     - The core half raises ack only while its synchronized req is high. A
       stale ack then ends within 4 clk cycles (33 ns) of req falling, before
       the APB half can leave its reset and see two cycles of ack low.
     - ``apb`` run, with apb_rst_n pulses and accesses on the first edges
       after them
   * - 21
     - The bridge's behaviour at the edges of a core reset is not stated
     - moderate
     - A coefficient write is granted and rst_n falls 3 ns later, before the
       ack crosses. The access completes with apb_pslverr, but the word keeps
       the new value, because the memories keep their contents. An access
       that starts at the first apb_clk edge after rst_n rises can reach the
       core before or after it leaves reset, and no outcome is given for it.
     - The APB half keeps its own copy of the core reset, asserted by rst_n
       and released two apb_clk edges after it rises, so it sees every pulse.
       An access that begins while the copy is asserted, or waits when rst_n
       falls, completes with apb_pslverr, and a memory write granted before
       rst_n fell has taken effect. An access whose setup phase is on the
       first apb_clk edge after rst_n rises is refused, one on the third or a
       later edge is served, and one on the second edge can go either way.
     - ``core_reset`` run, with accesses during the reset and on the first
       edge after it
   * - 22
     - The window-clamp bound is misstated
     - minor
     - At x = 512 with dx_0 = 0 and dx_1 = -64 (4 pixels),
       lx_1 = 8,208 - 64 - 8,192 = -48, clamped to 0, so column 513 samples
       column 512 instead of 509. The statement that lx stays inside for
       \|dx_j - dx_0\| up to 4 pixels is false.
     - State the bound as -16j ≤ dx_j - dx_0 ≤ 113 - 16j (in 1/16 pixel),
       which the stated gradient of at most 1 pixel a column meets.
     - ``halo`` run
   * - 23
     - The last group's window reaches past the stored row
     - minor
     - In lane 1 or 2, x_0 = 256k + 252 with dx_0 = +192 gives wb = 32k + 33,
       whose second word is local word 36. A row has words 0 to 35, and bank
       [s mod 2][0] at 18(s >> 1) + 18 holds word 0 of slot s + 2. With
       yb = r + 11 that is row r + 13's left halo, which a pause of about 17
       cycles after the trigger brings to the write port in the same cycle.
       No column uses the word (p ≤ 3), so only the rule that no read meets a
       write fails.
     - Clamp the local word base to 0 to 34. Only this case moves, lx then
       stays within 128 to 176, and no dose changes.
     - ``halo`` run, with 17-cycle pauses after the triggers of lanes 1 and 2
       and the testbench's collision check
   * - 24
     - The settings check ignores the strobes
     - minor
     - Word 16s + 10 holds 256. A write of 0x0000_1F0E with apb_pstrb = 0001
       stores 270, a valid count, while bits 12 to 0 of the written data are
       7,950. The interface doesn't say which of the two is checked.
     - As built, a write to the low half of word 16s + 10 is accepted only
       with all four strobes. A write with fewer completes with apb_pslverr
       and has no effect, so the checked value is exactly the stored one.
     - ``apb`` run, with byte strobes and the row-count rules
   * - 25
     - Some register outcomes are not stated
     - minor
     - With 16 sets queued and the oldest in its fit, STATUS[4:0] can read 16
       or 15, and STATUS[17] has no stated condition. A write to STATUS or ID
       has no stated outcome. A beat with a wrong rin_sof in the cycle in which
       a write of 1 clears ERROR.sof leaves the flag either way.
     - A set counts as waiting until the fit's last read of it. STATUS[17] is
       1 while rin_ready is held low at a field boundary for lack of a valid
       fit or valid settings. A write to a read-only register completes with
       apb_pslverr and has no effect. A flag set and cleared in the same cycle
       stays set.
     - ``apb`` and ``marks`` runs
   * - 26
     - A core reset can cut a row
     - minor
     - rst_n falls after lane 2 has sent 5 beats of its 16-beat burst. Those
       beats have left, so the statement that no partial row is sent is false.
     - State that the row in flight is cut at the reset, and that no beat of
       it or of an earlier row is sent after the reset ends.
     - ``core_reset`` run, with a three-cycle rst_n pulse with bursts in
       flight
   * - 27
     - The bank column splits the lane's logic
     - serious
     - The banks stand in one column in the middle of the lane (x = 348 to
       1,051 um, y = 4 to 840 um), and no vertical signal layer is free over a
       bank. Nets and clock leaves between the flanks detour round the column,
       which placement does not see. The clk net reads 0.119 pF on placement
       wires and 0.300 pF on global routes, the worst path's skew 0.23 ns and
       0.72 ns, and 19 leaf nets reach 334 ps of slew at typ.
     - Stand two banks on the south edge (MX) and two on the north edge (R0),
       each pin edge facing one logic region between them. See the plan's
       Floorplan section.
     - Lane placement 4 and its tree, judged on placement wires and global
       routes by flow/aw_lane/judge.tcl (run record *Lane route 4*), and the
       lane's whole sign-off run on lane route 4, which passes setup, hold
       and clock slew (84 ps)
   * - 28
     - The die is 3.46:1 against about 4:1
     - serious
     - The lane's 1,400 um width came from the first die plan and its height
       from the measured area, so the die came to 5,800 x 1,678.32 um.
     - A 1,544 um lane at the same area gives a die of 6,376 x 1,553.58 um
       (4.10:1, 9.91 mm2).
     - The floorplan check, and the outline goals of the whole sign-off runs
       at both levels
   * - 29
     - The post-route ECO stage is off
     - serious
     - Its incremental detailed route stops with DRT-1010 on non-orthogonal
       kept wires where the router's own wires meet the banks' Metal2 pins off
       the track grid, and at an east port.
     - The stage runs by default and passes a clean lane through. The banks'
       2,752 Metal2 pin shapes lie on 164 different offsets from the track
       grid, so no bank placement puts them all on tracks. The patch path
       therefore keeps no wire: it drops every signal wire and routes the
       lane again in detail on the kept global routes.
     - ``make lane-eco`` on the rebuilt lane (nothing to mend), and a forced
       patch of 6 delay cells on a copy of it with no DRT-1010, 0 router
       violations, sign-off's timing and layout checks passing and setup
       at slow 7 ps below the unpatched lane's, and sign-off's DRC (main
       deck) and LVS passing on its GDS (run record *Lane ECO, patch path
       on the kept global routes*).
   * - 30
     - Hold misses at the fast corner
     - moderate
     - 15 lane endpoints reach -0.091 ns at fast in sign-off: scan hops in the
       line buffer and the lane sequencer, and the reset synchronizer's short
       paths.
     - The chains are stitched by location in one logic region, and hold is
       repaired at global route with a margin of 0.1 ns, which covers the
       fast corner's scaled wires.
     - The lane's whole sign-off run on lane route 4: hold +0.047 ns at
       fast, setup +0.269 ns, both modes (run record *Lane sign-off*)
   * - 31
     - The design's own bench is below the mutant bars at a release
     - serious
     - At a release only tb/aw_tb.sv counts. It catches 25 of 30 mutants at
       the top and 27 of 30 in the lane, so the top's release run fails.
     - Port-visible checks and a directed case for each survivor's function
       in the top-level testbench.
     - Mutant runs of the own bench at both levels, with the default draw
       and seed 7 (run record *Mutants by the design's own bench*): the lane
       27 of 30 at both, the top 28 of 30 at seed 7 and 25 of 30 at the
       default draw, whose five survivors change no port, also after a 1 ns
       core reset pulse was added. Open at the top.
   * - 32
     - Utilization of the top and cell count stay below the plan
     - minor
     - A full-width strip at 52% would be shorter than the coefficient
       memory, and the cell count is about 135,000 against about 81,000 at
       the only LANE_COLUMNS that gives 16 pixels a cycle.
     - Reported as measured, not padded or cut.
     - The floorplan check, which prints the top's utilization as an open
       miss under its row in the pending list, and the cell count, both
       listed as open items of sign-off
   * - 33
     - A column against one edge closes its bands
     - serious
     - With the column at the west edge, bands 0 and 1 open only to the east.
       A leaf from above bank 1_1 into band 1 at x = 170 um runs about
       1,257 um round the east end, against about 500 um in the centred
       column, and a band 0 to band 1 net 420 um apart runs about 1,240 um.
     - Rejected. The banks stand on the north and south edges instead.
     - Lane placement 4 and its tree judged at global route (run record
       *Lane route 4*)
   * - 34
     - A 1,520 um lane stops the top's grid script
     - serious
     - The step of 1,560 um gives a Metal4 strap pitch of 47.27 um (98.48
       sites), off the track grid.
     - The lane is 1,544 um wide, a step of 1,584 um (33 x 48 um).
     - The top's floorplan and grid stages on the new lane (top placement on
       the placed lane's views), and the top's IR drop in its whole sign-off
       run
   * - 35
     - North-edge banks leave little room for the north pins
     - moderate
     - Two banks take 1,405.66 um of a 1,510 um core, which leaves a gap of
       about 104 um, where only 13 of the 69 coefficient pins fit at 3.84 um.
     - The pins stand in the gap on every second Metal4 track (0.96 um),
       registered just below it, and the wider lane gives 128 um.
     - The lane floorplan stage (79 pins from x = 734.40 to 809.28 um) and
       the floorplan check's north-gap item
   * - 36
     - The top's placement and the bus plan keep the 1,400 um lane's places
     - moderate
     - The plan put raster in from y = 1,559.88 to 1,670.76 um, above the new
       die top at 1,553.58 um, the lanes at x = 40, 1,480, 2,920 and 4,360 um
       and the coefficient memory over a channel that has moved.
     - The Floorplan and Bus plan sections take the new places from the
       floorplan logs.
     - The top's floorplan stage on the new lane and the floorplan check
   * - 37
     - The frozen outline fails the new outline limits
     - moderate
     - The RTL freeze table gave 5,800 x 1,678.32 um, which is 3.46:1 against
       the specification's 3.8:1 to 4.2:1, and the open items kept the
       outline ratio as a miss.
     - The freeze table gives the new outline, and the outline ratio leaves
       the open items once a whole run passes it.
     - The outline goals of the whole sign-off runs
   * - 38
     - The top's utilization figures are from the old die
     - minor
     - The plan gave 2,134,944 um2 outside the lanes and 19.2%. The new
       outline gives 2,295,065 um2 and 17.8% at the floorplan.
     - The Floorplan section takes the new figures.
     - The top's floorplan stage and the floorplan check
   * - 39
     - The lane and clocking text does not match the scripts
     - minor
     - The plan hung each row of banks on one branch, where the tree stage
       now gives each bank its own, and put the lane's clk pin at the centre
       of the north edge, where it stands at x = 743.04 um in the gap. The
       gap is 128.05 um once the east bank snaps to the site grid.
     - Correct the three statements.
     - The lane's tree and floorplan stages
   * - 40
     - Two bank branches can share a clock tap past the fanout limit
     - minor
     - The tap list is taken once. A tap with 7 buffer loads is eligible, and
       two banks that both choose it leave it with 9 loads against the limit
       of 8.
     - Each branch adds a load to its tap's count, and a tap at 8 is skipped.
     - The lane's tree stage (one tap for each bank) and the fanout check of
       the lane's whole sign-off run
