Second clock tree
=================

The second pass rebuilt the block from synthesis with every fix of the first
routed block (the first routed block's record): the RTL of commit 4e92443,
the scan stitch of 8d4cdd7, 0.48 um between stacked SRAMs, one tie cell for
each constant load, the denser M7 to M9 straps, and the clock tree stage of
aab738e. ``make grt`` ran on eight threads.

Clock slew
----------

The first routed block had 78 clock pins over the 60 ps limit at the slow
corner. Two settings of the tree builder were tried first on the first
pass's placed database, and neither helped: with
``configure_cts_characterization -max_slew 40`` and 60 um or 30 um between
buffers, 166 and 131 pins were over on placement parasitics (worst 207.5 ps
both). The stage now repeats clock wires over 60 um
(``repair_clock_nets``) and splits every tree net whose loads still see more
than 45 ps into two halves, each with a buffer at its centre. A limit of
35 um on wire length met the slew too, but spread the register latency over
280 ps, so 60 um was kept.

``make check-clocks`` on the clock tree stage's database, on placement
parasitics with clock wires on M5::

   PASS slew/func/slow: 12295 clock-network pins checked, worst 49.9 ps, 0 over 60.0 ps
   PASS slew/func/fast: 12295 clock-network pins checked, worst 36.1 ps, 0 over 60.0 ps

==============================  ==============  ==============
Figure, slow corner             First pass      Second pass
==============================  ==============  ==============
Pins over 60 ps                 126             0
Worst clock-path slew           170.8 ps        49.9 ps
Register latency                395.6-479.0 ps  401.0-475.0 ps
Register skew                   83.5 ps         74.0 ps
SRAM lead (slow, fast)          125.7, 70.3 ps  102.5, 59.3 ps
Hold buffers after the tree     1,926           1,892
==============================  ==============  ==============

The repeaters deepen the register tree, so the SRAM branch now leads by
about 100 ps at the slow corner, below the plan's 120 ps, and by 59 ps at
the fast corner, where SRAM input hold binds. The winner registers sit on
four leaves of 9 to 15 loads, at most 22.7 ps with five more sinks.

Global route
------------

The global route used 20.17% of the resources with no overflow. On
global-route parasitics setup met and hold missed by 3.0 ps (TNS -9.6 ps);
30 hold buffers closed it.
