Own checks on bad inputs
========================

Each check that the project writes was run once on an input that it must
reject.

Step turnaround
---------------

``scripts/turnaround.sh`` with a limit below the measured figure::

   $ LIMIT=0 sh scripts/turnaround.sh
   turnaround: step 16 cycles, pass 1 cycles, limit 0
   turnaround: FAIL
   exit 1

With the specification's limit of 18 it passes at 16 cycles.

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` on the placed database of the CI dry run of
commit 902e9af, after the supply and macro items were added::

   FAIL supply/pins: 7510 of 168146 supply pins off VDD and VSS
   PASS macro/legal: 0 macros outside the core, 0 overlapping pairs
   check_floorplan: 1 item(s) failed

The failing pins belonged to the buffers that placement and repair had
added (``place6819/VDD is not on VDD``). After ``global_connect`` on the
same database the check passed, and the placement stage now runs it
(commit f46c605).

The same check on a copy of that database in which ``u_orig`` was moved
onto ``u_pred_l1`` (in a scratch session of its own)::

   FAIL macro/u_orig: R0 at (168.98, 170.92) um, PLACED
   FAIL macro/legal: 0 macros outside the core, 1 overlapping pairs
   check_floorplan: 3 item(s) failed
   exit 1

Scan shift simulation
---------------------

``scripts/scan_sim.sh`` (``make scan-sim``) writes the netlist of the
database in ``ODB`` and walks each chain from its scan input along the SI
and QN pins, through any buffer or inverter. Icarus then shifts a
pseudo-random pattern, 64 bits longer than the longest chain, into all nine
scan inputs at once, with ``scan_en`` high, both resets inactive and both
clocks at 10 ns. Each scan output must give the pattern back after exactly
its chain's length in shifts, inverted when the chain has an odd count of
inverting stages. Only the cells that reach a scan input, scan enable, clock
pin, clock gate or scan output are simulated (10,451 of 84,064), because the
rest only feeds D pins, which the scan enable deselects. ``FULL=1``
simulates every cell, and gave the same result in 411 s against 85 s.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverting stages
   * - 0 to 7
     - ``core_clk``
     - 1,248 each
     - even
   * - 8
     - ``ring_clk``
     - 123
     - odd

On the placed database of the flow at commit f46c605 every chain fails::

   $ make scan-sim ODB=build/scan_sim/placed.odb
   scan_netlist: net scan_out[8] (_135265_) is not on port scan_out[8] but is written as it
   scan_tb: chain 8, 123 flops, parity 1: of 1312 bits 0 wrong and 620 unknown, first at bit 0, FAIL
   scan_tb: chain 0, 1248 flops, parity 0: of 1312 bits 0 wrong and 692 unknown, first at bit 0, FAIL
   scan_tb: FAIL, 9 of 9 chains
   scan_sim: FAIL, the simulation exited with 1

The RTL ties every ``scan_out`` bit low, and synthesis drives each bit
through a ``BUFx2`` from one tie cell. Scan stitching moves the port onto the
chain's last flop but leaves the buffer on the port's old net, which keeps
the name ``scan_out[8]``. The database is connected correctly, but
``write_verilog`` writes that net as the port bit, so every scan output of
the netlist has a second driver at 0 and reads X whenever its chain shifts
out a 1. Every netlist written from the database has the same fault, the
hand-off netlist included, so the stitching must remove such a buffer
together with the old net. On a copy of the database with the nine buffers
and their nets removed in a scratch session, every chain passes::

   $ make scan-sim ODB=build/scan_sim/fixed/placed.odb
   scan_tb: chain 8, 123 flops, parity 1: 1312 bits back after 123 shifts, PASS
   scan_tb: chain 0, 1248 flops, parity 0: 1312 bits back after 1248 shifts, PASS
   scan_tb: PASS, 9 chains
   scan_sim: 91 s in all
   scan_sim: PASS

A copy of that netlist with the SI pin of flop 600 of chain 3 left open
fails on chain 3 alone::

   $ awk -v flop='\\u_satd.accumulator[319]$_DFF_P_' \
       'index($0, " " flop " ") { open = 1 } open && sub(/\.SI\([^)]*\)/, ".SI()") { open = 0 } { print }' \
       build/scan_sim/netlist.v > build/scan_sim/si_open.v
   $ make scan-sim ODB=build/scan_sim/fixed/placed.odb NETLIST=build/scan_sim/si_open.v
   scan_tb: chain 3, 1248 flops, parity 0: of 1312 bits 0 wrong and 1312 unknown, first at bit 0, FAIL
   scan_tb: chain 3 does not give the pattern back after any count of shifts up to 1312
   scan_sim: FAIL, the simulation exited with 1

With the SI nets of flops 400 and 700 of chain 5 exchanged instead, the
chain skips 300 flops, and the testbench finds where the pattern went::

   scan_tb: chain 5, 1248 flops, parity 0: of 1312 bits 613 wrong and 0 unknown, first at bit 2, FAIL
   scan_tb: chain 5 gives the pattern back after 948 shifts, parity 0

A shift cannot show the order of the flops within a chain, so two flops
that trade places with all their pins go unnoticed. The simulation has zero
delay apart from 100 ps on flop outputs, so shift timing is left to the
sign-off's ``shift`` mode, and capture is not simulated. The 16 synchronizer
flops stay plain and belong to no chain, so no chain ends on a
synchronizer's first stage, and scan does not test them.

Clock tree check
----------------

``scripts/check_clocks.tcl`` (``make check-clocks``) times each mode in an
OpenROAD session of its own, on extracted parasitics where the database is
routed and on placement estimates with clock wires on M5 where it is not.
It walks each clock from its port through buffers and clock gates to the
register and SRAM clock pins, and reads the slew at every pin it passes,
rise and fall in early and late analysis, at both corners. Latency is the
late arrival of the rising edge at a register clock pin. You can point it
at another database with ``ODB``.

On the clock tree database of the third run in the first clock tree record
(flow of commit 55c0645) the check fails on two real faults::

   $ make check-clocks ODB=build/rusizi_bpr/cts/cts.odb
   FAIL slew/func/slow: 12169 clock-network pins checked, worst 170.8 ps, 126 over 60.0 ps
   FAIL slew/func/fast: 12169 clock-network pins checked, worst 164.0 ps, 79 over 60.0 ps
   PASS sram/drivers: 12 SRAM clock pins, 0 without a buffer of their own
   PASS winner/leaf/clknet_2_0__leaf_u_cost.u_winner_gate.gated_clk: 13 loads, 18.1 ps now, 20.9 ps with five more sinks, limit 60.0 ps
   FAIL latency/shift/slow/core_clk: 5361 of 9992 register clock pins receive no rising edge of core_clk
   check_clocks: 2 item(s) failed

Every pin over the limit is the input of a leaf buffer under the clock
gates of ``u_interp.g_delay[0]`` and ``[1]``. On
``clknet_2_3_0_u_interp.g_delay[0].line_clk``, for example, one
``BUFx12f`` at (86, 195) um drives 16 leaf buffers spread from (127, 139)
to (153, 221) um through 36 fF of wire. The wire sets the slew, so it is
nearly as high at the fast corner as at the slow one.

In the shift mode the rising edge does not pass the 13 clock gates. The
Liberty view of ``ICGx1`` carries the rising edge only on its unconditional
CLK to GCLK arc, and OpenSTA disables that arc once case analysis makes SE
constant (``report_disabled_edges`` lists ``u_cost.u_cand_gate.u_icg CLK
GCLK constant SE=1``). Only the falling edge reaches the 5,361 gated
registers, and ``check_setup`` counts 9,229 unconstrained endpoints in that
mode. The latency of ``core_clk`` in the shift mode below therefore covers
the 4,631 ungated registers alone.

=============  ===========  ========  ==========================  =========  ============  =========
Mode, corner   Worst slew   Over 60   ``core_clk`` min/mean/max   Skew       ``ring_clk``  SRAM lead
=============  ===========  ========  ==========================  =========  ============  =========
func, SS       170.8 ps     126       395.6 / 432.9 / 479.0 ps    83.5 ps    104.4 ps      125.7 ps
func, FF       164.0 ps     79        243.6 / 269.6 / 305.3 ps    61.7 ps    59.9 ps       70.3 ps
shift, SS      170.8 ps     126       413.6 / 438.4 / 479.0 ps    65.4 ps    104.4 ps      131.1 ps
shift, FF      164.0 ps     79        254.4 / 272.0 / 304.2 ps    49.8 ps    59.9 ps       72.8 ps
=============  ===========  ========  ==========================  =========  ============  =========

The ``ring_clk`` column gives the least latency of its 131 registers, whose
skew is 2.5 ps at SS and 2.9 ps at FF. The twelve SRAM clock pins sit
within 11.1 ps of each other.

The 44 winner register flops (``u_cost.best_*``) sit on four leaves of 9
to 13 loads at 15.0 to 18.1 ps. The room for five more sinks is estimated
from the slew that each leaf's driver gives into a lumped load with and
without five ``SDFHx1`` clock pins (0.558 fF each, the largest of any
threshold voltage and corner). Five real ``SDFHx1`` flops connected to two
of the leaves in a scratch session, beside their loads and on placement
parasitics estimated again, raised their slew from 18.1 to 20.8 ps and from
15.0 to 18.3 ps, against estimates of 20.9 and 17.7 ps.

With the limit lowered below the leaves' slew, the leaf items fail too::

   $ LIMIT_PS=15 make check-clocks ODB=build/rusizi_bpr/cts/cts.odb
   FAIL slew/func/slow: 12169 clock-network pins checked, worst 170.8 ps, 11809 over 15.0 ps
   FAIL winner/leaf/clknet_2_0__leaf_u_cost.u_winner_gate.gated_clk: 13 loads, 18.1 ps now, 20.9 ps with five more sinks, limit 15.0 ps
   check_clocks: mode func: 6 item(s) failed

A missing database and a mode without an SDC stop it before timing::

   $ make check-clocks ODB=build/rusizi_bpr/cts/missing.odb
   FAIL input/database: build/rusizi_bpr/cts/missing.odb
   check_clocks: inputs: 1 item(s) failed
   $ MODES="func scan" make check-clocks ODB=build/rusizi_bpr/cts/cts.odb
   FAIL input/scan: constraints/rusizi_bpr_scan.sdc
   check_clocks: inputs: 1 item(s) failed

Cell mix and outline check
--------------------------

``scripts/check_cells.tcl`` (``make check-cells``) counts every standard
cell except fill, decap and tap cells, and takes the share whose master
ends in ``_SL``. ASAP7 gives its decaps the fill class, so both are told
apart by name. Utilization is the area of the standard cells with taps,
without fill and decap, plus the macros, over the core. On the same
database::

   $ make check-cells ODB=build/rusizi_bpr/cts/cts.odb
   PASS slvt: 19.6% of 81882 standard cells (fill, decap and tap cells left out), limit 32.0%
   PASS outline: die 204.39 x 265.68 um, height over width 1.300 against 1.3
   FIGURE utilization_pct 56.96
   FIGURE core_area_um2 52290.3
   check_cells: all items passed

The cells take 11,110.2 um2 with 5,116 taps and the macros 18,673.2 um2.
With a lowered limit and with a missing database it fails::

   $ SLVT_LIMIT_PCT=15 make check-cells ODB=build/rusizi_bpr/cts/cts.odb
   FAIL slvt: 19.6% of 81882 standard cells (fill, decap and tap cells left out), limit 15.0%
   check_cells: 1 item(s) failed
   $ make check-cells ODB=build/rusizi_bpr/cts/missing.odb
   FAIL input/database: build/rusizi_bpr/cts/missing.odb
   check_cells: 1 item(s) failed

Routed database
---------------

On the first routed database (``make route`` on the third clock tree run)
both checks ran with their defaults. ``extract_parasitics`` alone left every
net of the timer without parasitics (the winner leaf read 0 fF of wire
after it), so the clock check writes the extraction to a temporary SPEF and
reads it back, and fails where a clock net has no wire capacitance::

   $ make check-clocks
   PASS parasitics: 0 of 868 clock nets without wire capacitance
   FAIL slew/func/slow: 12169 clock-network pins checked, worst 129.7 ps, 78 over 60.0 ps
   FAIL slew/func/fast: 12169 clock-network pins checked, worst 115.8 ps, 58 over 60.0 ps
   PASS winner/leaf/clknet_2_0__leaf_u_cost.u_winner_gate.gated_clk: 13 loads, 20.9 ps now, 23.7 ps with five more sinks, limit 60.0 ps
   check_clocks: 2 item(s) failed
   $ make check-cells
   PASS slvt: 19.5% of 82225 standard cells (fill, decap and tap cells left out), limit 32.0%
   FIGURE utilization_pct 57.01
   check_cells: all items passed

The worst pins are again the leaf buffer inputs under ``u_interp.g_delay``,
now with the leaf buffers of the ungated register tree
(``clkbuf_leaf_176_core_clk_regs/A`` at 114.0 ps). The shift mode fails as
on the tree database.

=============  ===========  ========  ==========================  =========  ============  =========
Mode, corner   Worst slew   Over 60   ``core_clk`` min/mean/max   Skew       ``ring_clk``  SRAM lead
=============  ===========  ========  ==========================  =========  ============  =========
func, SS       129.7 ps     78        354.4 / 406.4 / 469.7 ps    115.2 ps   97.0 ps       121.0 ps
func, FF       115.8 ps     58        207.1 / 243.6 / 293.5 ps    86.4 ps    53.3 ps       64.2 ps
shift, SS      129.7 ps     78        405.8 / 425.8 / 469.7 ps    63.9 ps    97.0 ps       140.4 ps
shift, FF      115.8 ps     58        242.7 / 257.3 / 293.5 ps    50.8 ps    53.3 ps       77.8 ps
=============  ===========  ========  ==========================  =========  ============  =========

The SRAM clock pins spread over 42.1 ps at SS after routing, against 11.1 ps
on placement estimates.

Final database of the second pass
---------------------------------

The clock check now lifts the case analysis of ``scan_en`` after reading
each mode's constraints. With ``scan_en`` held at 1, OpenSTA passes no
rising edge through the clock gates, although the cells pass the clock, so
the gated registers read as unclocked in the shift mode. The tree is the
same in both modes, so the two modes now differ only in their periods. On
the final database of the second pass (``make finish``, commit 9a78d15)::

   PASS slew/func/slow: 12295 clock-network pins checked, worst 54.6 ps, 0 over 60.0 ps
   PASS slew/func/fast: 12295 clock-network pins checked, worst 49.1 ps, 0 over 60.0 ps
   PASS slew/shift/slow: 12295 clock-network pins checked, worst 54.6 ps, 0 over 60.0 ps
   PASS slew/shift/fast: 12295 clock-network pins checked, worst 49.1 ps, 0 over 60.0 ps
   PASS slvt: 18.9% of 83751 standard cells (fill, decap and tap cells left out), limit 32.0%
   PASS outline: die 204.39 x 265.68 um, height over width 1.300 against 1.3

=============  ===========  ==========================  =========  =========
Corner         Worst slew   ``core_clk`` min/mean/max   Skew       SRAM lead
=============  ===========  ==========================  =========  =========
SS             54.6 ps      391.9 / 416.5 / 491.7 ps    99.9 ps    94.7 ps
FF             49.1 ps      224.3 / 246.3 / 282.7 ps    58.5 ps    49.1 ps
=============  ===========  ==========================  =========  =========

The failing run of the shift mode before the change, on the same database::

   FAIL latency/shift/slow/core_clk: 5361 of 9992 register clock pins receive no rising edge of core_clk

Reset simulation
----------------

``scripts/reset_sim.sh`` (``make reset-sim``) builds the block RTL from the
file list in ``design.json`` with the SRAM model in ``sim/`` and the kit's
clock gate model, in Icarus Verilog 13. Version 12 leaves the delayed
signals of the kit's timing checks undriven, so every clock gate would give
X, and the script refuses it. Both resets are held low together for 95
``core_clk`` and 8 ``ring_clk`` cycles against the specification's minimum
of 4 cycles each, with ``scan_en`` low, ``pixel_phase`` alternating and
every other input at a known idle value. The testbench follows each
domain's reset as the specification times it (the registers clear at the
third rising edge after assertion and run again from the third after
release). From that first edge on it samples every cycle of each domain and
fails on the first condition that applies:

.. list-table::
   :header-rows: 1

   * - Output
     - Known in every cycle
     - Low while its domain is in reset
   * - ``fill_tready``, ``job_ready``, ``result_valid``
     - yes
     - yes (``core_rst_n``)
   * - ``ring_in_ready``, ``ring_out_valid``
     - yes
     - yes (``ring_rst_n``)
   * - ``scan_out``
     - yes
     - no
   * - ``result_data``, ``ring_out_data``
     - only while ``result_valid`` or ``ring_out_valid`` is high
     - no

After release the inputs stay idle for 500 core cycles, five words pass
through the ring slave (a write and a read of LAMBDA, a read of SYNC, a
command for the next slave and a response), and 100 more core cycles
follow. That is 865 core and 70 ring cycles, 95 and 8 of them in reset, in
under a second of wall-clock time. A missing tool or file, a compile error,
a time-out (``TIME_LIMIT``, 60 s) or a run without a verdict fails the
script. ``RTL_DIR`` takes a copy of the RTL folder instead of ``rtl/``.

On the RTL of commit cdacdfd the check fails, because Icarus Verilog 13
cannot build three units::

   $ make reset-sim
   reset_sim: Icarus Verilog version 13.0 (stable) (v13_0)
   reset_sim: compiling 13 RTL files with Icarus Verilog
   rtl/bpr_interp.sv:41: sorry: unpacked array parameters are not supported yet.
   rtl/bpr_interp.sv:42: sorry: unpacked array parameters are not supported yet.
   rtl/bpr_interp.sv:84: sorry: unpacked array parameters are not supported yet.
   reset_sim: FAIL, compile error, log in build/reset_sim/compile.log

Icarus stops on each of these constructs in turn, as the ones before it are
rewritten:

.. list-table::
   :header-rows: 1

   * - File
     - Construct
     - Icarus Verilog 13
   * - ``bpr_interp.sv``
     - Unpacked array parameters ``SLOT_TAP``, ``SLOT_DIGIT`` and
       ``NEGATIVE_WEIGHT``
     - Not supported
   * - ``bpr_interp.sv``
     - A variable index ahead of a further select (``stack_row[bank][...]``,
       ``s2_stack_row[slice_bank][...]``, ``delay_line[line_group][...]``)
     - Error, or an assertion failure in the elaborator
   * - ``bpr_satd.sv``
     - A part-select of a packed array as a target
       (``row_transform[lane*POINTS +: POINTS]``) and a variable index ahead
       of a further select (``s4_quadrant_pair[lane][row][...]``)
     - Assertion failure, then errors
   * - ``bpr_seq.sv``
     - Assignment of a whole unpacked array (``load_origin = pass_origin_q``)
     - Error

The runs below were made on a scratch copy of ``rtl/`` in which these lines
were rewritten (constant tables as functions and flat vectors, array
assignments as loops over the elements). Each rewritten module was proved
equivalent to the committed one with Yosys (``read_slang``, ``synth
-flatten``, ``equiv_simple`` and ``equiv_induct``, with the clock gate cell
modelled alike on both sides): all 158,001 signal bits that Yosys paired
in ``bpr_interp``, 27,039 in ``bpr_satd`` and 692 in ``bpr_seq``. On that copy
the check passes::

   $ RTL_DIR=<copy> sh scripts/reset_sim.sh
   reset_tb: phase 2, core domain in reset at core cycle 3, checking from here on
   reset_tb: ring domain in reset at ring cycle 3, checking from here on
   reset_tb: phase 3, both resets released at 80200 ps, after 95 core and 8 ring cycles low (minimum 4 each)
   reset_tb: core domain out of reset at core cycle 98
   reset_tb: ring domain out of reset at ring cycle 11
   reset_tb: fill_tready 1, job_ready 0, result_valid 0, ring_in_ready 1, ring_out_valid 0
   reset_tb: checked 865 core cycles (95 in reset) and 70 ring cycles (8 in reset), 5 data samples under valid
   RESET PASS: fill_tready, job_ready, result_valid, ring_in_ready, ring_out_valid and scan_out known in every cycle, low in reset
   reset_sim: PASS in 0 s

A second copy, in which ``bank_full`` and ``in_use`` of ``bpr_fill`` lost
their reset, fails. ``fill_tready`` keeps its own reset and is low in
reset, but it loads X at the first transfer edge after release, and
``job_ready`` follows once the settings have arrived from the ring::

   reset_tb: core domain out of reset at core cycle 98
   FAIL core cycle 99 (83358 ps): fill_tready is X, unknown
   FAIL core cycle 131 (110302 ps): job_ready is X, unknown
   RESET FAIL: fill_tready from core cycle 99, 769 samples
   RESET FAIL: job_ready from core cycle 131, 737 samples
   RESET FAIL: 1506 failed samples
   reset_sim: FAIL, see the lines above

A copy with the reset value of ``ring_in_ready`` set to 1 fails in reset
(``FAIL ring cycle 3 (31733 ps): ring_in_ready is 1 while its domain is in
reset``), and Icarus Verilog 12, a missing RTL file and a run cut at its
time limit each fail the script before any verdict.

No control output was unknown in any checked cycle. ``ring_out_data`` and
``result_data`` come from data registers without a reset, so they are
unknown until the first ring word and the first result. The five ring
words came out with known data. No job runs, so ``result_data`` was never
read under ``result_valid``. Icarus takes the else branch of an ``if`` whose
condition is unknown, so an unknown that reaches an output only through
such a branch goes unseen here. The run covers the start from power-up
with both resets together, not a reset of one domain alone.

Cycle trace comparison
----------------------

``scripts/trace_digest.py --check`` (``make trace-check``, in CI) builds the
testbench under Verilator, runs the ten runs of ``design.json`` with
``+trace`` and compares the sha256 of each trace with
``tests/cases/trace_digests.txt``. It was run on a copy of ``rtl/`` in which
``bpr_seq`` loads each result one transfer edge later (a register
``done_wait_q`` ahead of ``result_load``, with ready still respected). The
testbench alone passes that copy, with 4,788 cycles per block in place of
4,786; the comparison fails every run::

   trace_digest: test=workload: 1694 transfers, 1.9 s, FAIL, digest differs (recorded c89221c4f535e32a, now 31c86eeea22ccde4)
   ...
   trace_digest: FAIL, 10 of 10 runs failed: test=workload test=directed ... test=phase (35 s)

A digest file with a run left out, a malformed line, a missing header or a
run that ``design.json`` does not name fails before the build, and a
testbench without the trace, or a run cut at its time limit, fails each run
(``FAIL, the trace is empty``, ``FAIL, time-out after 1 s``). The RTL of the
freeze (4e92443) and the testbench built by sign-off give the committed
digests.

ECO testbench and patches
-------------------------

``eco/run_bench.sh`` (``make eco-bench``) applies ``eco/rtl.patch`` and
``eco/tb.patch`` to a copy and runs the ECO testbench on every run and the
tie cases: 10 of 10 pass. With only the testbench patch applied, that is
the base RTL under the ECO testbench, the directed run fails::

   BENCH FAIL: 10 errors
   job 33 (eco_ties:0) result mismatch: expected mv0 (-2,433) mv1 (-293,42) cost 262143, got mv0 (-6,429) ...

``eco/apply.sh`` fails on a patch applied twice ("Reversed (or previously
applied) patch detected"), on a changed testbench line ("Hunk #4 FAILED at
1034") and on a destination folder that it did not fill.

ECO readiness
-------------

``scripts/eco_ready.tcl`` (``make eco-ready``) failed on the second routed
block, whose compare path had 104.2 ps against 126.3 ps, and on a copy whose
neighbourhood of the compare was filled with tap cells (``FAIL room/cells: 0
flops and 0 gates fit``), and on a placed database without parasitics
(``runs/eco_ready.rst``). It passes on the fourth block after the clock fix
(282.8 ps) and on the ECO revision (165.8 ps).

Power feed points
-----------------

``scripts/power_sources.tcl`` (``make sources``) wrote the committed file
unchanged on the second block's grid, and on a first try with the VSS
columns at x = 36.16 um, off every VSS strap of the new grid, it stopped::

   Error: power_sources.tcl, 78 power_sources: the VSS bump at (36.16, 25.00) is not centred on an M9 strap of its net
