Lane region trial
=================

Left to itself, global placement puts the lane's output row buffer
(``u_row_out``) along the west edge, as the picture in `Lane placement 2
<lane_placement_2.rst>`__ shows. The egress insertion that reads it sits in the
station at the east edge, so its 64-bit beats cross the whole lane. This trial
repeated placement 2 with one change: a placement region that guided
``u_row_out`` to the east side of the lane.

The trial's logs were not kept, because its build folder was reused, so this
record gives only the figures that its summary printed.

Result
------

The region made routing and timing worse. Global routing overflowed 137
times, and setup with global-route parasitics fell to -7.08 ns.

==========================================  ====================  ==================
Figure                                      Placement 2,          Region trial
                                            unguided
==========================================  ====================  ==================
Global-route overflow                       0                     137
Setup WNS, global-route parasitics          -2.130 ns             -7.08 ns
==========================================  ====================  ==================

Where the overflow lay was not recorded, so the cause was not traced further.
Placement stays unguided, and the lane's flow sets no region. The wires from
the buffer to the east edge are left to the flow's repair, and the path
through them is timed like any other.

Not checked
-----------

Only one region shape and size was tried. Its placement-parasitic figures,
area and the unit of the worst path were not kept. Hold, clock trees and
detailed routing were not run.
