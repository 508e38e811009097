Top sign-off
============

The sign-off command was started on the routed top of `Top route
<top_route.rst>`__ with ``signoff/aw_top.toml`` and 4 jobs. It had not
finished in this pass, so its verdict, timing with sign-off's parasitics,
IR drop, DRC and LVS are not known. The misses known from the flow are in
``signoff/pending``.

The function checks were run on their own with the same configuration, and
their results stand:

================  ======  ================================================
Check             Result  Figures
================  ======  ================================================
lock, design      pass    
bench             pass    12 of 12 items, 8 runs, 16.00 pixels a cycle,
                          847 cycles of latency on every lane, spread 0
coverage          pass    lines 99.1%, branches 98.7%
mutants           open    25 of 30 caught (83%, at least 85%), control
                          mutants 20 of 20
================  ======  ================================================

The sign-off tool's own line for the mutants:

.. code-block:: text

   83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The five survivors were each shown to change no port: with every mutant the
port traces equal the unmutated design's in all eight runs and under short
rst_n pulses in mid-stream. The reasons are given per mutant in
``signoff/pending``. The twenty-fifth mutant was caught by a field whose
coefficients sit on a 1/16 pixel step, written over the fit through APB,
which raised the figure from 24 of 30 (80%).

Not checked
-----------

Setup and hold with sign-off's parasitics, port budgets, slew, capacitance,
fanout, the grid, static IR drop, DRC and LVS of the top are not finished in
this pass.
