Global route after placement
============================

This run read the placed database of the CI dry run of commit 902e9af
(``make ci`` in a fresh clone), which had repeated the SLVT placement
exactly (``wns max 0.00``, ``tns max 0.00``, ``wns min -6.05``). It ran the
placement stage's global route with ``-verbose`` in a session of its own on
six threads, then timed the design on global-route parasitics at the slow
corner with ideal clocks.

Congestion
----------

The global route took 23 s and left no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              930919        243302           26.14%             0 /  0 /  0
   M3             1230652        438088           35.60%             0 /  0 /  0
   M4              946944        135882           14.35%             0 /  0 /  0
   M5             1093794        186554           17.06%             0 /  0 /  0
   M6              882359         56774            6.43%             0 /  0 /  0
   M7              941922         72267            7.67%             0 /  0 /  0
   Total          6026590       1132867           18.80%             0 /  0 /  0

The clock nets and the two SATD accumulator clock nets were left out
(``-skip_large_fanout_nets 1000``), since the tree is not built yet.

Timing
------

::

   wns max -34.62
   tns max -34.62
   wns min -5.87
   u_residual.target_wr_data[206]/D   791.47  826.09  -34.62 (VIOLATED)
   u_residual.target_wr_data[207]/D   792.88  784.11    8.77 (MET)

=======================  =====================  =====================
Figure                   Placement parasitics   Global-route parasitics
=======================  =====================  =====================
Setup WNS, SS            0.0 ps                 -34.6 ps
Setup TNS, SS            0 ps                   -34.6 ps
Hold WNS, FF             -6.1 ps                -5.9 ps
Overflow                 --                     0
=======================  =====================  =====================

One endpoint misses, within the -42 ps target. It is the target formation
path from the read data of ``u_orig``, which the early SRAM clock branch of
the plan will give about 120 ps at the clock tree. A register after the
``u_orig`` read data would remove it for good and is the change to make if
the tree does not.

The CI dry run of commit f46c605 in a fresh clone, whose placement stage
times on global-route parasitics itself, gave the same figures
(``wns max -34.62``, ``tns max -34.62``, ``wns min -5.87``), and the whole
``make ci`` took about 18 minutes. The picture in ``runs/placed.png`` is
that run's placement, reduced by ``make picture``.
