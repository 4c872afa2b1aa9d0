Placement at S = 16
===================

The first placement ran the RTL of commit e586388 at S = 16 through the own
stages: scan swap, floorplan, grid and timing- and routability-driven global
placement, then scan stitching, repair and legalization. It decides whether
the S = 16 netlist can be placed at the plan's density and timed at 842 ps.

Floorplan and placement
-----------------------

The scan-swapped netlist has 16,382 um2 of cells, so the floorplan came out
at 224.32 x 291.60 um (1.300:1) with a 218.32 x 285.12 um core at 55.9%. The
placer's routability mode did not converge::

   [INFO GPL-1005] Routability final weighted congestion: 1.2298
   [INFO GPL-1012] Total routability artificial inflation: 5457.49 (+25.59%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Global placement took about 30 minutes, and the global route that followed
was stopped after 40 minutes without a result, so no overflow figure exists
for this run.

Timing
------

At the slow corner with ideal clocks and placement parasitics::

   wns max -1034.50
   tns max -1903907.62
   wns min -16.52

The worst paths start at one select register and reach hundreds of flops
through a buffer tree of about 630 ps before any arithmetic, for example
``u_residual.form_list_q`` to ``u_residual.target_wr_data[126]`` (1,838 ps of
arrival against 804 ps required), and the SATD magnitude registers
``u_satd.g_magnitude[0].g_coefficient[14].value[18]`` at -1,001 ps. The
crossing bounds hold with 587 ps to spare.

======================  ================  ===============
Figure                  Plan              This run
======================  ================  ===============
Cells after placement   --                145,885
Utilization             56%               60.5%
Setup WNS (SS)          0                 -1,034.5 ps
Setup TNS (SS)          0                 -1,903,908 ps
Hold WNS (FF, ideal)    0                 -16.5 ps
Overflow                --                not measured
======================  ================  ===============

Fix
---

The RTL moved to S = 8, and the placement stage now places timing-driven
only, buffers the ports and the scan enable, and reports congestion from a
global route that skips the unbuilt clock and scan enable nets and stops after
ten congestion iterations.
