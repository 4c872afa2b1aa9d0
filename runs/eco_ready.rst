ECO readiness of the second routed block
========================================

The tie-break ECO adds about 60 gates and five flops to the compare and
select in ``bpr_cost``, next to the winner register and on the clock of
``u_winner_gate``. The plan (ECO readiness) asks the base revision to keep
four margins for it. ``scripts/eco_ready.tcl`` measures them on a final
database and fails when one is missed or cannot be measured. It ran on the
final database of the second routed block, written by the post-route stage
of flow commit 9a78d15 (the second routed block's record), with the
extraction that the stage wrote beside it::

   export PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 ASAP7_USE_VT="LVT RVT SLVT" THREADS=4
   BUILD=<own build folder> ODB=build/rusizi_bpr/final/final.odb \
     openroad -no_init -exit scripts/eco_ready.tcl

The parasitics default to the SPEF of the same name beside the database
(``SPEF`` picks another). The check ran from a checkout at commit 68573f5
with the new script added, took 140 s on four threads and exited
with 1. None of its figures rests on the SRAMs' typical-only view.

What is measured
----------------

The winner registers are found by query, as the registers that
``u_cost.u_winner_gate.u_icg`` clocks through the tree's buffers: 44 flops
(``best_cost``, ``best_vector``, ``best_slot``) on four clock leaves. The
compare and select ends at their D pins and at the gate's enable.

.. list-table::
   :header-rows: 1

   * - Item
     - Measurement
     - Bar
   * - Compare slack
     - Worst setup slack at SS in ``func`` to the 45 ends, on the SPEF read
       for the slow corner. Every end must be timed and every net of the
       compare cells must carry wire capacitance.
     - 15% of the period, 126.3 ps
   * - Room
     - Free sites whose centre lies within 10 um of a compare cell. The
       compare cells are the fan-in cone of the 45 ends back to the nearest
       registers, without the registers. Cells that only a register outside
       ``u_cost`` reaches would be dropped, because the flat netlist keeps no
       module name on gates. A site is free unless a cell other than the
       flow's fill and decap cells, a hard blockage or a macro halo covers
       it. A gate is sized as AOI21x1 (8 sites, 0.432 um), a flop as SDFHx1
       (25 sites, 1.35 um), the scan flop that the winner registers use.
       Five flops go into the free runs nearest the winner registers, and
       gates are counted in what is left.
     - 5 flops and 60 gates
   * - Clock leaf
     - The clock check (``scripts/check_clocks.tcl``) runs in ``func`` in a
       session of its own, and its lines for the winner leaves are read
       back: the leaf driver's slew into the leaf's lumped load with and
       without five more SDFHx1 clock pins, added to the slew measured on
       the leaf's own parasitics. Its leaves must be the ones found here.
     - 60 ps at SS
   * - Scan order
     - Every chain is walked from its scan input to its scan output. For
       each chain and clock leaf, the scan wire through the winner registers
       as stitched is compared with the wire in the placement stitch's
       location order (bands of 20 rows, taken in a serpentine), which the
       reorder after the tree keeps within a leaf. A new flop in each of the
       five flop slots is priced in the cheapest link at a winner register.
     - At most 10% more wire than in location order

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Bar
     - Verdict
   * - Compare slack, SS
     - 104.2 ps (``cost_q[1]`` to the gate's enable)
     - 126.3 ps
     - FAIL
   * - Compare cells
     - 152 cells (745 sites) from 67 ``u_cost`` registers
     - at least one
     - PASS
   * - Room within 10 um
     - 69,057 free sites of 106,977 (1,006.9 um2), all under fill or decap.
       5 flops within 1.7 um of a winner register, then 7,563 gates.
     - 5 flops, 60 gates
     - PASS
   * - Winner leaves with five more sinks, SS
     - 19.7, 20.9, 21.9 and 19.3 ps
     - 60 ps
     - PASS
   * - Scan order
     - 128.1 um as stitched against 122.9 um (+4.2%)
     - +10%
     - PASS

Lines from the report::

   PASS compare/endpoints: 45 of 45 endpoints timed (44 D pins and the gate's enable)
     Worst path to a D pin: u_cost.cost_q[17]$_SDFF_PP1_/QN to u_cost.best_cost[17]$_DFF_P_/D, slack 581.6 ps
     Worst path: u_cost.cost_q[1]$_SDFF_PP1_/QN to u_cost.u_winner_gate.u_icg/ENA, slack 104.2 ps
   FAIL compare/slack: 104.2 ps at the slow corner, at least 126.3 ps (15% of 842 ps)
   PASS compare/cone: 152 cells from 67 u_cost registers, 0 start points outside u_cost
   PASS compare/parasitics: 0 of 384 nets of the cone without wire capacitance
     69057 of them are free (1006.9 um2): 0 empty and 69057 under fill or decap, in 2599 runs of up to 604 sites
   PASS room/cells: 5 flops and 7563 gates fit, at least 5 and 60 wanted
   PASS clock/leaf/clknet_2_3__leaf_u_cost.u_winner_gate.gated_clk: 21.9 ps with five more sinks, limit 60.0 ps
   PASS scan/chains: 9 chains walked, 0 broken, 0 winner registers on no chain
     Winner registers on chain(s) 1, 2, 3, 50 scan links at them, longest 17.9 um, 212.0 um in all
     A new flop in each of the 5 slots adds 0.5, 0.5, 0.0, 0.4, 0.9 um of scan wire
   PASS scan/order: 128.1 um as stitched against 122.9 um in location order (+4.2%), at most 10% more
   eco_ready: 1 item(s) failed

The winner registers sit on chains 1, 2 and 3 in six runs. Most links
between them are under 6 um. The longest links at a winner register are
``best_vector[16]`` to ``best_slot[1]`` (17.6 um) and ``best_slot[0]`` to
``pend_vector_q[13]`` (17.9 um). Cells other than fill and decap cover
36% of the compare cells' bounding box, so the room bar is met many times
over.

Compare slack
-------------

The compare misses its 15% margin by 22.1 ps. The same endpoint read
0.104221 ns in the whole sign-off run of this database (``func``, SS), so
the figure does not depend on the flow's extraction. The worst path ends at
the clock gate's enable::

                 31.78    2.71  411.35 ^ u_cost.cost_q[1]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
     1    0.75   13.25   39.31  531.92 ^ hold10701/Y (BUFx2_ASAP7_75t_R)
                 40.04    0.32  944.35 ^ u_cost.u_winner_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                  7.65    0.24 1132.51 ^ u_cost.u_winner_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                        -67.41 1048.58   library setup time
                                104.22   slack (MET)

The tree reaches the gate's clock pin 120.9 ps before the launching
register's (290.5 against 411.4 ps), and the gate asks for 67.4 ps of
setup. The hold buffer ``hold10701`` (39.3 ps at
SS) sits on ``cost_q[1]``'s output ahead of the split between
``best_cost[1]/D`` and the comparator, and that D pin has 21.7 ps of hold
slack at FF. The next start point, ``best_cost[0]``, has 129.6 ps without a
hold buffer. A hold delay on the D branch alone, or a later clock at the
gate, would be the places to look. Neither was tried, and the miss stays
open.

Bad inputs
----------

A copy of the database was made with the compare cells' neighbourhood
filled. A scratch OpenROAD session removed the 8,091 fill and decap cells
in the box 11 um around the compare cells and filled every gap of two or
more sites with 44,510 tap cells (``TAPCELL_ASAP7_75t_R`` and
``TAPCELL_WITH_FILLER_ASAP7_75t_R``), which are not free. Its nets are
unchanged, so the final SPEF was copied beside it::

     244 of them are free (3.6 um2): 244 empty and 0 under fill or decap, in 244 runs of up to 1 sites
     0 flops placed within 0.0 um of a winner register, then room for 0 gates
   FAIL room/cells: 0 flops and 0 gates fit, at least 5 and 60 wanted
   eco_ready: 2 item(s) failed

The placed database of the same build has no SPEF beside it, and the check
stops at its inputs::

   ECO readiness of build/rusizi_bpr/place/placed.odb
   Parasitics from build/rusizi_bpr/place/placed.spef, slow corner, func mode
   PASS input/database: build/rusizi_bpr/place/placed.odb
   FAIL input/parasitics: build/rusizi_bpr/place/placed.spef
   eco_ready: 1 item(s) failed

With the final SPEF forced onto the placed database (``SPEF=``), the
unannotated nets, the missing tree and the timing all fail::

   FAIL compare/parasitics: 37 of 276 nets of the cone without wire capacitance _000272_, _000436_, _000439_, _000440_, _000442_
   FAIL compare/slack: -5582.0 ps at the slow corner, at least 126.3 ps (15% of 842 ps)
   FAIL clock/leaf/u_cost.u_winner_gate.gated_clk: 867.0 ps with five more sinks, limit 60.0 ps
   eco_ready: 3 item(s) failed

Every run exited with 1.

Not checked
-----------

The compare slack is taken at SS only, on the flow's extraction, not on
the sign-off parasitics with via resistance. The leaf estimate counts the
five clock pins, not the wire to them. The room count does not judge
routing congestion, pin access or the 400-instance limit, and no ECO
placement was tried in it. Hold of the new flops at FF is left to the ECO's
own sign-off. ``make`` has no target for the check yet, so it ran by hand.
