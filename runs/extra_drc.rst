The kit's extra DRC rules
=========================

Both levels' sign-off configurations leave the kit's extra DRC rules out, as
a release does in a design of over 10,000 cells, because they run flat on
one core. Sign-off's DRC was therefore run once more on each level with them,
from copies of ``signoff/aw_lane.toml`` and ``signoff/aw_top.toml`` kept
outside the checkout, which set ``extra_rules = true`` and a ``patience`` of
2 (lane) and 4 (top) and differ in nothing else:

.. code-block:: text

   signoff run /var/cache/madura-aw/extra/cfg/aw_lane.toml --only drc -j 1 --out /var/cache/madura-aw/extra/aw_lane
   signoff run /var/cache/madura-aw/extra/cfg/aw_top.toml --only drc -j 1 --out /var/cache/madura-aw/extra/aw_top

Both ran side by side from the checkout of commit 8ea9700, on the GDS files
that ``make signoff`` had built from a clean checkout of commit a84b41d
(lane route 4 and top route 7).

Lane
----

The lane passes. The kit's maximal rule set (``sg13g2_maximal.drc``) took
3 hours 28 minutes at up to 5 GB and found no marker, and the main deck then
passed as in every sign-off run:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 12463.88 seconds
   PASS  drc          3 of 3 items passed, 13987 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck item reads "ran 862 KLayout rules", against 590 for the main deck
alone in the lane's whole run. Density was not checked, as in every sign-off
run.

Top
---

The top's run gave no verdict. It was still in the maximal rule set after
5 hours 8 minutes at about 4 GB, when this record was written, and its log
names no rule, so how far it had come is not known. An earlier run of the six
groups of extra rules on the top's first route was stopped after two hours
to free memory (`Top sign-off <top_signoff.rst>`__). The kit's extra
rules are therefore unchecked at the top, outside the lanes, whose own run
passes.
