Mutants by the design's own bench
=================================

At a release the mutant check counts only the design's own testbench,
``aw_tb`` with the cases in ``tests/cases``. The extra benches of both levels
(``aw_inner_tb`` at the top, ``aw_lane_tb`` at the lane) are left out. Before
this pass the own bench caught 25 of 30 mutants at ``aw_top`` with the
default draw, one short of the bar of 26, so a release would fail the top's
mutant check. This pass looked again at each survivor of that draw for a
legal stimulus that shows it at the ports.

The command refuses a release with ``--only``:

.. code-block:: text

   SIGNOFF ERROR: a release runs every check: drop --only

The mutant check was therefore run from copies of ``signoff/aw_top.toml`` and
``signoff/aw_lane.toml`` without their ``[[extra_bench]]`` tables, kept
outside the checkout, with the default draw and with seed 7:

.. code-block:: text

   signoff run /var/cache/madura-aw/mut/cfg/aw_top.toml --only mutants -j 2 --out /var/cache/madura-aw/mut/top_s0
   signoff run /var/cache/madura-aw/mut/cfg/aw_top.toml --only mutants -j 2 --seed 7 --out /var/cache/madura-aw/mut/top_s7
   signoff run /var/cache/madura-aw/mut/cfg/aw_lane.toml --only mutants -j 2 --out /var/cache/madura-aw/mut/lane_s0
   signoff run /var/cache/madura-aw/mut/cfg/aw_lane.toml --only mutants -j 2 --seed 7 --out /var/cache/madura-aw/mut/lane_s7

The figures on the left are those of the previous bench. The top's default
draw was run again with that bench at the start of this pass
(``--out /var/cache/madura-aw/mut/top_before_s0``) and gave the same 25 of 30.

Results
-------

The bars are 26 of 30 over all modules and 14 of 20 in control logic. Each
cell gives all modules, then control logic.

=========  =======  ================  ================  =======
Level      Draw     Before            After             Bars
=========  =======  ================  ================  =======
aw_top     default  25 of 30, 20/20   25 of 30, 20/20   missed
aw_top     seed 7   28 of 30, 18/20   28 of 30, 18/20   met
aw_lane    default  27 of 30, 20/20   27 of 30, 20/20   met
aw_lane    seed 7   27 of 30, 17/20   27 of 30, 17/20   met
=========  =======  ================  ================  =======

.. code-block:: text

   aw_top default   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   aw_top seed 7    pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
                    pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   aw_lane default  pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
                    pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   aw_lane seed 7   pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
                    pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The top's default draw still misses the bar by one mutant, with the same five
survivors. None of the five changes a port in any run that the specification
allows (see Survivors), so no test at the ports can catch them. A release of
the top therefore still fails its mutant check with this RTL, and the RTL was
not changed for it. Every other level and draw also keeps the survivors that
it had.

Bench changes
-------------

Each change answers a survivor and was first tried against that mutant alone.
A mutant is named by its level, its draw and the number that the command gave
it. The first four rows are from the previous pass.

===============  ============  ==========================================================
Mutant           Run           Change
===============  ============  ==========================================================
top 7, 19        core_reset    ``wout_sof`` must be 0 in every cycle without a beat, and
                               ``rin_ready``, ``mark_ready``, ``wout_valid`` and
                               ``wout_sof`` must read 0 within 0.5 ns of ``rst_n``
                               falling. The run also drops ``rst_n`` between two edges
                               while a field's first warped beat is on the port. The
                               mutant leaves ``u_egress.wout_sof`` without reset.
top 7, 20        marks         Sets 23, 24, 26 and 27 give sums of 2^31 - 2, 2^31,
                               -2^31 + 1 and -2^31 - 1 on each axis, one step inside
                               and beyond each end of sat32. The mutant inverts bit 27
                               of the lower limit in ``u_mac_y``.
lane 7, 28       fields        A last field of 256 rows, so that the row forward
                               differences run long enough for a low-bit error to reach
                               the displacement. The mutant holds bit 20 of
                               ``b0_third`` at 1.
lane 7, 2        halo          Fields 9 and 10 put E one unit above a sixteenth-pixel
                               step near the end of a lane's row (dx in lanes 0 and 3,
                               dy in lanes 1 and 2), with busy low bits in the
                               differences. The mutant drops a carry of the x
                               evaluator's first difference.
