Static drop on VDD at the east SRAM stack
=========================================

The whole sign-off of the second routed block (flow of commit 9a78d15) left
the ``ir`` check open::

   drop/VDD  fail  2.0824 % (at most 2), 14.6 mV at u_pred_l1.u_ram (185.605, 192.912)
   drop/VSS  pass  1.3413 % (at most 2), 9.39 mV at u_win_a_l0_left.u_ram (18.785, 239.808)

Cause
-----

The bumps sit on a fixed array: VDD columns from x = 9.16 um and VSS columns
from x = 32.16 um, each 50 um apart, in rows from y = 25 um. The last VDD
column is at x = 159.16 um, and the east SRAM stack spans x = 168.98 to
202.23 um. The voltage file of the ``ir`` check, binned into 10 um tiles,
shows two parts in the 14.6 mV. The standard cells drop from 0 to 1 mV beside
a bump to 7 to 9 mV at the east edge, which is the spread across the M8 and
M9 straps, then 1.6 um wide every 12.5 um. Each SRAM then drops about 7 mV
more than the cells beside it, in its own 3 mW through the M7 and M6 straps
above it. The west and middle stacks read 7 to 8 mV, the east stack 13 to
15 mV.

Experiments
-----------

The grid of the second block's final database was rebuilt with each variant
(``pdngen -ripup`` and the new definitions, signal wires untouched) and judged
by ``signoff run --only ir`` with the committed feed points of that time,
one per bump on the strap under its centre. These runs were made by hand and
their databases are not rebuilt by ``make``.

=======================================================  ========  ========
Grid                                                     VDD       VSS
=======================================================  ========  ========
Second block: M8 and M9 1.6 um every 12.5 um             2.08%     1.34%
A: M8 and M9 1.6 um every 6.25 um                        1.40%     0.98%
A and M7 every 5.4 um over each SRAM, cut arrays to M8   1.33%     0.95%
A, M5 every 1.35, M6 every 2.7 and M7 every 5.4 over     1.26%     0.93%
each SRAM
=======================================================  ========  ========

The third variant would take a quarter of the M5 and M6 tracks over the
twelve SRAMs, a third of the die, for 0.07% more. The flow takes the second
(``flow/pdn.tcl`` of commit c5068a3), which gives margin under the 1.8% aimed
at for the ECO and for growth in power.

With straps every 6.25 um, two or three straps of a rail lie under each
16 um pad, and ``scripts/power_sources.tcl`` now writes a feed point on each
of them (495 points on VDD and 540 on VSS, against 180 each before). It
places the bump array by its coordinates and fails where a bump misses a
strap of its net; on the old grid it writes the old file unchanged.

The figures of the whole run on the new grid are in the record of the third
routed block.
