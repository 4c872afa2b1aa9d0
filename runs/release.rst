Release 1.0: both revisions from an empty build
===============================================

The release was built in a fresh clone of commit 60ef7ab with an empty build
folder and an empty home folder, by ``make release THREADS=8``. The flow ran
from synthesis to the base's GDS in 95 minutes on eight threads (synthesis
2 min, floorplan and grid 2, placement 8, clock tree 5, global route 13,
detailed route 23, post-route repair and reroute 25, clock fix 16, GDS 1).
Its detailed route gave the same 701,111 um of wire as the fourth block's,
and the clock fix took the same five nets and places (``runs/clock_fix.rst``).
The own checks of the base then ran and passed, 19 minutes in all.

The sign-off call of that command failed at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``, because ``make signoff`` passed ``--release`` and
``--record`` together. Commit f0d0af7 gives each its own run: ``make signoff``
records, and ``make release`` then runs ``--release`` on each revision and
builds the views. The same checkout was brought to f0d0af7 and
``make -j3 release THREADS=6`` ran in it. It rebuilt no flow stage of the base
(their input keys were unchanged, and the Makefile is not one of their inputs),
and ran everything from the base's sign-off on: the base's sign-off and own
checks again, the ECO revision from its synthesis, its sign-off and own checks,
both release runs and the views. The three jobs shared the machine's 15 cores, and the command ended with
exit status 0 after 80 minutes.

Before this run, an earlier clean clone of c39050d was stopped at detailed
route, because the ECO checks of the test build below failed for a Makefile
error (``ECO_CHECK_ENV`` expanded ``ECO_ENV`` before it was set, so
``check-clocks`` ran without the ECO's build folder). Commit 60ef7ab fixed the
order.

ECO ahead of the release
------------------------

``make eco THREADS=6`` ran first in the fourth block's checkout on the
clock-fixed base (commit ebaf564), as a test of the ECO stage on that base. It
removed the same 43 cells as on the unfixed base, added 113, moved none, and
routed its 165 nets in one round (19.7 minutes). ``signoff run`` on it gave
SIGNOFF PASS with 30 checks, and check-clocks (worst clock slew 54.8 ps at SS,
43.7 ps at FF), eco-ready (compare slack 159.6 ps) and the scan shift through
nine chains passed, run by hand with the ECO's build folder.

Figures
-------

Both sign-off runs with ``--record`` wrote ``runs/signoff.csv``, and both
runs with ``--release`` passed::

   SIGNOFF PASS rusizi_bpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rusizi_bpr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rusizi_bpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
   SIGNOFF PASS rusizi_bpr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults  (--release)

Slack from sign-off on extracted parasitics, in ps (estimates, since the
SRAM paths rest on the typical-only view). TNS is 0 in every mode and corner
of both revisions.

==========  =====================  =====================  =====================  =====================
Mode and    Base setup             Base hold              ECO setup              ECO hold
corner      (reg / output)         (reg / output)         (reg / output)         (reg / output)
==========  =====================  =====================  =====================  =====================
func SS     +15.2 / +25.8          +17.0 / +68.5          +15.2 / +25.8          +17.0 / +68.7
func TT     +198.2 / +117.7        +12.0 / +45.0          +198.2 / +117.7        +12.3 / +45.2
func FF     +240.1 / +171.9        +1.9 / +32.5           +240.1 / +171.9        +1.9 / +32.6
shift SS    +4,365 / +4,603        +17.0 / +68.5          +4,365 / +4,603        +17.0 / +68.7
shift TT    +4,558 / +4,696        +12.0 / +45.0          +4,558 / +4,696        +12.3 / +45.2
shift FF    +4,664 / +4,750        +1.9 / +32.5           +4,664 / +4,750        +1.9 / +32.6
==========  =====================  =====================  =====================  =====================

=====================================  ==========================  ==========================
Figure (SS unless named)               Base ``rusizi_bpr``          ECO ``rusizi_bpr_eco``
=====================================  ==========================  ==========================
Static drop VDD / VSS (estimate)       1.05% / 0.69%               1.05% / 0.69%
Power at the workload, TT (estimate)   120.32 mW                   120.32 mW
Port skew, core_clk (sign-off)         30.7 ps, 22.5 ps at FF      30.5 ps, 22.5 ps at FF
Furthest port register (check-clocks)  fill +23.7, job and result  fill +23.6, job and result
                                       -30.4, scan +14.0, ring     -30.2, scan +13.9, ring
                                       +1.1 ps; at FF +19.1,       +1.1 ps
                                       -19.5, +8.9, +1.0 ps
Register skew (check-clocks)           102.6 ps, 61.8 ps at FF     102.6 ps, 61.7 ps at FF
Mean register insertion                410.1 ps, 243.9 ps at FF    410.1 ps, 243.9 ps at FF
Clock-path slew, worst                 54.8 ps, 43.7 ps at FF      54.8 ps, 43.7 ps at FF
Compare-and-select slack (eco-ready)   282.8 ps                    159.6 ps
Free room beside the compare           5 flops and 7,555 gates     5 flops and 14,062 gates
Logic cells (sign-off)                 74,803                      74,018
Placed standard cells (check-cells)    83,609, SLVT 19.0%          83,679, SLVT 19.0%
Utilization (check-cells)              57.2%                       57.2%
Cells added / moved / resized          -                           113 / 0 / 0 (43 removed)
Nets routed again                      -                           165, in one round
DRC, LVS, router markers               0                           0
=====================================  ==========================  ==========================

Every own check passed on both final databases: check-clocks in both modes
at SS and FF, check-cells, eco-ready and the scan shift through all nine
chains, and on the base also the reset simulation and the step turnaround.
The ECO revision's frozen check found no change to ports, pins, pin order,
outline, clock tree, placement or the V7 to M9 layers beyond its listed
exceptions, and its goal ``eco_instances`` was 113 against 400.

``make views`` wrote the GDS, the abstract, Liberty and SPEF for SS, TT and
FF (one session each, every one timing with no negative slack) and the
netlist and SDC of both revisions.

Not run or not judged
---------------------

The flow stages of the base ran under the first command (commit 60ef7ab),
the sign-off, own checks, ECO and views under the second (f0d0af7), in the
same checkout and build folder. Both revisions' Liberty views model mode
``func`` only. Slack, drop and power rest on the SRAMs' typical-only view.