top default, 21  core_reset    A 1 ns ``rst_n`` pulse that falls and rises between two
                               edges of both clocks, while lane 1 produces row 5 and
                               reads its banks. The bench and the internal checks now
                               take a core reset from the fall of ``rst_n``, so the
                               pulse counts as a reset, and the run streams field 0 a
                               fifth time after it. A write whose setup phase is on the
                               first ``apb_clk`` edge after the pulse must complete with
                               ``apb_pslverr`` and leave its word unchanged. The pulse
                               does not catch mutant 21 (see Survivors).
===============  ============  ==========================================================

The cases of the first four rows are written by ``tests/cases/gen_cases.py``.
The long field and fields 9 and 10 use their own random generators, and the
boundary sets replace four sets that are never streamed, so every other field
of the three cases is unchanged.

The specification gives ``rst_n`` asynchronous assertion and no minimum
width, so the pulse is legal. Against a copy of the RTL whose APB copy of the
core reset asserts at the next ``apb_clk`` edge, the new write completes
without ``apb_pslverr`` and changes its word, which no run caught before. A
copy whose core reset synchronizer asserts at the next edge fails already in
the older resets of the run.

The pulse adds 13 us to the ``core_reset`` run (90 us to 103 us), so the
eight runs now take 1,174 us of simulated time together. The extra benches'
``core_reset`` runs grow by the same amount.

Hand runs
---------

Each idea was tried against a copy of the RTL, outside the checkout, with the
mutant's edit, built with Verilator as in ``tb/README`` and run through all
eight runs of the bench. Where the mutant sits in one lane, the copy put the
edit into that lane alone (21, 30) or into every lane (9, 18), which can only
make it easier to catch. Every run passed on every copy.

=======  =================================================  ==============================
Mutant   Stimulus tried                                     Result
=======  =================================================  ==============================
21       the 1 ns ``rst_n`` pulse while lane 1 produces     8 of 8 pass. In every reset
         row 5, and the three older core resets of the      lane 1 stays out of reset until
         run                                                the next edge, and in the older
                                                            three its ``e_wout_valid`` is
                                                            still 1 0.3 ns after the fall.
18       the same pulse, which falls while lane 1 reads     8 of 8 pass
         all four banks, and the core reset during a fit,
         which does too
30       every run, which covers gap-free, bubbled, paused  8 of 8 pass
         and held raster, back-to-back fields and virtual
         rows
24       every run, which covers APB reads of the           8 of 8 pass
         coefficient memory during fits and broadcasts
9        every run                                          8 of 8 pass
=======  =================================================  ==============================

A copy of the bench that also watched the unchanged design's internal
signals gave the margins quoted below for survivors 9, 13 and 30.

Survivors
---------

Top, default draw:

- 9: the clock of one output row buffer register (lane 2, slot 1, group 0)
  is inverted at its clock gate. The register then loads at the falling edge
  the same dose that it would load at the next rising edge. The ring has 13
  slots, so the first group of a row's beat 13 goes into the slot of its beat
  0, and it does so one cycle after the egress has read beat 0. No write came
  closer to a read of its slot in the eight runs, so a write half a cycle
  early still follows the read.
- 18: lane 1's read-data register of bank 3 loads in every cycle. The bank
  holds its read data between reads, so the register differs only after a
  core reset that falls between a read and its read-data register. The pixel
  selector clears every pixel of a bank that was not read for that group, so
  after the reset the register is used only once the next read has reloaded
  it. The run's resets do cut lane 1's reads, and nothing changes at the
  ports.
- 21: lane 1's reset synchronizer asserts at the next edge instead of at
  once. The lanes take their reset from the top's core reset synchronizer,
  which holds it low until two edges after ``rst_n`` rises, so even a pulse
  shorter than a cycle reaches lane 1 at the next edge. Lane 1 is therefore
  reset one edge late and never keeps its state. What it loads at that edge
  (a bank write, its station and coefficient registers, one output row buffer
  group) is overwritten before it is read, and its ``e_wout_valid`` reaches no
  register before the next station, which is already in reset. The lane port
  bench sees it at the lane's ports.
- 24: the coefficient memory also reads on a write. Every reader (the APB
  bridge, the broadcast and the row-count read) takes the read data register
  exactly one cycle after its own read, before a later write can change it.
