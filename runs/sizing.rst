Sizing: samples per cycle
=========================

The planned size is 50,000 cells, and ``SAMPLES_PER_CYCLE`` takes whichever
of 16 and 8 comes nearer to it. Both values were synthesized from the RTL of
commit e586388 with the flow's synthesis settings (``flow/config.mk``, slow
corner, 842 ps, LVT and RVT, ``DFFHQx4`` kept out), on four threads each,
with only the package's constant changed in a scratch copy of ``rtl/``.

Result
------

=========================  ==========  ==========
Figure                     S = 16      S = 8
=========================  ==========  ==========
Cells (macros included)    115,804     75,718
Flops (``DFFHQNx1``)       11,620      9,674
Chip area, um2             33,317      28,071
Distance from 50,000       65,804      25,718
=========================  ==========  ==========

Lines from the two synthesis reports::

    S = 16:  115804 3.33E+04 cells
             11620 3.39E+03   DFFHQNx1_ASAP7_75t_L
    S = 8:    75718 2.81E+04 cells
              9674 2.82E+03   DFFHQNx1_ASAP7_75t_L

Decision
--------

S = 8 comes nearer to the planned 50,000 cells, so the package sets
``SAMPLES_PER_CYCLE`` to 8. The count still lies 51% above the plan. The
interpolation and SATD units hold most of it (see the first synthesis
record), and the cell count of ASAP7 is inflated by the inverter that
follows every ``DFFHQNx1`` and by ABC's buffering. The function was neither
padded nor cut.

At S = 8 the testbench's workload run gave ``FIGURE block_cycles 4794``
(scratch copy of the tree at the same RTL, ``signoff run --only design,bench``),
against the specification's 5,000 cycles at this size, so the throughput goal
``block_cycles / (2600 + 300 x (16 - S))`` reads 0.959.

These counts are from synthesis. The counts as placed are in the run table.
