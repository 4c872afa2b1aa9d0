First clock tree
================

Three runs of ``make cts`` on the placed database of commit 70679b6 decided
the clock tree stage of commit 55c0645. Each ran on eight threads. The
latencies below are at the slow corner on placement parasitics, with clock
wires estimated on M5, and the SRAM paths rest on the typical-only SRAM view
derated by 10%, so they are estimates.

Register tree and the SRAM branch
---------------------------------

The first run built the register trees with ``clock_tree_synthesis`` after
taking the SRAM clock pins off the clock net, and then fed the SRAMs from
the clock port through a trunk buffer, a buffer at the middle of each stack
and a ``BUFx4`` beside each clock pin. Three faults showed in the paths::

   3   26.00  208.94   87.36   87.36 ^ core_clk (in)
   3   25.67   44.51  159.91 1121.07 ^ sram_clk_stack07738/Y (BUFx12f_ASAP7_75t_L)
   1   25.70   87.13   74.07 1195.14 ^ sram_clk_u_orig7739/Y (BUFx4_ASAP7_75t_L)

The clock port drove three loads over 26 fF, so its slew was 209 ps against
the 60 ps limit. The stack buffer drove 140 um of wire to four drivers, and
the ``BUFx4`` gave the SRAM clock pin 87 ps of slew. The SRAM branch led the
register mean by only 84.2 ps. The second and third runs put one buffer
beside each clock port, a repeater at the foot of each stack, and a
``BUFx8`` beside each SRAM clock pin. The branch then led by 149.9 ps, and
one ``BUFx2`` ahead of the trunk buffer brought it to 121.7 ps.

The tree builder treats the 13 clock gates as macro sinks, so gated
registers sit three levels below the root, the gate, and three or four
levels below it. The register tree of 4,631 direct sinks has six levels
under eight balancing buffers, so the registers' latency spreads from 375 to
479 ps (mean 429 ps) at the slow corner and from 200 to 265 ps (mean 232 ps)
at the fast one. The 123 ``ring_clk`` registers sit at about 104 ps.

Scan chain order
----------------

Chains stitched by location after global placement change clock leaf at
almost every step, so in the first run 4,606 scan inputs missed hold at the
fast corner (worst -85.6 ps) and hold repair had not finished its first
pass after twelve minutes, when the run was stopped. The stage now reorders
each chain by clock leaf once the tree is built (``flow/scan_reorder.tcl``):
leaves keep the order in which the location stitch reaches them, and flops
keep that order within a leaf. The eight ``core_clk`` chains of 1,248 flops
each now change leaf 88 to 136 times, and the ``ring_clk`` chain of 123
flops 16 times.

The second run showed a -186 ps setup miss at ``scan_out[7]`` in the
functional mode, whose 420 ps output budget also binds the idle scan
outputs. The last flop of the northern chains drove 51 fF of wire to its
port buffer at the south edge. The reorder now repeats that wire every
60 um, with one to four ``BUFx4f`` a chain.

Results
-------

=============================  ==============  ==============  ==============
Figure                         First run       Second run      Third run
=============================  ==============  ==============  ==============
Setup WNS before repair, SS    -12.8 ps        -186.1 ps       -2.0 ps
Hold WNS before repair, FF     -85.6 ps        -64.7 ps        -64.5 ps
Hold endpoints missed          4,606           785             780
Hold buffers inserted          stopped         1,930           1,926
Setup WNS after repair         10.3 ps         -8.3 ps         0.0 ps
Hold WNS after repair          stopped         0.0 ps          0.0 ps
SRAM lead over registers       84.2 ps         94.2 ps         121.7 ps
=============================  ==============  ==============  ==============

Most hold buffers of the third run are on the job and fill inputs, whose
minimum input delay of 0 counts from the mean register arrival. The
repaired design has 29,783 um2 of cells, 57% of the core.

Global route
------------

``make grt`` on the third run's database routed with no overflow on 19.93%
of the resources (829,409 um of wire). On global-route parasitics setup
missed by 12.6 ps (TNS -64.9 ps) and hold by 13.7 ps. One round of repair
resized 18 cells and added 334 hold buffers, and left both at 0.0 ps.

Not checked in these runs: the clock slew at every tree pin (only the paths
above were read), the shift mode, and the winner registers' leaf.