- 30: lane 3 writes the banks of its current row parity in every cycle, not
  only for its 17 beats, with whatever its ingress station holds. The extra
  writes go to word 17 of the current row, beyond column 1,023, which the
  window never reads, to words of the current row that its own beats
  overwrite later, or to the slot two rows ahead, which holds the row 26 rows
  back. Lane 3 produces output row r, which reads rows r - 12 to r + 12, while
  input row r + 13 arrives. Its last read meets beats 0 and 1 of row r + 14 at
  the earliest, whose extra writes go to word 17 of row r + 14 and to the
  first words of row r - 12, while that read takes words 32 and up. A row
  takes at least 64 cycles and a virtual row exactly 64, so no stimulus brings
  the writes sooner. In the eight runs the nearest extra write came 28 cycles
  after the last read of its address.

Top, seed 7:

- 13: lane 3's row program ends at step 44 instead of 36, so a row's
  coefficients are ready 8 cycles later. The tightest case is a field's first
  row after back-to-back fields, where they are ready 28 cycles before
  production starts the row in the eight runs (40 for the other rows), so 20
  cycles are left with the mutant.
- 27: lane 3's clock gates ignore ``test_mode``. It shows only with
  ``test_mode`` at 1, which the configuration's ``[[inserted]]`` table holds at
  0 and the bench never drives.
- 100 (control): the APB bridge's settle counter is not reset. After an APB
  reset the bridge waits up to four ``apb_clk`` cycles longer, or less after a
  reset during its settling, before it starts an access. The shorter wait
  comes only after a reset during the settling, by which time the acknowledge
  of the abandoned request has already been seen low, so no old acknowledge
  completes a new access. No access is refused or answered wrongly, and the
  specification gives no bound on the wait.
- 102 (control): lane 3's slot 0, group 3 register also loads on the writes of
  groups 0 to 2. Its own write follows within the same beat, and the first of
  those writes comes at least one cycle after the slot's previous beat was
  read, as for the top's survivor 9 of the default draw.

Lane, default draw:

- 3: ``egress_start`` no longer waits for ``start`` to be low. A row never
  starts while the one before it is in production, which the RTL's own
  assertion checks.
- 5: coefficient word 4 counts as received at once. Words come in order, and
  word 10 arrives after it in every broadcast, so the pending set completes in
  the same cycle.
- 21: ``e_wout_sof`` is not reset. The next station and the top's port
  register take it only with ``e_wout_valid``, which is reset. The lane port
  bench sees it at the lane's ports.

Lane, seed 7:

- 6: the row program's adder registers load on every step, also on steps that
  load nothing. Every destination takes the sum of its own step.
- 9: the y axis's ``b3`` register loads half a cycle early. It is loaded at
  step 4 and read no sooner than step 15.
- 29: bit 1 of ``field_last`` toggles on every beat. A row has 64 beats, so
  the value is right at each row's last beat, the only time that it is
  compared.
- 99 (control): slot 12, group 0 of the output row buffer also loads while no
  dose is valid. The next valid dose overwrites it before the slot is read.
- 106 (control): the lane's reset synchronizer asserts at the next edge, as
  in the top's survivor 21. The 1 ns pulse does not catch it, for the same
  reason.
- 110 (control): bit 11 of ``row_index`` stuck at 0. Only a field of more than
  2,048 rows reaches it. Such a field takes about 1.1 ms of simulated time, so
  no run has one.

Other checks
------------

With the changed bench, ``signoff run signoff/aw_top.toml --only
lock,design,bench,coverage`` and the same for ``signoff/aw_lane.toml`` pass
(``--out /var/cache/madura-aw/mut/top_bench`` and ``lane_bench``): bench 12 of
12 and 11 of 11 items, coverage 99.1% of lines and 98.7% of branches at the
top and 100% and 99.5% at the lane, by the own bench alone, as before. The
extra benches ``aw_inner_tb`` (``core_reset`` and ``apb``) and ``aw_lane_tb``
(``core_reset +reset_at=first_beat``) also pass with the new pulse, run by
hand. Gate-level simulation was not run again.

Not run
-------

No whole run with ``--release`` was made, and only seed 7 was run besides the
default draw. The bench still has no field longer than 256 rows, drives
``test_mode`` and ``scan_en`` only at 0, and puts no bound on an APB access's
wait after an APB reset. The top's default draw stays one mutant short of
its bar.
