Own checks on bad inputs
========================

Each check that the project writes was run once on an input that it must
reject.

Step turnaround
---------------

``scripts/turnaround.sh`` with a limit below the measured figure::

   $ LIMIT=0 sh scripts/turnaround.sh
   turnaround: step 16 cycles, pass 1 cycles, limit 0
   turnaround: FAIL
   exit 1

With the specification's limit of 18 it passes at 16 cycles.

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` on the placed database of the CI dry run of
commit 902e9af, after the supply and macro items were added::

   FAIL supply/pins: 7510 of 168146 supply pins off VDD and VSS
   PASS macro/legal: 0 macros outside the core, 0 overlapping pairs
   check_floorplan: 1 item(s) failed

The failing pins belonged to the buffers that placement and repair had
added (``place6819/VDD is not on VDD``). After ``global_connect`` on the
same database the check passed, and the placement stage now runs it
(commit f46c605).

The same check on a copy of that database in which ``u_orig`` was moved
onto ``u_pred_l1`` (in a scratch session of its own)::

   FAIL macro/u_orig: R0 at (168.98, 170.92) um, PLACED
   FAIL macro/legal: 0 macros outside the core, 1 overlapping pairs
   check_floorplan: 3 item(s) failed
   exit 1
