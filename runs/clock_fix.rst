Post-route clock fix on the fourth block
========================================

``flow/clock_fix.tcl`` was run by hand, with the route and finish scripts it
calls, on the fourth block's final database (``runs/route_fourth.rst``), as
the stage that ``make finish`` now ends with (commit a4f9075). The result was
streamed to GDS and judged by ``signoff run --record`` and every own check.

``make finish`` of commit ebaf564 then ran in the fourth block's checkout.
It repeated the post-route stage (its outputs had moved to the finish
folder) and the clock fix, which took the same five nets and the same
places, routed in one round on eight threads, and reported no setup or hold
miss; ``make check-clocks`` in mode ``func`` gave the same 54.8 ps at SS and
43.7 ps at FF. The stage took 47.6 minutes. Sign-off was not run on that
database.

What it did
-----------

Five clock nets had a load over 55 ps at SS::

   clock_fix: clknet_0_core_clk_regs, repeater for clkbuf_1_1_0_core_clk_regs/A at (85.1, 153.2) um
   clock_fix: clknet_0_core_clk_regs, repeater for clkbuf_1_0_0_core_clk_regs/A at (78.9, 126.4) um
   clock_fix: net8182, driver wire8193 resized from BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
   clock_fix: net8200, driver wire8211 resized from BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
   clock_fix: net8202, repeater for sram_clk_stack_buffer8175/A at (38.7, 164.2) um
   clock_fix: net8206, repeater for sram_clk_stack_buffer8181/A at (85.1, 164.2) um

The top net of the register tree got a repeater on both of its branches, so
the two halves stay balanced. The 11 changed nets routed in one round of
incremental detailed route (12.3 minutes on six threads, 16.8 GB), with 2,079
fill cells freed around the new cells and refilled.

Before and after
----------------

===================================  ======================  ======================
Figure (SS unless named)             Fourth block            After the clock fix
===================================  ======================  ======================
Sign-off                             PASS, 29 checks         PASS, 28 checks (record
                                                             written by this run)
Clock-path slew, worst               65.7 ps (3 over 60)     54.8 ps, 43.7 ps at FF
Register skew (check-clocks)         105.8 ps                102.6 ps, 61.8 ps at FF
Mean register insertion              409.4 ps                410.1 ps, 243.9 ps at FF
Port skew, core_clk                  30.1 ps                 30.7 ps, 22.5 ps at FF
Setup slack, func                    +22.2 ps                +15.2 ps
Hold slack, FF                       +3.9 ps                 +1.9 ps
Compare-and-select slack             289.8 ps                282.8 ps
Static drop VDD / VSS (estimate)     1.05% / 0.86%           1.05% / 0.69%
Power (estimate)                     120.30 mW               120.32 mW
SLVT share                           19.0%                   19.0%
===================================  ======================  ======================

Every own check passed on the fixed database: check-clocks in both modes at
SS and FF, check-cells, eco-ready, the scan shift through all nine chains,
the reset simulation and the step turnaround.

The repeaters on the register tree's top net moved arrivals by a few
picoseconds, and setup slack fell from +22.2 to +15.2 ps and hold slack at FF
from +3.9 to +1.9 ps, both still met. The second block's +22.0 ps and
+4.7 ps are therefore not kept with their margin. The wire buffers that the
repairs put on clock nets are the cause upstream; keeping ``repair_design``
off clock nets after the tree is the fix to try next.

Views
-----

``flow/views.tcl`` wrote the hand-off views of the fixed database by hand,
one OpenROAD session a corner, as ``make base-views`` runs it: the LEF
abstract, Liberty and SPEF for SS, TT and FF (``wns max 0.00`` and
``wns min 0.00`` in each session on the views' own SDC). ``make views`` itself
was not run, and no view of the ECO revision was written.
