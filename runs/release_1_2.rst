Release 1.2: both revisions from an empty build, the clock on M6 and M7
=======================================================================

The release was built in a fresh clone of commit 3635494 with an empty build
folder and an empty home folder, by one ``make -j2 release THREADS=8``. Every
OpenROAD stage ran on eight threads, and ``-j2`` let the ECO revision's
synthesis, the ECO stage and the two sign-offs overlap where the Makefile
allows. The command started at 09:59 and ended with exit status 0 after
145.3 minutes. The part that ``make signoff`` makes, both revisions'
sign-off and own checks, was done about 122 minutes in.

Against release 1.1 (``runs/release_1_1.rst``) it carries the hold
uncertainty fix and the ECO stage's hold repair of bab9660, the tree stage of
70e8d4b (wire repeaters given the tree's buffer, the estimate's bias taken
off before the root delay), the clock routed on M6 and M7 (c52d3ee), and the
post-route stage reading the SDC after the extraction (3635494,
``runs/release_attempts.rst``).

The base reached its GDS after 66.7 minutes:

==============================  ==========
Stage                           Minutes
==============================  ==========
Synthesis                       1.6
Floorplan and power grid        1.5
Placement                       7.4
Clock tree                      4.5
Global route and repair         7.7
Detailed route                  22.6
Post-route repair               21.3
GDS                             0.2
==============================  ==========

The ECO revision took 17.7 minutes from the base's GDS to its own (cones,
edits, one incremental route round of 165 nets, the hold-only post-route
step, final database, GDS). The base's sign-off and own checks, the ECO's
sign-off and own checks, both release runs and the views of both revisions
took the rest.

Global route had no overflow and inserted 1,051 hold buffers; detailed route
ended with no violation.

Post-route repair
-----------------

Extraction of the routed base found one setup miss (``wns max -0.79``, at
``scan_out[7]``), one endpoint under 8 ps of hold at FF and 5 slew misses.
One round of incremental repair resized 19 cells and inserted 54 buffers on
37 nets for slew, inserted 44 hold buffers, and swapped one cell's threshold
flavour on the ``scan_out[7]`` path; with every other cell locked, the 118
new and changed cells were legalized and only their 226 nets were routed
again. Timing again found no miss, so no second round ran::

   finish: setup misses 1, hold below 8 ps 1, slew misses 5, capacitance misses 0
   finish: 118 cells added or resized, 226 nets to route again
   finish: setup misses 0, hold below 8 ps 0, slew misses 0, capacitance misses 0
   finish: 0 misses remain after 1 repair rounds, 19.4 minutes

The clock tree check passed after every repair (``clock_cells: the clock tree
holds the 11216 cells of the tree stage``). The ECO revision's hold-only step
found no endpoint under 8 ps at FF (``finish: 0 misses remain after 0 repair
rounds``) and inserted nothing.

Verdicts
--------

===================  ===================================  =========================================
Revision             ``signoff run`` (``--record``)       ``signoff run --release``
===================  ===================================  =========================================
``rusizi_bpr``       SIGNOFF PASS, 28 passed              SIGNOFF PASS, 29 passed
``rusizi_bpr_eco``   SIGNOFF PASS, 29 passed              SIGNOFF PASS, 30 passed
===================  ===================================  =========================================

