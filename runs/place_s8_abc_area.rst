Placement with delay-targeted mapping
=====================================

Two runs took the RTL of commit 805d290 through ``make place`` with six
threads each, side by side, with ``ABC_AREA = 1`` on the command line. The
first kept LVT and RVT, the second added SLVT. Both are at the slow corner
with ideal clocks and placement parasitics.

Cause
-----

The run before (``runs/place_s8_replicated.rst``) left the final adders of
the filters and the SATD as ripple chains of about 22 AND-OR levels. The
flow's speed script for ABC maps with ``&nf``, which takes no delay target.
The area script ends in ``map`` and ``upsize``, which work against the
842 ps target that the flow passes as ``-D 842`` (``Setting clock period to
842`` in the synthesis log).

Result
------

=======================  ==============  ===============  ===============
Figure                   Speed script    Area script,     Area script,
                         (2df069a)       LVT and RVT      LVT, RVT, SLVT
=======================  ==============  ===============  ===============
Synthesized cells        76,576          78,282           77,618
Utilization, floorplan   55.9%           56.1%            56.0%
Setup WNS, SS            -268.5 ps       -69.9 ps         0.0 ps
Setup TNS, SS            -84,849 ps      -1,012 ps        0 ps
Hold WNS, FF (ideal)     -4.9 ps         -4.1 ps          -6.1 ps
Design area              30,501 um2      29,680 um2       29,450 um2
SLVT share of cells      --              --               20.2%
=======================  ==============  ===============  ===============

The worst endpoints of the SLVT run::

   u_residual.target_wr_data[206]/D    792.18  792.00    0.18 (MET)
   u_fill.orig_near_data[89]/D         807.32  780.92   26.40 (MET)

Without SLVT the worst paths start at the read data of ``u_orig`` and end
in target formation (-69.9 ps), then the row filter's carry-save rows
(-34.1 ps).

The compare and select of the running best ends at the winner register's
clock gate enable with 243.4 ps of slack in the SLVT run, 29% of the
period, against the 15% kept for the ECO.

The SLVT share was counted over the placed standard cells (78,945) by the
master name suffix, in a session of its own on the placed database.

Decision
--------

The flow maps with the area script and allows SLVT (commit 902e9af). The
placed design then meets the -42 ps target at the slow corner with ideal
clocks. The global route for congestion in both runs was ended before it
finished, so they have no overflow figure. The target formation path from
``u_orig`` has almost no margin left and is the first candidate for a
register if the clock tree or routing takes it back.
