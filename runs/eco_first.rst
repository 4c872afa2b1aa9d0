First ECO on a routed base
==========================

The ECO stage (``flow/eco_cone.tcl``, ``eco.tcl``, ``eco_route.tcl`` and
``eco_finish.tcl`` of commit 9d5310b) was run by hand on the final database
of the second routed block (flow of commit 9a78d15), before the base was
signed off, to prove the stage. It is not the delivered ECO, which goes on
the signed-off base.

What the ECO changed
--------------------

The patched RTL synthesized in 1.5 minutes. Its netlist holds six registers
that the base lacks (``u_cost.best_bits[5:0]``) and one register whose
number differs (``_132825_`` against the base's ``_134529_``), which the cone
script pairs. The cones of the six new registers and of the winner gate's
enable hold 107 cells back to registers of the base.

=====================================  ===========================================
Item                                   Figure
=====================================  ===========================================
Cells added                            113 (107 of the cones, 6 scan flops)
Cells removed                          43, the old take condition, which drove
                                       only the winner gate's enable
Cells moved or resized in the base     0 (the base was locked around legalization)
Largest move of a new cell             2.3 um from its start at its neighbours' mean
Fill freed and refilled                17,243 cells in (13.7, 10.6) to (88.2, 66.4) um
Nets routed again                      166 (165 changed, 1 for a pin without access)
Router violations at the end           0
Compare slack at SS, flow extraction   104.2 ps before (``runs/eco_ready.rst``),
                                       179.6 ps after, from ``u_cost.bits_q[6]``
Worst hold slack at FF                 +4.7 ps, as before
=====================================  ===========================================

The new flops went onto two of the winner gate's four leaves and into the
chain beside the nearest winner flop, one after another.

``signoff run --only design,frozen,equiv,structure`` on the result:
``equiv`` and ``structure`` passed, and ``frozen`` failed where the
configuration had no exceptions yet::

   fail clock_tree: 6 changes: u_cost.best_bits[0]$_DFF_P_ (added), ...
   fail placement: 43 changes: _133834_ (removed), ...

Fill is not counted by ``frozen``: a test that removed and refilled 494
fill cells gave no change.

The incremental route
---------------------

The detailed router computed pin access for the 4,255 pins of the changed
nets only. In the first round its repair then reached a scan enable net far
from the ECO (``net8115``) and stopped::

   [ERROR DRT-1231] Pin u_residual.fixed_q\[68\]$_DFF_P_/SE does not have access point

``flow/eco_route.tcl`` therefore routes in rounds, each in an OpenROAD
session of its own whose log it reads. It takes the wire off each such net
and starts the next round. The second round routed clean. The two rounds
took 8 and 15 minutes on eight threads and 16 GB; the whole stage took about
35 minutes.

The post-route stage of the base flow reroutes every net once any miss is
left. An earlier attempt at an incremental route there ended with 2.7
million markers, and was then put down to missing guides. That does not
hold: the routed database of the second block carries guides for 86,772 of
its 87,068 nets, as read back. That attempt ran ``detailed_placement`` with
no cell locked and refilled the whole block, so cells of the base could
move under their wires. The ECO stage locks every cell of the base around
legalization, takes the wires off only the changed nets, and routes
incrementally without a marker. The base's post-route stage still reroutes
every net.

Not run
-------

The whole sign-off of this ECO database, the scan simulation and the clock
and readiness checks on it were not run; they are run on the delivered ECO.
