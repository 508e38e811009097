Lane placement 1
================

This placement ran the lane's RTL of commit 4292edd through the lane flow as it
stood before commit d316976. It reached placement and global routing without
overflow, but setup failed by 1.935 ns at placement, while the worst path
between registers failed by only 0.482 ns. 3,768 scan-enable pins of flops
were among the failing endpoints. The run's logs were overwritten by the next
run before its lines were kept, so this record gives only its figures and the
script change that followed.

Cause
-----

The floorplan script swapped every flop for its scan twin and then connected
the SCE pin of every cell that had one to scan_en. The lane's 115 clock gates
(sg13g2_slgcp_1) have an SCE pin as well, so scan_en reached the clock
network, and the timer took it for a clock net. repair_design leaves clock
nets alone, so the scan_en net, which reaches the scan-enable pin of all 4,691
flops, was never buffered. The same loop also took the clock gates' test
enable away from the RTL, which drives it from scan_en or test_mode.

Fix
---

Only cells with a scan data pin (SCD), that is the flops, are now connected to
scan_en. The clock gates keep the test enable that the RTL gives them. The
change in ``flow/aw_lane/floorplan.tcl`` (commit d316976):

.. code-block:: tcl

   # before
   set enable [$inst findITerm SCE]
   if {$enable ne "NULL"} {
     $enable connect $scan_enable

   # after
   if {[$inst findITerm SCD] ne "NULL"} {
     [$inst findITerm SCE] connect $scan_enable

The report stage now also prints the worst slack between registers, so a
fault on a port or control net no longer hides the state of the logic.

Before and after
----------------

==========================================  ===================  ==================
Figure                                      Placement 1          Placement 2
==========================================  ===================  ==================
Setup WNS, placement parasitics             -1.935 ns            -0.649 ns
Setup WNS between registers                 -0.482 ns            -0.649 ns
Failing endpoints                           3,768 scan enables   106 in all
Global-route overflow                       0                    0
==========================================  ===================  ==================

The RTL was the same in both runs. The worst path between registers came out
0.167 ns worse in placement 2, and that run's record takes it up.

Not checked
-----------

Hold was not timed, and no clock tree, detailed routing or DRC was run. The
area and TNS of this run were not kept.
