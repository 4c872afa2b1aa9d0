Clock tree held after the tree stage, and the gated trees balanced
==================================================================

Release 1.0 met the 60 ps clock-path slew limit and every hold check, but
with +1.9 ps of hold at FF, 102.6 ps of register skew at SS and a clock fix
stage that added repeaters after route. ``scripts/clock_leaves.tcl`` (``make
clock-leaves``) was written to find where the skew comes from. It walks each
register's clock path back to its port and groups the late arrivals at SS by
clock gate, floorplan region, tree depth and the kinds of cell on the path.

Release 1.0
-----------

On the final database of release 1.0 (commit f0d0af7, its SPEF), the core
registers spread from 361.4 to 464.1 ps:

=============================================  =====  ======  ======  ======  ======
Group                                          Count  Min     Mean    Max     Spread
=============================================  =====  ======  ======  ======  ======
Ungated                                        4631   397.9   417.3   464.1   66.1
Cost unit gates (winner, candidate, job)       191    361.4   373.9   386.2   24.8
``u_seq.u_result_gate``                        66     378.3   381.6   384.4   6.1
Line gates of ``u_interp`` (two)               1792   380.4   407.0   451.5   71.1
Accumulate gates of ``u_satd`` (two)           2432   395.6   400.8   407.0   11.4
Gates of ``u_residual`` (five)                 880    403.6   415.1   458.8   55.2
=============================================  =====  ======  ======  ======  ======

By the cells on the path besides the builder's own buffers, lateness follows
the number of wire repeaters that ``repair_clock_nets`` and the builder's
``-repair_clock_nets`` add to long branches (all on the gated trees' paths,
1.0 final database)::

   Cells on the path                             count      min     mean      max
   repeater 2, port 1                              976    380.4    390.7    404.4
   repeater 3, port 1                              576    400.3    420.3    434.7
   repeater 4, port 1                             2672    395.6    404.4    451.5
   delay 5, repeater 3, fix 1, port 1               16    462.4    463.4    464.1

The ungated registers went through one clock fix repeater, which the fix
stage put on the register tree's top net after the full reroute, and the
latest leaf (``clkbuf_leaf_133_core_clk_regs``, 16 registers at 463.4 ps) sits
behind two repeaters and that fix repeater. The south logic field held the
earliest registers (362.9 ps, the cost unit beside the ports) and the
channels between the SRAM stacks the latest (464.1 ps).

Three causes were found:

* The tree stage's setup repair resized the tree. On the tree database of
  1.0 the cost unit's gated registers read 448 to 452 ps on placement
  parasitics, and after ``repair_timing`` 390 to 393 ps, while the ungated
  ones stayed at about 415 ps. Nothing held the tree, so the repair sped up
  the gates' tree by 25 to 60 ps.
* The finish stage's ``repair_design`` resized two wire repeaters on clock
  nets (``wire8211`` and ``wire8193``, ``BUFx6f`` to ``BUFx12f``), and its full
  reroute lengthened the register tree's top net and two SRAM branch nets
  past 60 ps, which the clock fix stage then split with four repeaters.
* Weak wire repeaters (``BUFx3``, ``BUFx4f``) on long branches add 25 to
  30 ps each, and different branches get different numbers of them.

The placement estimate reads the long, repeated branches of the gates' tree
slower than the extraction does: on the same 1.0 final database the
accumulate registers read 438.7 ps estimated and 400.8 ps extracted, the
ungated 429.7 and 417.3 ps. Other wire models (M6, scaled resistance and
capacitance) moved every group but none matched all of them, so balancing
on the estimate keeps an error of about 25 ps between the two trees.

Changes
-------

Commit 4b9e5d8 makes these changes:

* ``flow/clock_cells.tcl`` records the tree's cells when the tree stage ends
  (``build/rusizi_bpr/cts/clock_cells.txt``). The tree stage's own repair,
  the global route repair and the post-route repair run with the tree's
  cells and nets dont-touch, and each stage then fails where a cell joined
  or left the tree or a tree cell changed its master. On the final database
  of release 1.0 the check fails as it should::

     clock_cells: clock_fix_repeater11736 (BUFx12f_ASAP7_75t_L) was not placed by the tree stage
     ...
     clock_cells: wire8211 changed from BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
     clock_cells: wire8193 changed from BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
     Error: clock_cells: 6 changes to the clock tree since the tree stage

* Tree nets over 40 ps at SS are upsized before they are split, so slew is
  fixed without adding a level.
* Gates whose registers are more than 12 ps early get a clock buffer at their
  clock input, and the register tree's root gets one while the gated
  registers are more than 12 ps late. With the tree held, no gate was early
  on the estimate, and the root took one buffer (18.4 ps late before, 1.8 ps
  after).