``signoff/pending`` is empty. The own checks passed on both final databases:
check-clocks, check-cells, the scan shift through nine chains, the four-state
reset simulation and the step turnaround (each on the revision's RTL), and
eco-ready. The views of both revisions were written and timed in OpenSTA
against each sign-off report: all 24 figures of each revision agreed within
0.0005 ps. The base's table::

   mode   corner  check  sign-off ps   OpenSTA ps difference  result
   func   SS      setup      14.2160      14.2164     0.0004  ok
   func   SS      hold       21.7510      21.7510     0.0000  ok
   func   TT      setup     121.4050     121.4055     0.0005  ok
   func   TT      hold       16.4430      16.4430     0.0000  ok
   func   FF      setup     173.5190     173.5189    -0.0001  ok
   func   FF      hold        8.1850       8.1852     0.0002  ok
   shift  SS      setup    4367.1700    4367.1702     0.0002  ok
   shift  SS      hold       21.7510      21.7510     0.0000  ok
   shift  TT      setup    4558.3330    4558.3333     0.0003  ok
   shift  TT      hold       16.4430      16.4430     0.0000  ok
   shift  FF      setup    4665.4570    4665.4569    -0.0001  ok
   shift  FF      hold        8.1850       8.1852     0.0002  ok
   check_views: 12 passed, 0 failed

The ECO revision's read 8.1850 and 8.1852 ps of hold at FF.

Figures
-------

The SRAM paths, the power and the drop rest on the SRAMs' typical-only view,
so those figures are estimates.

==============================================  ===================  ===================
Figure                                          Base                 ECO
==============================================  ===================  ===================
Setup, ``func`` SS, registers / outputs         +14.2 / +26.2 ps     +14.2 / +26.1 ps
Setup, ``func`` TT, registers / outputs         +188.2 / +121.4 ps   +189.5 / +120.2 ps
Setup, ``func`` FF, registers / outputs         +227.2 / +173.5 ps   +227.2 / +173.5 ps
Setup, ``shift`` SS / TT / FF                   +4,367 / +4,558 /    +4,367 / +4,558 /
                                                +4,666 ps            +4,666 ps
TNS, every mode and corner                      0                    0
Hold, both modes, SS / TT / FF                  +21.8 / +16.4 /      +21.7 / +16.4 /
                                                +8.2 ps              +8.2 ps
Register skew, SS / FF (check-clocks)           78.9 / 52.2 ps       78.8 / 52.2 ps
Register insertion min / mean / max, SS         384.1 / 409.9 /      384.1 / 410.0 /
                                                463.0 ps             463.0 ps
Register insertion min / mean / max, FF         217.9 / 238.7 /      the same
                                                270.1 ps
Clock-path slew, SS / FF (check-clocks)         49.8 / 36.9 ps       49.8 / 36.9 ps
SRAM branch lead, SS / FF                       82.6 / 43.5 ps       82.7 / 43.5 ps
Port skew, ``core_clk``, SS / TT / FF           11.4 / 14.0 /        11.3 / 14.0 /
                                                15.2 ps              15.2 ps
Mean register arrival in the port skew check,   380.4 / 231.0 ps     the same
SS / FF
Static drop, VDD / VSS                          1.05% / 0.78%        1.05% / 0.78%
Power at the workload                           120.42 mW            120.43 mW
Compare and select slack, SS                    179.8 ps             184.2 ps
Cells at synthesis                              77,258               76,412
Placed standard cells, SLVT share               83,727, 18.9%        83,797, 18.9%
Utilization                                     57.2%                57.2%
Wire                                            699,736 um           700,790 um
ECO cells added / moved / removed               -                    113 / 0 / 43
==============================================  ===================  ===================

Setup at SS binds at registers in ``u_interp``
(``u_interp.g_row_filter[6].g_phase[1].u_phase/q[3]`` to
``u_interp.g_row_sum[6].kept[5]``), and at the outputs at ``scan_out[7]``
from ``u_fill.beat_data[123]``. At TT and FF the register setup figure is the
scan input path from ``scan_in[6]``.

Hold at FF binds at an SRAM input in both revisions and both modes:
``u_fill.win_wr_data[49]`` to ``u_win_b_l0_left.u_ram/wd_in[49]``, 8.2 ps,
over the 6 ps that the specification's clock section keeps for the chip's
flat timing. At SS the worst hold is a scan path into
``u_interp.delay_line[913]`` (21.8 ps), at TT one into
``u_interp.delay_line[1184]`` (16.4 ps). The flow's own timing read the SRAM
inputs at 12.0 ps or more after its repair (``u_target.u_ram/wd_in[196]`` the
worst), about 4 ps better than the sign-off; the 2 ps that the flow keeps for
the difference between the two timings did not cover it there, and the
12 ps repair margin did.

Register skew is 78.9 ps at SS, against 91.9 ps in release 1.1 and the 70 ps
that the plan aims at; the SRAM branch leads the registers' mean by 82.6 ps at
SS and 43.5 ps at FF.

Not run
-------

The flat timing of a top with these views was not run, since the block has
no top in this project.
