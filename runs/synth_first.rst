First synthesis
===============

The first synthesis of the complete RTL decides ``SAMPLES_PER_CYCLE``. It was
run by ``make synth`` with the RTL of commit 76d9f02 at S = 16, mapped at the
slow corner (SS, 0.63 V, 100 C) for the 842 ps clock, with LVT and RVT cells,
no adder map, ``-noabc`` in the coarse pass and ``DFFHQx4`` kept out so that
every flop has a scan twin.

Result
------

=================================  ===========  ================
Figure                             Planned      Synthesized
=================================  ===========  ================
Cells (macros included)            50,000       113,033
Flops                              10,200       10,100
Clock gates                        --           6
Buffers (``BUFx*``)                --           6,720
Standard cell area (Liberty)       9,400 um2    14,564 um2
SRAM macros                        12           12
=================================  ===========  ================

The count is 2.3 times the planned 50,000 and stays within the sign-off
ceiling of 150,000. Adders dominate the gates: 21,927 ``XNOR2x2``, 7,313
``XOR2x2`` and 9,842 ``MAJx2`` are the full adders of the filter trees and the
Hadamard transform, mapped by ABC because the kit's adder cells miss the period.
Each ``DFFHQNx1`` has only an inverted output, so most of the 10,591 ``INVx1``
restore the flop polarity.

These lines come from the synthesis report::

     113033 3.28E+04 cells
      10100  2945.16   DFFHQNx1_ASAP7_75t_L
          6    1.575   ICGx1_ASAP7_75t_R
         12 1.82E+04   fakeram7_64x256
   Chip area for module '\rusizi_bpr': 32773.156440

Consequence
-----------

At S = 16 the design is far above the planned size, and the filters and the
SATD, which scale with S, hold most of the adders. S = 8 is expected to come
nearer the planned 50,000 cells, so the plan's rule selects S = 8. The outline
then follows from the scan-swapped netlist at S = 8.

By module
---------

A hierarchical synthesis of commit 861f0af (``make synth-modules``), which
keeps each unit apart, gives the split. The filters and the SATD, the two units
whose width is S, hold 88% of the cells.

=====================  =========  ======  ==========
Module                 Cells      Flops   Area (um2)
=====================  =========  ======  ==========
``bpr_interp``         59,269     4,813   7,546
``bpr_satd``           47,041     2,876   6,045
``bpr_residual``       6,438      742     799
``bpr_fill``           2,385      854     360
``bpr_seq``            2,142      396     271
``bpr_cost``           1,767      289     244
``bpr_ring``           789        162     102
SRAM wrappers          12 x 15    --      12 x 1,519
Total                  120,061    10,148  33,599
=====================  =========  ======  ==========

The flat synthesis of commit e586388, after the filter and SATD pipelines were
rebalanced for the clock, gives 119,314 cells with 11,604 flops. Halving S
roughly halves the first two rows, which would bring the block to about
65,000 cells.

The flat and hierarchical counts come from different commits because the RTL
changed between the runs. Neither run was timed beyond the mapping.

After the change to S = 8
-------------------------

Commit 1983d28 set ``SAMPLES_PER_CYCLE`` to 8. The flat synthesis of commit
bb50126 with the same settings gives:

=================================  ===========  ===========  ===========
Figure                             Planned      S = 16       S = 8
=================================  ===========  ===========  ===========
Cells (macros included)            50,000       119,314      75,195
Flops                              10,200       11,604       9,735
Clock gates                        --           6            10
Standard cell area (Liberty)       9,400 um2    15,537 um2   9,831 um2
Scan-swapped cell area (LEF)       9,400 um2    15,954 um2   10,539 um2
=================================  ===========  ===========  ===========

Of the 75,195 cells, 17,122 are LVT (the flops among them) and 58,061 RVT.