* The post-route stage repairs incrementally (section "Post-route repair"),
  so no full reroute changes the clock wires, and the clock fix stage is
  removed. ``make check-clocks`` still fails where a clock-path slew is over
  60 ps.

Release 1.1
-----------

Release 1.1 (commit 4b9e5d8, ``runs/release_1_1.rst``) built the tree with
these changes. The tree stage upsized 14 nets and split 4, delayed no gate
and put one buffer at the register tree's root::

   cts: gated registers arrive 18.4 ps after the ungated ones with 0 root delays
   cts: gated registers arrive 1.8 ps after the ungated ones with 1 root delays
   cts: SRAM branch leads the registers by 106.3 ps with 0 trunk delays

On the final database (its SPEF, late arrivals at SS):

=============================================  ===================  ===================
Figure                                         Release 1.0          Release 1.1
=============================================  ===================  ===================
Register skew, SS / FF                         102.6 / 61.8 ps      91.9 / 67.9 ps
Insertion min / mean / max, SS                 361.4 / 410.1 /      394.8 / 427.5 /
                                               464.1 ps             486.7 ps
Ungated registers, min / max, SS               397.9 / 464.1 ps     408.1 / 486.7 ps
Cost unit gates, min / max, SS                 361.4 / 386.2 ps     396.7 / 430.5 ps
Accumulate gates, min / max, SS                395.6 / 407.0 ps     413.0 / 425.1 ps
Clock-path slew, SS / FF                       54.8 / 43.7 ps       54.2 / 48.4 ps
SRAM branch lead, SS / FF                      86.6 / 46.6 ps       107.8 / 58.1 ps
Setup, ``func`` SS, registers / outputs        +15.2 / +25.8 ps     +19.8 / +10.7 ps
Hold at FF, base                               +1.9 ps              +7.9 ps
Cells added to the tree after the tree stage   4 (clock fix)        0
=============================================  ===================  ===================

The cost unit's gated registers no longer run early (397 ps at the earliest
against 361 ps), but the accumulate trees still sit about 17 ps ahead of the
ungated mean, as in release 1.0. Skew fell by 10.7 ps at SS, short of
the 70 ps aimed at, and rose at FF. Two causes remain, both seen on the
release 1.1 database:

* The root buffer overshoots. The estimate put the gated registers 18.4 ps
  late, but on the extraction the ungated registers' mean (435.0 ps) is
  later than every gated group's but one, by 14 ps on average. The
  estimate's bias between the two trees (about 25 ps, section "Release
  1.0") is larger than the 12 ps threshold.
* Wire repeaters still make the tails. The latest leaf,
  ``clkbuf_leaf_133_core_clk_regs`` (16 registers at 486.0 ps), hangs 56 um
  west of its branch point behind a ``BUFx4f`` from the builder's
  ``-repair_clock_nets`` and a ``BUFx3`` from ``repair_clock_nets``, about
  55 ps in all. Leaves with one repeater at the end read 451 to 454 ps::

     Cells on the path                                count      min     mean      max
     delay 5, balance 1, repeater 1, port 1            4097    408.1    433.3    455.4
     delay 5, balance 1, repeater 2, port 1             390    441.4    448.5    455.1
     delay 5, balance 1, repeater 3, port 1              16    485.1    486.0    486.7

A trial of the tree stage without either repeater pass, on the placed
database of release 1.0, did not converge: the slew passes upsized and split
tree nets in all six passes (13, 6, 7, 10 and 8 splits after the first), and
the SRAM branch's lead fell to 41 ps on the estimate. It was stopped after
the tree stage. The next step is to replace the weak repeaters with the
tree's own buffer size and to balance the register tree's root on a
calibrated estimate, or without the root buffer.

Where the estimate errs
-----------------------

The tree stage balances on the placement estimate, with clock wires taken as
M5. ``make clock-leaves`` was run on release 1.1's tree database on that
estimate (``SPEF=none``), on its global route database on a new global route
(``SPEF=global_route``, added in 70e8d4b, then with clocks on M5 and M6 as
that database was routed; M6 and M7 from e08566b), and on its final database on the
extraction. The tree is held from the tree stage on, so the three read the
same tree. Mean register arrival at SS, in ps:

==================================  ==========  ============  ===========
Registers                           Placement   Global route  Extraction
==================================  ==========  ============  ===========
Ungated                             435.6       454.6         435.0
Accumulate gates of ``u_satd``      448.0       462.9         418.3
Winner gate of ``u_cost``           450.3       463.1         429.3
Job gate of ``u_cost``              429.0       439.5         402.6
Line gate 0 of ``u_interp``         426.6       444.1         426.5
==================================  ==========  ============  ===========

