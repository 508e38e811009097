Top band trial
==============

The coefficient memory hangs from the north edge of the top with its pins on
its lower edge. Between that edge and the lanes lies a band of cell rows,
which holds the memory's pin access and every net that passes beneath it. The
first plan gave the band about 61 um (16 rows). This trial placed the top with
16, 24 and 32 rows. The runs with 24 and 32 rows used one netlist and one set
of views of the placed lane.

16 rows
-------

Global routing overflowed 1,232 times, and nets detoured through the channels
between the lanes and through the south margin. Setup with global-route
parasitics was -11.3 ns. The logs of this run were overwritten by the runs
that followed, so no lines of it are kept.

24 and 32 rows
--------------

Both ran from a copy of the floorplan script with only the band's row count
changed (``set band_rows``). The flow's summary for 24 rows:

.. code-block:: text

   die: 5800.00 x 1621.62 um
   own cells: 11199 (1339 scan flops), 172918 um2; memories 249079 um2
   utilization outside the lanes: 21.6% of 1954260 um2
   setup WNS, placement parasitics: -0.111 ns
   setup TNS, placement parasitics: -1.855 ns
   setup WNS, global-route parasitics: -1.949 ns
   setup TNS, global-route parasitics: -27.397 ns
   global route: usage 13.47%, overflow 0 (horizontal 0, vertical 0)

and for 32 rows:

.. code-block:: text

   die: 5800.00 x 1651.86 um
   own cells: 11141 (1339 scan flops), 172203 um2; memories 249079 um2
   utilization outside the lanes: 19.8% of 2129652 um2
   setup WNS, placement parasitics: -0.793 ns
   setup TNS, placement parasitics: -19.553 ns
   setup WNS, global-route parasitics: -0.474 ns
   setup TNS, global-route parasitics: -10.207 ns
   global route: usage 11.54%, overflow 0 (horizontal 0, vertical 0)

These runs timed scan_en and test_mode free, as the flow does, so their setup
figures include the test-port paths.

Decision
--------

==========================================  ==============  ==============  ==============
Figure                                      16 rows         24 rows         32 rows
==========================================  ==============  ==============  ==============
Band height                                 60.48 um        90.72 um        120.96 um
Die height                                  not kept        1,621.62 um     1,651.86 um
Global-route overflow                       1,232           0               0
Setup WNS, global-route parasitics          -11.3 ns        -1.949 ns       -0.474 ns
Setup TNS, global-route parasitics          not kept        -27.397 ns      -10.207 ns
Utilization outside the lanes               not kept        21.6%           19.8%
==========================================  ==============  ==============  ==============

At 16 rows the band is too narrow for the nets under the memory. At 24 rows
they route, but the timing at global route is 1.5 ns worse than at 32 rows.
The band is therefore 32 rows (121 um), set in ``flow/aw_top/floorplan.tcl``.
It costs 30.24 um of die height against 24 rows and lowers the top's
utilization from 21.6% to 19.8%.

Not checked
-----------

No band between 24 and 32 rows, or above 32, was tried. The nets that
overflowed at 16 rows were not listed. The trial rests on the abstract of the
placed lane, so its timing figures are estimates. Hold, clock trees and
detailed routing were not run.
