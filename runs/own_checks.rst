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