Neither estimate ranks the groups as the extraction does. A one-off probe
(a Tcl script that was not kept) timed three register clock paths of the
final database on the placement estimate and on the extraction stage by
stage. Each ``BUFx12f`` that drives a neighbour reads 0.5 to 2 ps slower on
the estimate (``delaybuf_14``: 18.6 against 17.5 ps), which adds up to
20.7 ps over the 14 stages into the winner gate's registers, while the
register tree's top net is routed longer than estimated (31.5 against
23.9 ps of slew at its load), so that the ungated register read only 7.2 ps
slower. No estimate before route therefore balances the gated and ungated
trees to within 10 ps.

Trials after release 1.1
------------------------

Repeaters given the tree's buffer (commit 70e8d4b, kept). The tree stage
gives the 38 wire repeaters of both repeater passes the tree's
``BUFx12f_ASAP7_75t_L`` and takes them into its slew passes, and takes 16 ps
off the estimate's reading before it delays the register tree's root (release
1.1: 18.4 ps late on the estimate before the root buffer; on the extraction
the gated registers came 14 ps early after a buffer that the estimate put at
16.6 ps, so about 2.6 ps late without it). On release 1.1's placed database,
in a scratch build on four threads, the stage put no buffer at the root
(13.3 ps late on the estimate) and the SRAM lead read 88.4 ps on the
estimate. Routed and extracted, before the post-route stage:

==================================  ===================  ===================
Figure at SS, extraction            Release 1.1 (final)  Trial (routed)
==================================  ===================  ===================
Register skew                       91.9 ps              87.1 ps
Ungated registers, min / max        408.1 / 486.7 ps     395.5 / 466.4 ps
Latest group                        ungated leaf 133     line gate 0 of
                                                         ``u_interp``, 482.4 ps
Worst clock-path slew               54.2 ps              63.1 ps (fails)
SRAM branch lead                    107.8 ps             87.9 ps
==================================  ===================  ===================

The tail behind two weak repeaters is gone, but the line gate's channel
leaves now make the maximum, and check-clocks fails on the routed tree:
``sram_clk_stack_buffer8181/A`` reads 63.1 ps and
``clkbuf_1_1_0_core_clk_regs/A`` 61.7 ps. Release 1.2's first whole run, of
8e9732f with release 1.1's tree stage, failed the same check at another pin
(``sram_clk_driver_u_win_a_l1_right8174/A``, 64.3 ps). The stack net of the
trial, 57 um from a repeater to the stack buffer, extracted at 1,568 ohm and
16.9 fF, about 27 ohm per um where the estimate takes M5 at 19. Release 1.1's
54.2 ps on the same kind of net was a matter of its route.

Leaf balance on the extraction (commit 70e8d4b, taken out in 1995d7f). A step
of the post-route stage, after the first extraction, put clock buffers ahead
of each core_clk leaf buffer whose registers arrived early against the
registers' 95th percentile at SS (one per 18 ps, three at most), with every
other cell locked and only the changed nets routed again. On release 1.1's
routed database, in a scratch build on three threads:

* 828 buffers ahead of 540 of the 668 leaves (target 448.3 ps), 911 nets
  routed again in two router rounds (one DRT-1231 stop);
* register skew 55.4 ps at SS (434.2 to 489.6 ps) and 45.8 ps at FF;
* after it, setup -2.2 ps at one endpoint and hold -10.9 ps at FF, which two
  repair rounds closed with 404 hold buffers (no miss left);
* but check-clocks failed: the new buffers' inputs load the nets above the
  leaves more than the leaf buffers' inputs did, which took five clock pins
  to 61.2 to 63.9 ps at SS, and 797 of the new nets, each a few um from its
  leaf buffer, carried no wire capacitance on the extraction.

The step was taken out again, since it broke the plan's 60 ps clock-path
slew limit. A trim buffer with no larger an input than the leaf buffer's,
set a few um away from it, would answer both failures; it was not tried.

Clock nets at twice the width (commit a03b179, taken out in 8ee8c6e). The
global route stage gave the 257 clock nets above the leaves a non-default
rule of twice the width and spacing on M4 to M7, to halve their resistance.
Global route passed with no overflow and 967 hold buffers, but the detailed
router's first pass left 30,542 violations against 18,086 without the rule,
8,582 of them Rect Only on M4 to M6 and 1,255 metal spacing on M5 (11
without), and its second pass left 12,223, of which 9,160 were Rect Only,
more than before. The release run of a03b179 was stopped there, 58 minutes
in.

