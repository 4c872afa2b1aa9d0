Second routed block
===================

The second pass ran ``make gds`` on eight threads with the flow of commit
1d2f773 (see the second clock tree's record for the stages before global
route). Figures that rest on the SRAMs' typical-only view are estimates.

Global route with 15 ps of hold margin
--------------------------------------

With 3 ps of hold margin at global route, the routed block read 158 hold
misses at the fast corner on extracted parasitics (worst -11.35 ps). A
post-route repair then reran the router incrementally on the database read
back from disk, which found no guides and stopped at 2.7 million markers
after its first iteration, so that repair now reroutes every net along
fresh guides. Global route now keeps 15 ps of hold margin: it added 1,706
hold buffers (area 29,915 um2, 57%).

Detailed route
--------------

The router took 17 min 52 s and 18.0 GB and ended with no marker
(702,453 um of signal wire, 802,528 vias). 93% of the wire of the 236 tree
nets above the leaves runs on M5 and M6 (5,573 um and 3,989 um of
10,248 um). The 705 leaf nets, which join clusters of up to 40 um to
register pins on M1, take 17,978 um on M2 and M3, because the global router
keeps its clock layers for nets above the leaves only.

Sign-off of the routed database
-------------------------------

The routed database, before the post-route stage, was streamed by hand
and judged with ``signoff run -D build=build/pass2/rusizi_bpr -j 6``::

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 9 pins over; worst _090740_/A 0.3378 ns (at most 0.32)
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.04901 ns (at most 0.0421), u_interp.delay_line[99]$_DFF_P_/CLK at 0.4336, mean 0.3845; 1 of 427 port registers over
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 2.0826 % (at most 2), 14.6 mV at u_pred_l1.u_ram (185.605, 192.912)

Every other check passed on the design, with setup slack +23.9 ps and hold
slack +1.8 ps over both modes and all corners, 120.24 mW (estimate), and no
marker in routing, DRC or LVS. The other failures were rows of
``signoff/pending`` under which nothing failed any more, and the record
check, which needs a run with ``--record``.

=====================  ==========================  ==========================
Figure                 First routed block          Second routed block
=====================  ==========================  ==========================
Setup slack            +24.5 ps                    +23.9 ps
Hold slack             -10.5 ps                    +1.8 ps
Router markers         7                           0
Slew over Liberty      153 pins, 8.1 ns            9 pins, 338 ps
Port skew, SS          51.7 ps, 3 registers        49.0 ps, 1 register
IR drop VDD, VSS       3.72%, 2.93%                2.08%, under 2%
Gate-level runs        0 of 20                     20 of 20
=====================  ==========================  ==========================

The register over the port-skew limit is the last flop of a scan chain,
which drives ``scan_out`` through the chain's repeaters. The scan outputs
carry the 420 ps output budget in ``func`` too, so the chain ends count as
port registers; the reorder picks them by location, not by clock latency.
The VDD drop peaks at the east SRAM stack, 26 um east of the last VDD bump
column. Both stay open in ``signoff/pending``. The post-route stage
(``make finish``) then repaired the nine slew misses and the one hold miss
that its own extraction saw.

Final database and whole sign-off
---------------------------------

``make gds`` then ran the post-route stage of commit 9a78d15. On its own
extraction it counted one hold miss (-2.66 ps) and nine slew misses,
buffered 16 nets, added two hold buffers, rerouted every signal net (no
marker after the last iteration) and wrote the final database, 29,917 um2
of cells (57%). ``signoff run signoff/rusizi_bpr.toml --record -j 8`` on it
took 21 minutes and wrote ``runs/signoff.csv``::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 2.0824 % (at most 2), 14.6 mV at u_pred_l1.u_ram (185.605, 192.912)
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.043714 ns (at most 0.0421), u_interp.delay_line[99]$_DFF_P_/CLK at 0.4305, mean 0.3868; 1 of 427 port registers over
   figures: ... setup_slack_ns=0.021981 hold_slack_ns=0.004713 ... power_mw=120.23 ...
   SIGNOFF OPEN rusizi_bpr (not signed off): 26 passed; open: ir, clocks

VSS dropped 1.34%. Every other check passed, the gate-level runs on both
netlists, routing, DRC and LVS included. The own checks on the same
database all passed: ``make check-clocks`` (worst clock-path slew 54.6 ps
at SS, both modes), ``make check-cells`` (18.9% SLVT, ratio 1.300), ``make
scan-sim ODB=build/rusizi_bpr/final/final.odb`` (all nine chains) and
``make views`` (fast-corner view timed at 0.00 ps of hold slack, no miss).

The stages ran as separate ``make`` targets in one build folder, and the
sign-off command and own checks by hand; ``make signoff`` was not run as one
command from a clean checkout in this pass.
