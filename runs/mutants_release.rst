Mutants by the design's own bench
=================================

At a release the mutant check counts only the design's own testbench,
``aw_tb`` with the cases in ``tests/cases``. The extra benches of both levels
(``aw_inner_tb`` at the top, ``aw_lane_tb`` at the lane) are left out. Before
this pass the own bench caught 25 of 30 mutants at ``aw_top``, one short of
the bar of 26, so a release would fail the top's mutant check.

The command refuses a release with ``--only``:

.. code-block:: text

   SIGNOFF ERROR: a release runs every check: drop --only

The mutant check was therefore run from copies of ``signoff/aw_top.toml`` and
``signoff/aw_lane.toml`` without their ``[[extra_bench]]`` tables, kept
outside the checkout, with the default draw and with seed 7:

.. code-block:: text

   signoff run /var/cache/madura-aw/mut/cfg/aw_top.toml --only mutants -j 4 --out /var/cache/madura-aw/mut/top2_s0
   signoff run /var/cache/madura-aw/mut/cfg/aw_top.toml --only mutants -j 4 --seed 7 --out /var/cache/madura-aw/mut/top2_s7
   signoff run /var/cache/madura-aw/mut/cfg/aw_lane.toml --only mutants -j 4 --out /var/cache/madura-aw/mut/lane2_s0
   signoff run /var/cache/madura-aw/mut/cfg/aw_lane.toml --only mutants -j 4 --seed 7 --out /var/cache/madura-aw/mut/lane2_s7

The same four runs were made before the bench changes, for the figures on the
left.

Results
-------

The bars are 26 of 30 over all modules and 14 of 20 in control logic.

=========  =======  ================  ================  =======
Level      Draw     Before            After             Bars
=========  =======  ================  ================  =======
aw_top     default  25 of 30, 20/20   25 of 30, 20/20   missed
aw_top     seed 7   26 of 30, 18/20   28 of 30, 18/20   met
aw_lane    default  27 of 30, 20/20   27 of 30, 20/20   met
aw_lane    seed 7   25 of 30, 17/20   27 of 30, 17/20   met
=========  =======  ================  ================  =======

.. code-block:: text

   aw_top default   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   aw_top seed 7    pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   aw_lane default  pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   aw_lane seed 7   pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)

The top's default draw still misses the bar by one mutant. Its five survivors
change no port in any run that the specification allows, so no test at the
ports can catch them (see below). A release of the top therefore fails its
mutant check with this RTL, and the RTL was not changed for it.

Bench changes
-------------

Each change answers a survivor of the first runs and was first tried against
that mutant alone. A mutant is named by its level, its seed and the number that
the command gave it.

==========  ============  ==========================================================
Mutant      Run           Change
==========  ============  ==========================================================
top 7, 19   core_reset    ``wout_sof`` must be 0 in every cycle without a beat, and
                          ``rin_ready``, ``mark_ready``, ``wout_valid`` and
                          ``wout_sof`` must read 0 within 0.5 ns of ``rst_n``
                          falling. The run also drops ``rst_n`` between two edges
                          while a field's first warped beat is on the port. The
                          mutant leaves ``u_egress.wout_sof`` without reset.
top 7, 20   marks         Sets 23, 24, 26 and 27 give sums of 2^31 - 2, 2^31,
                          -2^31 + 1 and -2^31 - 1 on each axis, one step inside
                          and beyond each end of sat32. The mutant inverts bit 27
                          of the lower limit in ``u_mac_y``.
lane 7, 28  fields        A last field of 256 rows, so that the row forward
                          differences run long enough for a low-bit error to reach
                          the displacement. The mutant holds bit 20 of
                          ``b0_third`` at 1.
lane 7, 2   halo          Fields 9 and 10 put E one unit above a sixteenth-pixel
                          step near the end of a lane's row (dx in lanes 0 and 3,
                          dy in lanes 1 and 2), with busy low bits in the
                          differences. The mutant drops a carry of the x
                          evaluator's first difference.
==========  ============  ==========================================================

The cases are written by ``tests/cases/gen_cases.py``. The long field and
fields 9 and 10 use their own random generators, and the boundary sets replace
four sets that are never streamed, so every other field of the three cases is
unchanged. The eight runs now take 1,161 us of simulated
time together.

Survivors
---------

Top, default draw:

- 9: the clock of one output row buffer register (lane 2, slot 1, group 0)
  is inverted. The register loads the same dose half a cycle early. A slot is
  read at least four cycles after it is written, so no port sees it.
- 18: lane 1's read-data register of bank 3 loads in every cycle. The bank
  holds its read data between reads, so the register holds the same word. It
  differs only after a core reset that cuts a read, and that word is never
  used.
- 21: lane 1's reset synchronizer asserts at the next edge instead of at
  once. At that edge every lane input already comes from reset registers, and
  what lane 1 then loads is reloaded before use. The lane port bench sees it at
  the lane's ports.
- 24: the coefficient memory also reads on a write. Every reader takes the
  read data register exactly one cycle after its own read, before a later
  write can change it.
- 30: lane 3 writes its even-row banks in every station cycle. The extra
  writes go to the row 26 rows back, which production never reads, to words of
  the current row that its own beats overwrite before any read, or to word 17
  of lane 3's rows, beyond column 1,023, which the window never reads.

Top, seed 7:

- 13: lane 3's row program ends at step 44 instead of 36. Steps 37 to 44
  decode to nothing, so a row's coefficients are ready 8 cycles later, still
  long before production takes them 64 cycles after the row before.
- 27: lane 3's clock gates ignore ``test_mode``. It shows only with
  ``test_mode`` at 1, which the configuration's ``[[inserted]]`` table holds at
  0 and the bench never drives.
- 100 (control): the APB bridge's settle counter is not reset. After an APB
  reset the bridge waits up to four ``apb_clk`` cycles longer, or less after a
  reset during its settling, before it starts an access. No access is refused or answered wrongly, and the specification
  gives no bound on the wait.
- 102 (control): lane 3's slot 0, group 3 register also loads on the writes of
  groups 0 to 2. Its own write follows within the same beat, before the slot is
  read.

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
  in the top's survivor 21.
- 110 (control): bit 11 of ``row_index`` stuck at 0. Only a field of more than
  2,048 rows reaches it. Such a field takes about 1.1 ms of simulated time, so
  no run has one.

Other checks
------------

With the changed bench, ``signoff run signoff/aw_top.toml --only
lock,design,bench,coverage`` and the same for ``signoff/aw_lane.toml`` pass:
bench 12 of 12 and 11 of 11 items, coverage 99.1% of lines and 98.7% of
branches at the top and 100% and 99.5% at the lane, by the own bench alone.
``--only gatesim`` passes 16 of 16 items at both levels, on the netlists then
in the build folders.

Not run
-------

No whole run with ``--release`` was made, and only seed 7 was run besides the
default draw. The bench still has no field longer than 256 rows, drives
``test_mode`` and ``scan_en`` only at 0, and puts no bound on an APB access's
wait after an APB reset.
