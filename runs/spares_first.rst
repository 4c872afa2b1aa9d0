Spares, gate clones and port budgets at the mean: first runs
============================================================

These runs prepared release 1.3: spare islands in the base, the clock gates
cloned, the clock estimated on M6 and M7, the SRAM lead moved both ways, the
port budgets counted from the registers' mean arrival as a number, and the
metal-only revision. None of them is a release. The commits named are those
whose files the run used; where a run used uncommitted files, the record says
which commit later held them.

Port budgets against the mean arrival
-------------------------------------

Up to release 1.2 the SDC counted each port budget from the register nearest
the mean clock arrival (``-reference_pin``). Sign-off's report of release 1.2
shows the capture clock of ``scan_out[7]`` at ``u_fill.win_wr_data[54]``, 408.8
ps at SS, the late arrival of that register; the input side takes its early
arrival. The mean at SS is 380.4 ps, so the outputs were timed against an
edge 28 ps late.

The constraints of commit 8a90233 set each budget as a number against the
ideal edge moved to the mean (``mean_clock_arrival``). ``signoff run
--only timing`` on release 1.2's base with them (3635494's database,
4 threads)::

   PASS  sdc          21 of 21 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  slack        35 of 36 items passed
           fail output_setup/func/SS: -0.002141 ns (at least 0),
           u_fill.beat_data[123]$_DFF_P_/QN to scan_out[7]

So sign-off reads this form, and release 1.2's worst output is -2.1 ps
against the mean. Hold is unchanged (8.2 ps at FF).

The budgets take the mean as the timer holds it when the SDC is read. The
global route stage read the SDC before any parasitics, so the mean lacked the
clock wires: the first global route with the new budgets started its hold
repair at -77.0 ps and put up to ten hold buffers in front of input
registers, and the post-route timing of that database then read -148.4 ps of
setup at ``u_fill.beat_data[16]``. With the SDC read after the estimate
(3a2c114), the next global route started at -16.6 ps of hold and -24.1 ps of
setup.

Spare islands
-------------

The placement stage of aabf82a puts 71 islands of 16 cells after the tie
repair (``make place``, 6 threads)::

   spares: street from (2.2 2.2) to (202.2 74.9) um, 8 by 3 islands
   spares: interpolation from (35.4 74.9) to (89.2 263.5) um, 2 by 8 islands
   spares: satd from (122.4 74.9) to (169.0 263.5) um, 2 by 8 islands
   spares: 71 islands, 1136 cells, 147.0 um2
   spares: 67 islands clocked from core_clk
   spares: 4 islands clocked from ring_clk

========================= ======= =====
Region                    Islands Cells
========================= ======= =====
Street, on the pitch      24      384
Interpolation channel     16      256
SATD channel              16      256
Cost unit                 4       64
Sequencer state           3       48
Ring slave                3       48
Job registers             2       32
Result registers          3       48
Total                     71      1,136
========================= ======= =====

The first version hung the result islands' flops on the result gate. On its
global route database, sign-off's equivalence check (``--only
equiv,structure``) passed every other spare flop, whose next state is its
tied input, but left these three undecided::

   ERROR equiv   5 of 6 items passed
           error registers: 3 of 10210 registers' next states are undecided:
           spare_68_flop0, spare_69_flop1, spare_70_flop1

Behind a clock gate a spare's next state holds its own unknown state. The
result islands are now ungated (aabf82a), and the metal-only revision's
result bits load through an AO22 and an inverter with ``result_load``. The
same run showed that ``global_connect`` skips a dont-touch cell, so the spare
gates had no supply pins; the stage now ties them first.

``make spare-selftest`` resizes one spare flop and removes another on a
placed database, which the check rejects::

   spare_cells: spare_10_flop0 changed from SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L
   spare_cells: spare_12_flop1 (SDFHx1_ASAP7_75t_L) was removed
   resized_spare: PASS, the check rejects the changed spares

Clock tree
----------

The tree stage of acb96b0 (clock estimated on M6 and M7, the lead moved both
ways) ran twice on the same placed database with spares, once with the four
large gates and the two ``u_residual`` gates of over 200 registers cloned
into 46 more gates of at most 128 registers, and once without. ``make
check-clocks`` on the tree databases, placement estimate:

=================================== ============== ==============
Figure                              Without clones With clones
=================================== ============== ==============
Register skew, SS                   91.1 ps        91.1 ps
Register skew, FF                   63.7 ps        56.5 ps
All core_clk registers, SS          400.0 to 491.1 403.4 to 494.5
Lead delays added                   1              4
SRAM lead, SS and FF                134.9, 79.4 ps 138.1, 83.2 ps
=================================== ============== ==============

The clones bring the gated registers together but leave the skew at SS,
which now lies within the ungated tree itself (91.1 ps over 4,759
registers). ``make clock-leaves`` on the tree database puts the latest leaves
behind two wire repeaters on branches that run into the channels
(``clkbuf_leaf_226_core_clk_regs`` at 488.2 ps, (152.5, 112.9) um) and the
earliest on short branches in the street (430.8 ps). A trial that delayed
each leaf more than 25 ps ahead of the latest by one clock buffer took 809
buffers in three passes, and the tree stage's hold repair then started at
-227.7 ps; it was stopped. The clones were kept.

The loop that moves the SRAM lead found the trunk from the wire repeaters on
its first run and delayed two of the three SRAM stacks instead of the
registers (the lead fell to -16.4 ps at FF after five delays); it now finds
the trunk buffer by name.

Hold at the SRAM inputs
-----------------------

