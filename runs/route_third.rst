Third routed block
==================

``make signoff`` on eight threads in a fresh clone of commit 68573f5 with an
empty build folder: the widened grid, the scan chain ends picked by clock
arrival after the tree, and everything else as for the second block. It
ran from synthesis to the own checks in one command. Sign-off gave
SIGNOFF FAIL with 27 checks passed::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 23 pins over; worst place4610/A 0.3268 ns (at most 0.32)
         fail slew/func/FF: 54 pins over; worst _090619_/A2 0.3338 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000796 ns (at least 0), u_interp.delay_line[56]$_DFF_P_/QN
              to u_interp.s2_stack_row[681]$_DFF_P_/SI; 1 of 23175 endpoints miss
   PASS  ir           drop/VDD 1.0543 %, 7.38 mV at u_pred_l1.u_ram; drop/VSS 0.81429 %, 5.7 mV
   PASS  clocks       port_skew/func/SS/core_clk 0.021602 ns (at most 0.0421),
                      u_fill.beat_data[14]$_DFF_P_/CLK at 0.4051, mean 0.3835

What the changes gained
-----------------------

==================================  ==========================  ==========================
Figure (sign-off, SS unless named)  Second block (9a78d15)      Third block (68573f5)
==================================  ==========================  ==========================
Static drop, VDD (estimate)         2.08%, 14.6 mV              1.05%, 7.38 mV
Static drop, VSS (estimate)         1.34%                       0.81%
Port skew, core_clk                 43.7 ps on a scan tail      21.6 ps on a fill register
Register skew, core_clk             99.9 ps                     85.0 ps
Setup slack, func                   +22.0 ps                    +5.9 ps (scan_out[7]);
                                                                registers +22.0 ps
Hold slack, FF                      +4.7 ps                     -0.8 ps (one scan path)
Slew over 320 ps                    0 pins                      23 at SS, 54 at FF
Power (estimate)                    120.23 mW                   120.25 mW
DRC, LVS, router                    clean                       clean
Utilization                         57.2%                       57.2%
==================================  ==========================  ==========================

The drop and the port skew are closed by the grid of ``runs/ir_grid.rst``
and by the chain ends from ungated leaves near the port mean. On the final
database ``make check-clocks`` gives, at SS (FF in parentheses), the port
registers by interface against the mean of all 428 core_clk port
registers, 414.2 ps (250.8 ps):

==========  =========  ======================  ================
Interface   Registers  Furthest from the mean  Register
==========  =========  ======================  ================
fill        245        +20.4 ps (+17.6 ps)     beat_data[14]
job_result  167        -9.2 ps (-11.5 ps)      job_data_q[88]
scan        16         -14.9 ps (+11.0 ps)     chain ends
ring        86         +1.5 ps (+1.3 ps)       in_word[26]
==========  =========  ======================  ================

The register skew of 85.0 ps at SS comes mostly from the ungated
registers themselves (394.5 to 464.8 ps, 70 ps), with the target gate's
registers latest (up to 474.0 ps) and the job gate's earliest (392.8 ps).
The gated trees are not the main cause.

Cause of the new misses
-----------------------

After detailed route the post-route stage found one hold miss and three slew
misses, repaired them without margin, and routed every net again. On the
new wires the slew of two high-fanout select nets (``net6544``, 114 loads on a
BUFx10) and of an INVx1 that drives an SRAM data input crossed 320 ps again,
by up to 13.8 ps at FF, and one shift path lost its 3 ps of hold margin.
The post-route repair now works with 20% of slew and capacitance margin and
10 ps of hold margin (commit 1511968).

The compare-and-select path was not yet held to its 126 ps in this run; the
flow does that from commit b609d55 on.
