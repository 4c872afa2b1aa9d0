ECO revision on the fourth block
================================

``make eco`` on eight threads in the checkout of the fourth block (commit
9931a8e, whose ECO stage is that of 9d5310b), on the fourth block's final
database as it came out of the post-route stage, before the post-route
clock fix. It took 18.4 minutes: synthesis of the patched copy, the cones,
the edits and legalization, one round of incremental detailed route (9.4
minutes, 17 GB, no pin without access this time), extraction and GDS.

``signoff run signoff/rusizi_bpr_eco.toml`` (commit 75f97de, with the
frozen exceptions of this run) gave 29 checks passed and failed only
``record``, as ``runs/signoff.csv`` had no row for the revision yet. The run
with ``--record`` (commit 91b4878) gave
``SIGNOFF PASS rusizi_bpr_eco: 29 passed`` and wrote the row::

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        4 of 4 items passed  (eco_instances 113, at most 400)

Figures
-------

====================================  =====================  =====================
Figure (sign-off, SS unless named)    Base, fourth block     ECO revision
====================================  =====================  =====================
Cells added / removed / moved         -                      113 / 43 / 0
Cells resized                         -                      0
Nets rerouted (sign-off)              -                      245 (165 by the stage)
Setup slack, func                     +22.2 ps               +22.2 ps
Hold slack, FF                        +3.9 ps                +3.9 ps
Compare-and-select slack (eco-ready)  289.8 ps               165.8 ps, from
                                                             ``u_cost.bits_q[6]``
Port skew, core_clk                   30.1 ps                29.8 ps
Static drop VDD / VSS (estimate)      1.05% / 0.86%          1.05% / 0.86%
Power (estimate)                      120.30 mW              120.30 mW
Logic cells (sign-off)                74,803                 74,018
DRC, LVS, router markers              0                      0
====================================  =====================  =====================

The new flops joined two of the winner gate's four leaves and the scan chains
1 and 2 beside the nearest winner flops: the scan shift simulation of the ECO
database passed on all nine chains, with chain 1 at 1,249 flops and chain 2
at 1,253. The winner leaves stayed within 22.1 ps with five more sinks, and
the scan wire through the winner flops is 4.7% over location order
(``make eco-ready`` on the ECO database). The ECO's compare path is 124 ps
slower than the base's, and keeps 165.8 ps, over the 126 ps that the
specification reserves.

Open
----

The ECO database inherits the base's clock tree, so the own clock check fails
on it as on the base (three pins at 62.6 to 65.7 ps at SS); the ECO stage may
not change the tree. The ECO must be run again on the base after its
post-route clock fix, which this session did not do.