Release 1.2's flow read the SRAM inputs' hold 4 ps better than sign-off
after its post-route repair. On its routed database the flow's timing and
sign-off's agree to 0.000 ps on all 2,941 SRAM inputs, with sign-off's own
SEQ Liberty or the kit's, its SPEF or the flow's, one corner or two, the SDC
read before or after the SPEF. The gap is in the repair session: ``read_spef``
leaves the repairs with no parasitics source, so a net that ``repair_design``
edits keeps its extracted wire. ``_115911_`` (INVx4) drove 48.3 fF before the
repair; the repair moved its far loads behind a buffer, the session still
timed 42.3 fF, and the routed net carries 9.9 fF:

================================ ============== ========
Binding path to ``wd_in[49]``    Repair session Sign-off
================================ ============== ========
SRAM clock path                  203.359 ps     203.478
Launch clock path                215.625        215.588
Data path                        61.453         49.759
Slack                            20.036         8.185
================================ ============== ========

With ``est::set_parasitics_src placement`` after the constraints (5f35ab9),
the repair step on release 1.2's routed database read the inputs under 14 ps
within 0.15 ps of the routed result, and the worst SRAM input hold became
12.0 ps. On a database with a heavy setup repair (the -148.4 ps above) the
same step failed in ``repair_timing`` with ``GRT-0703 No segment was found
in the routing that connects to the pin position``; without the line it
completed (650 cells, 1,102 nets).

``make sram-hold-buffers`` counts no hold buffer in front of an SRAM input on
release 1.2's final database or on the first global route with spares.

Views
-----

``scripts/check_views.py`` now compares every port with sign-off's endpoint
table. On release 1.2's base with the new constraints (views built again in a
scratch folder, 4 threads) 24 checks passed, and each mode and corner agreed
within 0.0006 ps over 965 or 966 figures. The timing models agreed with the
netlist timed as they were written within 0.003 ps at inputs and 1.06 ps at
outputs. ``make views-selftest`` rejected all ten bad inputs. Timed with the
plain SDC as a chip would, the models read optimistic at SS by up to 22.6 ps
on input setup (``ring_out_ready``), 42.4 ps on input hold
(``fill_tdata[126]``) and 24.6 ps on output hold (``fill_tready``).

Unit placement
--------------

``make unit-regions`` on release 1.2's final database finds ``u_satd`` 9.4%
inside the SATD channel, ``u_fill`` 42.8% and ``u_interp`` 48.6% inside the
interpolation channel, and every other unit and port register group at least
94% inside its region. The plan's floorplan section now gives this placement,
and the units stay unguided.

The base with spares, signed off in part
----------------------------------------

A clean clone of aabf82a, brought to ef727ff and ce90cb9's stage keys as
the faults above were fixed, built the base at 6 and then 8 threads: the tree
stage from fef97b0 on (the clones' enables buffered before the tree is held;
held, they reached 817 ps of slew after routing, and released, the global
route's repair stopped with RSZ-3006 at a clone's enable), then global route
(908 hold buffers), detailed route (0 violations) and the post-route stage
(one round, 100 cells and 195 nets, 37.2 min). It is a development build, not
a release: its stages ran from several commits.

``signoff run --only timing,equiv,structure,placement,grid,routing,macros,ir``
on it passed all 15 groups (``SIGNOFF PARTIAL``; DRC, LVS, antenna, power,
the function checks and the frozen, goal and record checks were not run):

=============================== ======================================================
Figure                          Value
=============================== ======================================================
Setup, SS, registers            +5.3 ps (``job_data[65]`` to ``u_seq.job_data_q[65]``)
Setup, SS, outputs              +50.4 ps (``scan_out[7]``)
Setup, TT and FF                registers +141.3 and +198.0 ps, outputs +138.2 and +190.2 ps
Setup, ``shift``                +4,372 ps SS, +4,561 TT, +4,667 FF
Hold, SS, TT and FF             +33.4, +20.6, +10.0 ps, both modes
Binding hold at FF              scan path into ``u_interp.g_column_sum[7].kept[30]``
IR drop                         VDD 1.06%, VSS 0.78%
Register skew (check-clocks)    110.1 ps SS, 73.5 ps FF
Insertion, min / mean / max     398.3 / 444.8 / 508.4 ps SS, 231.3 / 260.8 / 304.8 ps FF
Worst clock-path slew           56.3 ps SS, 40.6 ps FF
SRAM lead                       122.9 ps SS, 68.4 ps FF (range 50 at FF to 200 at SS)
Hold buffers at SRAM inputs     0
Furthest port register          +41.3 ps (fill, ``u_fill.beat_kind[1]``), within sign-off's window
Cells                           86,768 standard cells, 18.4% SLVT, 57.95% utilization
Spares                          1,136 cells in 71 islands, 147.0 um2
=============================== ======================================================

``runs/spares.png`` (``scripts/spare_picture.tcl`` on this build's final
database) shows the islands: red on ``core_clk`` or without a clock, blue on
``ring_clk``, over the macros in grey.

Against release 1.2, hold at FF rose from 8.2 to 10.0 ps and no longer binds
at an SRAM input, the outputs keep +50.4 ps against the mean (release 1.2:
-2.1 ps against the mean), and register setup fell from +14.2 to +5.3 ps at an
input port, which the mean-edge budgets now time from the mean instead of a
register's early arrival. Register skew grew from 78.9 to 110.1 ps at SS: the
routed tree keeps the estimate's spread in the ungated tree (91.1 ps) and adds
to it, and the SRAM branch itself spreads 34.2 ps at SS against about 11 ps on
the estimate. That cause was not traced further in this session.
