Release runs after release 1.1
==============================

Release 1.1 (commit 4b9e5d8, ``runs/release_1_1.rst``) left the ECO
revision with 5.8 ps of hold at FF, under the plan's 6 ps, and commit bab9660
corrected the flow's hold timing into the winner register and ended the ECO
stage with a hold repair. Each run below is one ``make -j2 release
THREADS=8`` in a fresh clone with an empty build folder and an empty home
folder, as for release 1.1. None of them ended with both revisions signed
off. The next one, of 3635494, did, and is release 1.2
(``runs/release_1_2.rst``).

================  =========  ==========================================================
Commit            Minutes    End
================  =========  ==========================================================
8e9732f           33.7       Killed by the OOM killer in detailed route, while two
                             trial routes of about 16 GB each ran beside it
8e9732f           89.4       Base SIGNOFF PASS, then ``check-clocks`` failed: one clock
                             pin over 60 ps at SS; make stopped
70e8d4b           about 51   Stopped by hand in the post-route stage: its routed tree
                             (the same database as the trial ``cts_tree_repeaters``)
                             fails ``check-clocks``, and so does its leaf balance
a03b179           58         Stopped by hand in detailed route: 12,223 violations after
                             the second pass, 9,160 of them Rect Only
8ee8c6e           57         Stopped by hand after detailed route: its routed tree
                             fails ``check-clocks`` with 74.7 ps at SS and has 131.0 ps
                             of register skew
3c6f456           85.5       Base SIGNOFF FAIL: output setup at SS -0.009 ps at
                             ``scan_out[7]``, every other check passed; make stopped
================  =========  ==========================================================

The clock tree changes of 70e8d4b, a03b179 and 8ee8c6e and their trials are
described in ``runs/clock_tree.rst`` (sections "Where the estimate errs" and
"Trials after release 1.1").

Second run of 8e9732f
---------------------

The base reached its GDS after 61.0 minutes (synthesis 1.7, floorplan and
grid 1.7, placement 7.3, clock tree 4.7, global route 8.3, detailed route
19.5, post-route 16.7, GDS 1.2). The post-route stage repaired in one round
and left no miss (``finish: 0 misses remain after 1 repair rounds``). The
ECO stage built the ECO revision to its GDS in 19.6 minutes: 113 cells added,
6 of them registers, 43 removed, 165 nets routed again, and its hold-only
post-route step found no endpoint under 8 ps at FF on the flow's extraction
(``finish: 0 misses remain after 0 repair rounds``), so it inserted nothing.

The base's ``signoff run --record`` passed (SIGNOFF PASS, 28 checks), but
``runs/signoff.csv`` was not taken into the repository, since the run did not
end. Its figures (estimates where the SRAM view enters):

==============================================  ==========================
Figure                                          Base, second run of 8e9732f
==============================================  ==========================
Setup, ``func`` SS, registers / outputs         +22.2 / +6.1 ps
Setup, ``func`` TT / FF (worst)                 +111.8 / +169.2 ps
Hold, both modes, SS / TT / FF                  +22.9 / +18.4 / +10.7 ps
Hold at FF, binding endpoint                    ``u_residual.res_samples[26]``
                                                from ``u_residual.target_lane_q[34]``
Register skew, SS / FF (check-clocks)           86.8 / 64.3 ps
SRAM branch lead, SS / FF                       104.9 / 55.6 ps
Worst clock-path slew, SS / FF                  64.3 ps (fails) / 54.2 ps
Port skew (sign-off)                            23.2 ps
Static drop, VDD                                1.05%
Power at the workload                           120.33 mW
==============================================  ==========================

Hold at FF rose from 7.9 ps in release 1.1 to 10.7 ps, and the winner
register no longer binds: with the hold uncertainty of bab9660 the flow's
stages repaired the winner register's hold paths that they had read 8 ps too
good. Output setup at SS fell to +6.1 ps. ``check-clocks`` failed on
``sram_clk_driver_u_win_a_l1_right8174/A``, the input of one SRAM's clock
driver, at 64.3 ps at SS: a ``BUFx6f`` repeater of ``repair_clock_nets``
drives it and a second driver over 59 um. Release 1.1 had the same tree
structure and read 54.2 ps at its worst pin; the two routes differ because
the hold repairs moved cells. The ``make`` then stopped, so the ECO revision
was built but not signed off by the run.

The ECO revision's database of that run was then judged by hand, in the same
checkout, with ``signoff run signoff/rusizi_bpr_eco.toml -j 4 --out
build/signoff/eco_late`` (no ``--record``). It gave SIGNOFF PASS with 30
checks passed (frozen, LVS, DRC and record included; antenna, rebuilt,
levels and faults not applicable), in about 38 minutes:

==============================================  ==========================
Figure                                          ECO, second run of 8e9732f
==============================================  ==========================
Setup, ``func`` SS, registers / outputs         +22.2 / +6.1 ps
Setup, ``func`` TT / FF (worst)                 +110.3 / +169.2 ps
Hold, both modes, SS / TT / FF                  +17.6 / +14.2 / +9.2 ps
Hold, binding endpoint at every corner          ``u_cost.best_cost[17]``
                                                from ``u_cost.cost_q[17]``
ECO cells added / moved / removed               113 / 0 / 43
Register skew (sign-off)                        84.0 ps
Power at the workload                           120.34 mW
==============================================  ==========================

So with bab9660 both revisions keep more than the plan's 6 ps of hold at FF
in sign-off (10.7 and 9.2 ps), against 7.9 and 5.8 ps in release 1.1. The
ECO revision's own checks (``check-clocks`` and the rest) were not run on
it, and its tree is the base's, which fails ``check-clocks``.

Run of 3c6f456: the clock on M6 and M7
--------------------------------------

This run built the tree stage of 70e8d4b with the clock routed on M6 and M7
(c52d3ee) and the hold fix of bab9660. The base reached its GDS after 59.1
minutes (synthesis 1.4, floorplan and grid 1.5, placement 6.7, clock tree
4.3, global route 6.6, detailed route 19.6, post-route 18.7 with one repair
round, GDS 1.3). Global route had no overflow and inserted 1,051 hold
buffers, and detailed route ended with no violation, as in the trial
``clocks_m6_m7`` (``runs/clock_tree.rst``). The ECO revision reached its GDS
at 76.7 minutes.

The base's ``signoff run --record`` failed one item of one check, and the
``make`` stopped after 85.5 minutes, before the ECO revision's sign-off:

::

   FAIL  slack        35 of 36 items passed, 286 s
           fail output_setup/func/SS: -9e-06 ns (at least 0), u_fill.beat_data[123]$_DFF_P_/QN to scan_out[7]; 1 of 112 endpoints miss, by 9e-06 ns in all
   SIGNOFF FAIL rusizi_bpr (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make check-clocks`` passed every item on the same database, and
``make eco-ready`` passed. Figures of the base (estimates where the SRAM
view enters):

==============================================  ==========================
Figure                                          Base, run of 3c6f456
==============================================  ==========================
Setup, ``func`` SS, registers / outputs         +14.2 / -0.009 ps (fails)
Setup, ``func`` TT / FF (worst)                 +106.3 / +164.4 ps
Hold, both modes, SS / TT / FF                  +21.8 / +16.4 / +8.1 ps
Register skew, SS / FF (check-clocks)           78.9 / 52.2 ps
Register insertion min / mean / max, SS         384.1 / 409.9 / 463.0 ps
Register insertion min / mean / max, FF         217.9 / 238.7 / 270.1 ps
Worst clock-path slew, SS / FF                  49.8 / 36.9 ps
SRAM branch lead, SS / FF                       82.6 / 43.4 ps
Static drop, VDD                                1.05%
Power at the workload                           120.42 mW
==============================================  ==========================

The output budget of ``scan_out[7]`` counts from the register whose clock
arrival lies nearest the mean (``at_mean_arrival`` of the sign-off's SDC
library). The post-route stage read the SDC before it read the extraction,
so it chose that register without wires: ``u_interp.g_row_filter[0].operand[105]``,
whose clock arrives at 414.3 ps at SS once extracted, against 408.8 ps at
the sign-off's choice, ``u_fill.win_wr_data[54]``. The stage therefore read
the path at +5.5 ps where the sign-off reads 0.0 ps, and its setup repair,
with a margin of 5 ps, found nothing to do (``RSZ-0098 No setup
violations found``). Its miss count also took only slack under -0.01 ps as a
setup miss.

Commit 3635494 reads the SDC in the post-route stage (and in the final
database's report) after the extraction, and counts setup under 2 ps as a
miss, the margin that the stage keeps for the difference between its
extraction and the sign-off's. It was tried in the same checkout: the
post-route stage ran again at six threads from the routed database of this
run. It then read the routed block at -0.79 ps (``wns max -0.79``, setup
misses 1), and one round swapped one cell's threshold flavour on the
``scan_out[7]`` path, inserted 54 buffers for slew and 44 hold buffers, and
left no miss (20.0 minutes). ``signoff run --record`` of the base then gave
SIGNOFF PASS with 28 checks passed: setup at SS +14.2 ps at registers and
+26.2 ps at ``scan_out[7]``, hold +21.8 / +16.4 / +8.2 ps at SS / TT / FF,
the FF hold binding at an SRAM input (``u_win_b_l0_left.u_ram/wd_in[49]``
from ``u_fill.win_wr_data[49]``). The release of 3635494 then gave the
same figures from an empty build (release 1.2, ``runs/release_1_2.rst``).

Not run
-------

No views and no ``--release`` run of any of these runs, and no own checks
of the ECO revision of 8e9732f or 3c6f456. The ECO revision of 3c6f456 was
built and not signed off.