Clock wires repeated at 40 um (commit 8ee8c6e). The nets that failed on the
routed trees of 8e9732f and 70e8d4b were 57 and 59 um long, just under the
60 um at which ``repair_clock_nets`` repeated them, so the tree stage
repeated at 40 um. It put 86 repeaters on the tree against 38, and its
release run (``runs/release_attempts.rst``) was stopped after detailed route,
since ``make check-clocks`` on that routed database failed:

==================================  ===================  ===================
Figure, extraction after route      70e8d4b (60 um)      8ee8c6e (40 um)
==================================  ===================  ===================
Register skew, SS / FF              87.1 / 57.6 ps       131.0 / 79.5 ps
Register insertion max, SS          482.4 ps             544.6 ps
Worst clock-path slew, SS           63.1 ps              74.7 ps
Worst clock-path slew, FF           55.9 ps              64.7 ps
SRAM branch lead, SS / FF           87.9 / 47.6 ps       90.8 / 48.4 ps
==================================  ===================  ===================

The worst pin moved to the input of the line gate's first split,
``clkbuf_1_1_0_u_interp.g_delay[0].line_clk/A``, and the extra repeaters on
the gated trees spread the registers by 131 ps.

Lower slew targets for the upper nets (not committed). On release 1.1's
placed database, two scratch builds of the tree stage of 70e8d4b held nets
whose loads are all buffers or clock gates to 30 ps and to 25 ps on the
estimate (the leaf nets kept 40 ps), and repeated a net with one far load at
its middle. Neither converged: the slew passes still split 5 and 29 nets in
their sixth pass, and the trees came out unbalanced, the gated registers
57.2 ps late (30 ps) or 56.9 ps early (25 ps) on the estimate, and the SRAM
branch led by 0.6 and 23.8 ps against about 90 ps. Both were stopped after
the tree stage.

The tree stage at the end of these trials is that of 70e8d4b: the repeaters
given the tree's buffer and the estimate's bias taken off, with clock wires
repeated at 60 um, no non-default rule and no leaf balance. Its routed tree
fails the 60 ps limit on two pins by up to 3.1 ps, as the tree of release
1.1's stage did on the second run of 8e9732f by 4.3 ps, both routed with
clocks on M5 and M6.

Clock routed on M6 and M7 (commit c52d3ee, kept). The global route,
detailed route and incremental route stages route clock nets on M6 and M7,
whose wires have about 0.6 times M5's resistance in the flow's layer table.
From the tree database of 70e8d4b's stage (the same as in
``cts_tree_repeaters``), in a scratch build on 14 threads: global route with
no overflow and 1,051 hold buffers, detailed route clean (17,808 violations
after the first pass, none at the end), and ``make check-clocks`` on the
routed database passed every item:

==================================  ===================  ===================
Figure, extraction after route      Clocks on M5 and M6  Clocks on M6 and M7
==================================  ===================  ===================
Worst clock-path slew, SS / FF      63.1 / 55.9 ps       49.8 / 36.6 ps
Register skew, SS / FF              87.1 / 57.6 ps       79.0 / 52.7 ps
Register insertion min / max, SS    395.3 / 482.4 ps     384.1 / 463.1 ps
SRAM branch lead, SS / FF           87.9 / 47.6 ps       82.8 / 43.6 ps
==================================  ===================  ===================

The worst pins are now the SRAM clock drivers' outputs (49.8 ps), on their
own short nets; the stack buffers' inputs, 63.1 ps before, read at most
36.6 ps at FF and are not among the five worst at SS. The SRAM lead fell by
about 5 ps at both corners, to 43.6 ps at FF against the 60 ps that the plan
derives; the flow's hold repair covers SRAM inputs as in release 1.0, whose
branch led by 46.6 ps at FF. This trial stopped at detailed route. Release
1.2 (commit 3635494) built the same tree to sign-off: 49.8 ps of slew at SS,
78.9 ps of register skew, and 82.6 / 43.5 ps of SRAM lead after its
post-route repair, with SRAM input hold at FF at 8.2 ps in sign-off
(``runs/release_1_2.rst``).

Hold into the winner register
-----------------------------

Hold at FF binds at the winner register in both revisions of release 1.1
(``u_cost.pend_vector_q[17]`` to ``u_cost.best_vector[17]``: +7.9 ps base,
+5.8 ps ECO). The flow's own timing read that path 8 ps better than the
sign-off: ``keep_compare_margin`` sets a setup uncertainty on the winner
register's clock pins, and a pin's uncertainty replaces the clock's for the
hold check too, which then ran without the SDC's 8 ps. So no stage repaired
it, and the ECO's post-route timing read no hold under 8 ps where the
sign-off reads 5.8 ps. The flow now sets the pins' hold uncertainty to 8 ps
as well (commit bab9660).
