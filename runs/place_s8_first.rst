First placement at S = 8
========================

This run took the RTL of commit 815fa97 (S = 8, before the datapath
controls were replicated) through ``make place`` with six threads: scan
swap, floorplan, grid, timing- and routability-driven global placement, scan
stitching, repair and legalization. Timing is at the slow corner with ideal
clocks and placement parasitics.

Floorplan
---------

::

   scan_swap: 9738 flops swapped to scan flops, 16 synchronizer flops kept
   floorplan: 10676 um2 of cells and 18673 um2 in 12 macros
   floorplan: die 204.39 x 265.68 um (ratio 1.300), core 200.07 x 261.36 um, utilization 56.4%

Timing
------

::

   wns max -633.72
   tns max -823477.44
   wns min -18.36
   Design area 30701 um^2 59% utilization.

The worst path starts at one control register and reaches the SATD
accumulators through a chain of ten buffers::

   u_satd.beat_pipe[0]/QN                          87.92
   place36603 ... place36545 (10 buffers)        1136.33
   u_satd.accumulator[227]/D                     1430.67   slack -633.72

A count of the failing paths by startpoint on the placed database showed
that a few control registers start most of them:

=================================  ==================  ==============
Startpoint                         Failing endpoints   Worst slack
=================================  ==================  ==============
``u_satd.s1_row``                  1,016               -478 ps
``u_satd.beat_pipe``               642                 -527 ps
``u_interp.beat_pipe``             483                 -180 ps
``u_interp.s2_offset``             150                 -215 ps
``u_interp.s5_py_select``          148                 -189 ps
``u_interp.pred_beat``             127                 -429 ps
``u_target`` SRAM read data        46                  -503 ps
``u_pred_l1`` SRAM read data       62                  -318 ps
=================================  ==================  ==============

(Counted before repair, so the slacks leave out the buffer chains.)

Fix
---

The RTL decodes each control one stage earlier into the signals that the
next stage needs and replicates the registers so that no copy drives more
than about 80 loads (commits 51f3b43 and 6d1315b). Each copy is an
instance of ``bpr_replica``, which keeps its hierarchy in synthesis because
flat synthesis merges equal registers. The SRAM read data of ``u_pred`` and
``u_target`` is registered before any arithmetic (commit 2d245ff). The
filter trees end at three carry-save rows so that each stage has one
compression level in front of its adder. Latencies did not change.

The layout picture of this run could not be written: ``save_image``
aborted without a display, which the stages now avoid with the offscreen Qt
platform (commit 1d5d4b6).
