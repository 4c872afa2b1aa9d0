Placement with replicated controls
==================================

This run took the RTL of commit 2df069a (S = 8, controls decoded early and
replicated, SRAM read data registered) through ``make place`` with six
threads, with the flow of commit 805d290. Timing is at the slow corner with
ideal clocks and placement parasitics.

::

   scan_swap: 10107 flops swapped to scan flops, 16 synchronizer flops kept
   floorplan: die 206.01 x 267.84 um (ratio 1.300), core 201.69 x 263.52 um, utilization 55.9%
   wns max -268.53
   tns max -84849.07
   wns min -4.87
   Design area 30501 um^2 57% utilization.

==================  =====================  =====================
Figure              Before (815fa97)       After (2df069a)
==================  =====================  =====================
Setup WNS, SS       -633.7 ps              -268.5 ps
Setup TNS, SS       -823,477 ps            -84,849 ps
Hold WNS, FF        -18.4 ps               -4.9 ps
Cells placed        --                     85,076
==================  =====================  =====================

The control fanout is gone from the worst paths. What is left is adder
depth. The worst path runs from a carry-save row of the column filter to
``u_interp.pred_samples[49]`` through 22 levels of OA21, OA211 and OR4
cells, which is the final adder mapped as a ripple chain::

   u_interp.g_column_sum[2].kept[1]/QN                 92.24
   _101350_ ... _101503_ (21 AND-OR levels)           926.52
   u_interp.pred_samples[49]/D                       1054.39   slack -268.53

The SATD magnitude stage comes next at -206 ps for the same reason.

A trial of ``repair_timing -setup`` on this placed database resized 300
cells in 25 minutes and moved the worst slack only to -234.7 ps, because
sizing cannot shorten a ripple chain.

The flow's ABC speed script maps with ``&nf`` and takes no delay target,
while the area script maps with ``map`` against the 842 ps target that the
flow passes. The next runs therefore synthesize with ``ABC_AREA = 1``, once
with LVT and RVT and once with SLVT added, to judge the adders' depth and the
SLVT share.

The global route for congestion did not finish in this run, so it has no
overflow figure.
