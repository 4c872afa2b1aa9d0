First routed block and whole sign-off
=====================================

The first pass took the clock tree stage's third run (commit 55c0645, see
the clock tree record) through global route, filler placement and detailed
route on eight threads, streamed the GDS with the ``make gds`` recipe, and
ran ``signoff run signoff/rusizi_bpr.toml`` on a copy of that build with
``-j 6``. The RTL of this pass is the revision before commit 4e92443, which
Yosys proves equivalent unit by unit. Figures that rest on the SRAMs'
typical-only view are estimates.

Detailed route
--------------

The router took 27 min 47 s and 17.9 GB, from 17,203 markers after the
first iteration to 7 after the last::

   violation type: Metal Spacing
       srcs: inst:u_win_b_l1_left.u_ram net:u_win_b_l0_right.rd_data\[0\]
       bbox = (89.1940, 169.9200) - (89.2300, 169.9680) on Layer M4

All seven sit where the ``rd_out[0]`` pin at the foot of one SRAM meets the
obstruction of the abutted SRAM below it. Signal wire came to 696,313 um
with 799,170 vias (M2 136,590 um, M3 266,592 um, M4 98,817 um, M5 112,383
um, M6 37,399 um, M7 44,532 um).

Sign-off
--------

The verdict was FAIL, with 7 checks passed. Most failures were rows of
``signoff/pending`` under which nothing failed any more: equiv, rtl,
placement, macros, grid, antenna, power, drc, lvs, corners, parasitics,
sdc, constrained and exceptions. The checks that failed on the design:

=============  ==========================================================  =================================
Check          Seen                                                        Action
=============  ==========================================================  =================================
netlist read   Yosys stopped on ``scan_out_repeater7737``, a cell and a    Buffers named apart from their
               net of one name                                             nets (aab738e); this run used a
                                                                           copy with 16 nets renamed
structure      30 constant result bits, 16 unread fill bits, and 9 scan    Entries for the first two
               outputs with two drivers                                    (e934ddd); the stitch removes the
                                                                           dead drivers (8d4cdd7)
crossings      6 groups with no entry                                      Entries (e934ddd)
routing        the 7 M4 markers above                                      0.48 um between stacked SRAMs
                                                                           (fbf5810)
electrical     153 pins over the 320 ps Liberty slew, worst 8.1 ns, all    One tie cell for each load
               loads of one TIELO cell across the die                      (1dc5443)
slack          hold -7.9 ps at SS and -10.5 ps at FF on shift paths        Post-route repair stage
               (62 endpoints at FF); setup +24.5 ps                        (da3327f)
clocks         port skew 51.7 ps against 42.1 ps at SS (3 of 427 port      Open
               registers), 42.8 ps at TT
ir             VDD 3.72%, VSS 2.93% against 2%                             Denser M7, M8 and M9, bump rows
                                                                           (61c35a7)
gatesim        every run fails on both netlists: the testbench judges      Testbench fix
               outputs before the synchronized reset has acted
record         no ``runs/signoff.csv`` yet                                 A whole run with ``--record``
=============  ==========================================================  =================================

Passed: lock, size, design, bench, coverage, mutants and goals. DRC found
no marker outside the 17 rules that stock blocks break too, on 114 of the
567 windows. LVS traced the metal to the cells' pins (the kit has no LVS
deck). The figures of the run: 77,606 cells synthesized, die 54,302 um2,
power 119.97 mW (estimate), setup slack +24.5 ps, hold slack -10.5 ps.

The own clock check on the same database (``make check-clocks``) read 78
clock pins over 60 ps at SS (worst 129.7 ps) and 115.2 ps of register skew
at SS, with the SRAM branch 121.0 ps ahead at SS and 64.2 ps at FF.

Not done in this pass: the post-route repair stage (written after it), the
hand-off views, and the scan shift simulation on this netlist.
