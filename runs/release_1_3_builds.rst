Release 1.3 builds
==================

The base RTL now holds off the settings transfer while the ring reset is
asserted (20bedb4), so the block was laid out again from synthesis. This
record covers the builds made for that layout, each in a fresh clone with an
empty build folder at eight threads (``make -j2 release THREADS=8``), and the
development runs of the metal-only stage on the first build's ECO revision.

First build, 783319e
--------------------

The base reached sign-off in about two hours from synthesis. Sign-off failed
one group, and ``make check-clocks`` failed one item.

::

   FAIL  slack        30 of 36 items passed
         fail hold/func/SS: -0.03116 ns (at least 0), job_data[40] to u_seq.job_data_q[40]$_DFF_P_/D;
              53 of 23364 endpoints miss, by 1.442 ns in all
         fail hold/func/FF: -0.031518 ns (at least 0), job_data[71] to u_seq.job_data_q[71]$_DFF_P_/D
   FAIL slew/func/slow: 13637 clock-network pins checked, worst 66.4 ps, 2 over 60.0 ps
     clkbuf_2_0_0_u_interp.g_delay[0].line_clk_clone4/A               buffer_in       66.4
     clkbuf_2_1_0_u_interp.g_delay[0].line_clk_clone4/A               buffer_in       64.0

Every other group passed, among them equivalence, crossings (with the new
synchronizer), DRC, LVS, IR drop and the bench. The outputs met their budgets
against the registers' mean arrival: +20.0 ps at SS, +116.9 ps at TT and
+171.2 ps at FF, all at ``scan_out[7]``.

**Input hold.** The SDC sets each input's delays as numbers from one corner's
mean clock arrival, ``-min`` from the fast corner's. The flow's repair
sessions time both corners at once, so at the slow corner the ``job_data``
inputs read 190 ps short of hold (-195.0 ps at ``job_data[71]``). No buffer
can repair that without breaking setup, so ``repair_timing`` passed over these
endpoints, and the real miss of 31 ps at the fast corner stayed. The same
view made the tree stage insert 3,551 hold buffers and stop with RSZ-0064.
The post-route stage now sets both delays of every ``core_clk`` input again
against the register that ``at_mean_arrival`` picks, each from the corner
that its number came from (5643a9a). On this build's final database
``job_data[71]`` then reads -31.52 ps at the fast corner, as sign-off does,
and -45.5 ps at the slow corner against sign-off's -31.2 ps. The tree and
global-route stages keep the old view, because changing them would mean
laying the block out again from the floorplan.

**Clock slew.** The root net of one clone gate's tree
(``clknet_0_u_interp.g_delay[0].line_clk_clone4``, a BUFx12f driving four
BUFx12f over about 60 um) read 66.4 ps at its far loads. The post-route stage
holds the tree, so nothing repaired it. The stage now upsizes such a buffer
one drive strength at a time while its loads read over 57 ps (485e9d2). On the
final database of this build, BUFx16f gave 62.0 ps and BUFx24 59.3 ps.

Metal-only stage on this build's ECO revision
---------------------------------------------

The ECO revision was built on the failed base, and the metal-only stage was
run on its final database in a separate folder (``make metal THREADS=6``).

With the move gate in its own kept instance, the cone took 58 spares and no
compare cell. The router now finds every untouched net fixed (5029908), and
the stage's report read:

::

   88 nets, +510.93 um of wire in all
   0 nets that the stage did not touch were moved by the router beside a new wire
   PASS wires/upper_layers: signal shapes changed on none of V7, M8, V8, M9
   PASS wires/clock: 0 of 1202 clock nets changed their wires or pins
                                                     ECO ps  metal ps
   Compare and select setup slack, slow corner         44.4      34.8
   New logic setup slack, slow corner                            -5.7
   FAIL timing/new_setup: -5.7 ps of setup at the new endpoints

The layers changed were M2 to M6 and V1 to V5. Hold at the new endpoints was
12.9 ps at the fast corner with no repair, and ``check-metal-cells`` found no
cell added, removed, resized or moved.

The failing path runs from ``u_cost.cost_q[13]`` through the compare and the
move tap into ``spare_61_nor0``, which drives five loads in five islands at
138 ps of slew, to ``spare_68_flop1/D``. The move is now registered by a spare
flop at the compare and sets LAST_MOVE one cycle later (be6cde1). ``make
metal-bench`` passes 11 of 11 runs with it, and the mutant patch fails 5 of
11.
