Top route 7
===========

Sign-off's antenna check and the flow's ``check_antennas`` both passed top
route 6. The kit's antenna deck also counts a net's diode for every layer as
soon as any layer joins it, so a gate whose driver is reached only through a
high metal is never flagged. A copy of that deck that counts the diode only
from the layer that joins it was run on the merged GDS of top route 6, which
``make handoff`` wrote from ``make signoff`` at commit e22b76e (KLayout, 35
minutes, 4.1 GB):

.. code-block:: text

   Ant.b_Metal3     at (3193.275,1401.585) um, cumulative ratio 228.3
   Ant.b_Metal4     at (3193.275,1401.585) um, cumulative ratio 230.3
   ... Metal5, TopMetal1 and TopMetal2 alike, and the same for the gate's
   second finger at (3193.275,1403.61): 10 markers on one net

The gate lies inside the coefficient memory, on its address pin
``A_ADDR[5]`` (net ``net7634``), whose driver the net reaches only through
Metal5. OpenROAD reads the same net well below the limit:

.. code-block:: text

   check_antennas -verbose -net net7634
   Layer: Metal4
     Cumulative area ratio:  159.72
     Required ratio:  200.00 (Cumulative area)

The difference of 70.6 is the memory's own share. The SRAM's LEF gives the
pin 13.93 um2 of Metal2 inside the macro on a gate of 0.201 um2
(``ANTENNAMAXAREACAR 70.245955 LAYER Metal2``), and OpenROAD's checker leaves
that out. The memories' address inputs carry up to 70 of their own, their
control inputs up to 22 and their data and mask inputs under 10. With the
stage's ratio margin of 20, a net outside the memory could thus reach 160
and still pass, while the deck counts 230.

Fix
---

A larger margin does not help. ``repair_antennas -ratio_margin 40`` on top
route 6's routed database found no violation at all, since the margin does not
reach this net's cumulative ratio. The top's route stage
(``flow/aw_top/route.tcl``) now puts a diode beside every memory input that
logic drives, as it already did beside each lane input and each gate that a
lane drives, before global routing. Tie nets are left out. Each memory input
thus reaches a diode through the lowest metal next to its pin, whatever layer
reaches the driver.

The check itself is ``make antenna-check`` (``scripts/antenna_strict.py``). It
writes the deck from the kit's at run time, stops if the kit's deck no longer
matches the three edits, and fails on any marker or on a missing or unparsed
report. ``make antenna-selftest`` runs it on three small layouts. It passes a
gate with a small plate, and it fails a gate with a 416 um2 Metal1 plate and
no diode, and the same plate with a diode that only Metal2 joins. The kit's
own deck passes that last layout with no marker. The selftest's first run
failed, because KLayout wrote its report to a relative path from the deck's
folder. The script now passes absolute paths.

Results
-------

The route stage ran again in the main build on the placement, tree and lane
views of top route 6, which stay unchanged. It placed 1,201 diodes against
911, so 290 are new, and took 22 minutes.

=====================================  ==================  ==================
Flow's figure                          Top route 6         Top route 7
=====================================  ==================  ==================
Diodes before global routing           911                 1,201
Global route overflow                  0                   0
Setup at slow, test ports held         +0.581 ns           +0.641 ns
Hold at slow, test ports held          +0.166 ns           +0.200 ns
Hold at fast, test ports held          +0.036 ns           +0.072 ns
Own cells, area without fill           14,655, 225,016     14,999, 227,156
                                       um2                 um2
Utilization outside the lanes          21.1%               21.2%
Router violations                      0                   0
Antenna violations (OpenROAD)          0 nets              0 nets
Electrical report entries              2 (flow's 1.0 ns)   0
Antenna check, merged GDS              10 markers, 1 net   0 markers
=====================================  ==================  ==================

.. code-block:: text

   antenna check: the deck finished in 35.0 minutes
   antenna check: 31 rules, 0 markers
   ANTENNA CHECK PASS

Clock arrivals at the slow corner, midpoint, on the extracted wires:

==============================  =====  =====  =====
Pins                            Min    Mean   Max
==============================  =====  =====  =====
Top registers (1,243)           4.305  4.471  4.601
Top port registers (200)        4.329  4.389  4.509
Memory clock pins (3)           4.033  4.068  4.118
Lane clock pins (4)             2.496  2.568  2.596
==============================  =====  =====  =====

.. image:: aw_top_route_7.png
   :width: 600
   :alt: Routed top level, the four lanes in a row below the strip of memories and logic

The lane is unchanged, and the check found no marker in the four lanes of
either merged GDS. The lane's banks carry up to 82 of their own, and its
route stage repairs with a ratio margin of 40, so a bank net could pass the
flow at up to 120 outside the bank and still exceed 200 on the deck's count.
No lane net does in lane route 4, but the lane's route stage has no diodes at
the bank inputs, so only the antenna check on the merged GDS would show such
a net after a change to the lane. Sign-off's figures for top route 7 come from
``make signoff`` on a clean checkout (see *Top sign-off*).
