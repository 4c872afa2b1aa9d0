Synthesis by module at S = 8
============================

This run shows where the cells of the frozen RTL go, unit by unit, and
corrects the planned size. It took commit a0fe8bc, whose RTL is that of the
freeze at 4e92443, with the flow's synthesis settings (slow corner, 842 ps,
ABC's area script, LVT, RVT and SLVT). The hierarchical run keeps every unit
as its own module. A flat run of the same commit, as ``make synth`` builds
it for the flow, gives the size. Both ran from the checkout's root::

   $ mkdir -p ../../var/cache/rusizi_bpr/docs/rusizi_bpr/synth
   $ make synth-modules BUILD=../../var/cache/rusizi_bpr/docs/rusizi_bpr THREADS=4
   $ make synth BUILD=../../var/cache/rusizi_bpr/docs/rusizi_bpr THREADS=4

``BUILD`` was given relative to the checkout because both targets put
``$(CURDIR)/`` in front of it for the flow scripts' work folder. Each run
took under two minutes of synthesis.

Result
------

==============================  ===============  ===============
Figure                          Flat             Hierarchical
==============================  ===============  ===============
Cells, macros included          77,270           95,025
Flops (``DFFHQNx1``)            10,123           10,167
Clock gates (``ICGx1``)         13               13
Standard cell area (Liberty)    9,659.8 um2      11,389.4 um2
Chip area with the macros       27,868.7 um2     29,598.3 um2
==============================  ===============  ===============

The flat count is the size of the block. The flat netlist has the same
SHA-256 as the synthesized netlist that the last whole sign-off run judged
(commit 9a78d15, record "Second routed block"), whose ``synth_cells``
figure of 77,258 is this count less the twelve macros. The areas are
Liberty areas before the scan swap, with each macro at 1,517.4 um2.

The hierarchical count is 23% higher. ABC maps each unit on its own there,
and most of the difference comes with the area script, which maps against
the 842 ps target. With the speed script (``ABC_AREA=0`` on the command
line, in scratch folders) the same commit gives 76,689 cells flat and
80,283 hierarchical, 4.7% apart. The counts by
unit below are therefore shares of the block, not parts of the flat count.

Lines from the two reports::

   flat:          77270 2.79E+04 cells
                  10123 2.95E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for top module '\rusizi_bpr': 27868.692300
   hierarchical:  95025 2.96E+04 rusizi_bpr
                  53741 6.09E+03 bpr_interp$rusizi_bpr.u_interp
                  25722 3.22E+03 bpr_satd$rusizi_bpr.u_satd
   Chip area for top module '\rusizi_bpr': 29598.303120

By unit
-------

Each row sums the local counts of the unit and of the replica registers,
clock gates and synchronizers inside it. The area is Liberty area.

==================================  ======  ======  ==========  =====
Unit                                Cells   Flops   Area (um2)  Share
==================================  ======  ======  ==========  =====
``bpr_interp``                      54,395  4,454   6,212.6     57.3%
``bpr_satd``                        25,900  2,915   3,251.3     27.3%
``bpr_residual``                    6,909   1,011   872.2       7.3%
``bpr_fill``                        2,427   854     361.0       2.6%
``bpr_seq``                         2,275   485     301.1       2.4%
``bpr_cost``                        1,951   270     244.1       2.1%
``bpr_ring`` (six synchronizers)    881     174     115.7       0.9%
``bpr_sram`` wrappers, logic only   252     0       28.7        0.3%
Top level, two reset synchronizers  23      4       2.5         0.0%
Standard cells                      95,013  10,167  11,389.4    100%
SRAM macros                         12      --      18,208.9    --
==================================  ======  ======  ==========  =====

The filters and the SATD, the two units whose width is S, hold 84.5% of the
standard cells, against 88% in the S = 16 run by module of commit 861f0af
(record "First synthesis", section "By module"). The counts of
``bpr_interp`` include its 58 ``bpr_replica`` instances (652 cells) and two
clock gates.

Planned size
------------

The plan's 50,000 cells was an estimate made before any synthesis. The plan
now gives about 77,000 cells at S = 8, from the flat count above, within the
specification's ceiling of 100,000. The function was not changed.

Not checked
-----------

Neither netlist was placed or timed. The hierarchical netlist is not used
by the flow. The flat netlist was not split by unit, since flat synthesis
keeps the unit in the names of its flops but not of its gates.
