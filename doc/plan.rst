Rusizi-BPR implementation plan
==============================

Rusizi-BPR is built flat, as the single level ``rusizi_bpr``, in ASAP7 at
1.188 GHz (842 ps). It holds twelve ``fakeram7_64x256`` macros and about
77,000 cells at S = 8 (section "Size"). The ECO revision is a second
sign-off configuration, ``rusizi_bpr_eco``, on the frozen database. The
ports, the registers and the arithmetic of every result are specified in
*Rusizi-BPR interface*, and this plan does not restate them.

Figures that rest on the SRAM's typical-only Liberty view are marked as
estimates. A measured figure names the record in ``runs/`` that holds it,
with its commit.

Units
-----

Every unit is one module in its own file under ``rtl/``. You instantiate
SRAMs, clock gates and synchronizers only through their wrappers.

================== =============================================================
Module             Contains
================== =============================================================
``rusizi_bpr``     Ports, the reset synchronizers, the units and the SRAM wrappers
``bpr_fill``       Fill port, window bank states, window and original writes
``bpr_interp``     Window read registers, bank and list select, both filters
``bpr_residual``   Target formation and residual
``bpr_satd``       Row Hadamard, transpose array, absolute sum, normalisation
``bpr_cost``       Vector-difference bits, lambda weighting, compare and select
``bpr_seq``        Transfer edges, job and result ports, sequencing, addresses
``bpr_ring``       Ring slave on ``ring_clk`` and its two handshakes to the core
``bpr_sram``       ``fakeram7_64x256``, asserting that its writer and reader never meet
``bpr_clock_gate`` ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``
``bpr_sync``       Two flops, with no reset and no logic between them
================== =============================================================

Memories
--------

Every macro is a ``fakeram7_64x256`` of 64 words of 256 bits, with one port,
33.25 x 46.8 um, and its signal and supply pins on M4 along one vertical
edge. Its view gives a 218 ps clock-to-output and 50 ps of setup and hold on
every input, at 0.7 V and 25 C only. Sign-off derates it by 10%, so the
design is timed with 240 ps and 55 ps at every corner (estimates). Samples
are packed as in the fill beats of *Rusizi-BPR interface* (section "Fill
port").

============================= ========================================================= ==================================================================
Instances                     Addresses                                                 Word
============================= ========================================================= ==================================================================
``u_win_a_l0_left`` to        Rows 0 to 47 of one list's window, left half (columns 0   24 samples of 10 bits, sample c at bits 10c+9 to 10c, 240 bits used
``u_win_b_l1_right`` (eight)  to 23) or right half (columns 24 to 47)
``u_orig``                    Bank ``a``'s block at 0 to 15, bank ``b``'s at 32 to 47   16 samples of 10 bits, as above, 160 bits used
``u_pred_l0``, ``u_pred_l1``  Four slots of 16 rows, row i of slot s at 16s + i         16 samples of p - 8192 in 16 bits, sample j at bits 16j+15 to 16j
``u_target``                  Target rows 0 to 15                                       16 samples of T in 16 bits, as above
============================= ========================================================= ==================================================================

Candidates are written to the refined list's prediction macro, and the fixed
list's prediction stays in a slot of the other. Three slots of the refined
list are in use at once: the running best, candidate n until its compare in
stage 14, and candidate n+1, whose first row (from window row 7) is written
one cycle after that compare. Candidate n+1 gets a slot of its own so that
the compare result never feeds a write address. The fourth slot is spare.
Every pair of requests that can meet on a macro is ordered in *Rusizi-BPR
interface* (section "Requests that meet").

Pipeline and step loop
----------------------

At S = 16 one window row enters the filters per cycle, and every candidate
streams 23 rows (16 plus the 7 that the 8-tap filter needs). The step
turnaround runs from a step's last window read to the next step's first, and
a pass boundary counts as a step boundary. Pipelining cannot shorten it,
because the winner of a step's last candidate steers the next step's
addresses.

====== ======================================================== ======================
Cycle  Stage                                                    Region
====== ======================================================== ======================
0      Window address register drives the active bank           Beside both stacks
1      SRAM read data registered near the pins, list select     Interpolation channel
2      Bank select and integer column shift                     Interpolation channel
3, 4   Row filter                                               Interpolation channel
5, 6   Column filter, registered west of bank ``b``             Interpolation channel
7      Prediction row written to its slot, residual             SATD channel
8      Row Hadamard                                             SATD channel
9      Transpose array accumulate                               SATD channel
10, 11 Absolute values, sum tree and normalisation              SATD channel
12     Transport to the cost unit                               Street
13     Cost, SATD plus lambda-weighted bits, saturated          Street
14     Compare and select, winner register                      Street
15     Next step's first window address registered              Street
16     Next step's first window read                            Beside both stacks
====== ======================================================== ======================

The loop takes 16 of the specification's 18 cycles, which leaves two cycles
for transport registers that placement may need.

The loop was closed at S = 8 by restructuring the RTL and the mapping, and
not every restructuring kept the rule that each change keeps every register,
is proved equivalent to the revision before it and leaves the cycle trace
unchanged. The control replication (commits 51f3b43, 6d1315b and 2d245ff)
replaces decode registers with copies and is not proved equivalent, and
2d245ff lengthens the pass turnaround at S = 16 from 4 to 6 cycles. Commit
ed4f25a adds registers to the sequencer without a proof. Commit 84104a0
removes the transport register in front of the cost, which brings the step
turnaround from 17 back to 16 cycles and shortens every block from 4,794 to
4,786 cycles. Commit e2f3ccf keeps the registers and the cycle trace, but the
prediction row and, at S = 16, the target row load under new conditions, so
the residual unit is not equivalent to the one before it. The run record
*Loop restructurings and RTL changes after the freeze* gives each change
with its proof. In stage 7 the prediction
row crosses bank ``b`` from the column filter's register on its west side to
the prediction macro's write pins and the residual register on its east
side, so the crossing costs no cycle. If the crossing and the residual do
not fit in one cycle after placement, a transport register is added there
and takes one of the two spare cycles. Cells are mapped to RVT and LVT first, with SLVT only where a path needs it
and within 32% of cells. The compare and select on the 18-bit cost and its
winner register stay in one cycle.

Cycle budget per block
~~~~~~~~~~~~~~~~~~~~~~

A job with a pass cap of 4 streams list 0's first prediction, then four
passes of 25 candidates (the centre and three steps of eight). Its twelve
steps have eleven boundaries.

========================================= ========== ==========
Term                                      S = 16     S = 8
========================================= ========== ==========
List 0's first prediction, 23 rows        23         46
Passes, 4 x 25 x 23 rows                  2,300      4,600
Step boundaries, 11 x 18 cycles at most   198        198
Pipeline drain, about                     15         15
Total                                     2,536      4,859
Limit, 2600 + 300 x (16 - S)              2,600      5,000
Margin                                    64 (2.5%)  141 (2.8%)
========================================= ========== ==========

With the planned 16-cycle turnaround the totals are 22 cycles lower. Jobs
are accepted only at transfer edges, so the steady-state interval is an
even number of cycles, and 4,859 becomes 4,860 at S = 8. The exact figure
comes from the testbench's workload run (``FIGURE block_cycles``), which the
sign-off goal holds to the limit in the table.

The demand is a tenth of a 4K60 quadrant's blocks, 3840 x 2160 / 256 x 60 /
10 = 194,400 blocks a second. At 2,536 cycles the unit serves 468,000 blocks
a second (2.4 times the demand), and at 4,860 cycles 244,000 (1.26 times). A
block's fill of 208 beats takes 416 cycles at one beat per pixel clock
cycle, so the next block's fill completes behind the running job.

``SAMPLES_PER_CYCLE`` (S) in ``bpr_pkg`` sets the samples per cycle through
the filters and the SATD, and you change the design's size only there. It is
16 as planned, and 8 is the only other value that divides a row. At 8 each
row takes two beats, and the sequencer reads the same SRAM word on both. The
first synthesis decided S, which was to stay 16 unless 8 came nearer the
50,000 cells first planned. The limits' cell ceiling of 100,000 is twice
that first plan because synthesis settings alone move the count by half.

The first synthesis gave 115,804 cells at S = 16 and 75,718 at S = 8 from
the same RTL, so the package sets S = 8 (the sizing record in ``runs/``).
The testbench's workload run then gives 4,786 cycles per block against
5,000.

Size
----

At S = 8 the block synthesizes to 77,270 cells with the twelve macros,
10,123 flops and 13 clock gates, and its standard cells take 9,660 um2 of
Liberty area before the scan swap. This is the flat netlist of the flow's
synthesis at commit a0fe8bc, whose RTL is that of the freeze (the record of
the synthesis by module in ``runs/``). The plan therefore counts on about
77,000 cells, in place of the 50,000 estimated before any synthesis, and
the ceiling stays at 100,000.

A hierarchical synthesis of the same commit shows where the cells go. There
ABC maps each unit on its own, and the count is 95,025 cells, 23% more than
the flat netlist. You use its counts as shares of the block and the flat
count as the block's size.

================================== ======= ====== =========== ======
Unit                               Cells   Flops  Area (um2)  Share
================================== ======= ====== =========== ======
``bpr_interp``                     54,395  4,454  6,212.6     57.3%
``bpr_satd``                       25,900  2,915  3,251.3     27.3%
``bpr_residual``                   6,909   1,011  872.2       7.3%
``bpr_fill``                       2,427   854    361.0       2.6%
``bpr_seq``                        2,275   485    301.1       2.4%
``bpr_cost``                       1,951   270    244.1       2.1%
``bpr_ring`` and its synchronizers 881     174    115.7       0.9%
SRAM wrappers, logic only          252     0      28.7        0.3%
Top level, reset synchronizers     23      4      2.5         0.0%
Standard cells, hierarchical       95,013  10,167 11,389.4    100%
================================== ======= ====== =========== ======

The filters and the SATD, whose width is S, hold 84.5% of the cells.

Clocks, resets and modes
------------------------

============ ========== ========== =============================================
Clock        ``func``   ``shift``  Drives
============ ========== ========== =============================================
``core_clk`` 0.842 ns   10 ns      Everything but the ring slave
``ring_clk`` 10 ns      10 ns      Ring slave, asynchronous to ``core_clk``
============ ========== ========== =============================================

The 594 MHz pixel clock is not an input. Its phase enters as ``pixel_phase``,
which ``bpr_seq`` registers to mark the transfer edges of *Rusizi-BPR
interface* (section "Transfers at the pixel clock"). The fill, job and
result ports therefore stay on ``core_clk`` with the specification's
single-cycle budgets, and no multicycle path is declared.

Each asynchronous reset passes a ``bpr_sync`` in its own domain and is then
the synchronous active-high ``rst`` (or ``ring_rst``), because no ASAP7 scan
flop has an asynchronous reset. The synchronized reset is an ordinary
single-cycle net to the control registers, and datapath registers have no
reset. ``ring_rst_n`` also passes a ``bpr_sync`` on ``core_clk``
(``u_ring_rst_core_sync``), and the core starts no settings transfer while it
reads that reset asserted, because the ring's request and snapshot hold their
power-up state until the ring's own reset acts. The snapshot and status
words cross between the domains under four-phase handshakes whose request
and acknowledge pass through ``bpr_sync``, and each word is held stable
until it has been captured.

Mode ``func`` sets ``scan_en`` to 0 by case analysis, and mode ``shift``
sets it to 1 with both clocks at 10 ns. Scan flops are swapped in and
stitched by location after global placement. Once the clock tree is built,
each chain is reordered so that neighbours share a clock leaf: leaves keep
the order in which the location stitch reaches them, and flops keep that
order within a leaf. The synchronizers' flops stay plain flops outside
the chains. Chains 0 to 7 run on ``core_clk`` with
about 1,270 flops each (10,200 / 8), and chain 8 holds the ring slave's flops
on ``ring_clk``, so no chain crosses a domain. Every ``bpr_clock_gate`` takes
``scan_en`` on its test enable, so every gated flop shifts.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the south edge. The tree is built to meet
the SDC's 60 ps clock-path slew limit at the slow corner on every pin of the
tree, because a leaf tuned to 60 ps at the typical corner reads about 92 ps
at the slow one. Each SRAM clock pin (25 fF) has its own driver, larger than
a ``BUFx4``, which misses 60 ps on that load alone. Clock wires use M6 and
M7, which also cross the macros.

The tree builder makes one register tree and, because each of the 13 clock
gates drives a tree of its own, a second tree whose sinks are the gates. It
balances the two by delay buffers on the register trunk, as it estimates the
gates' subtrees. The tree stage then makes these changes, in this order:

* The wire repeaters that the builder and ``repair_clock_nets`` put on long
  branches get the tree's ``BUFx12f``. Both passes pick small buffers, which
  add 25 to 30 ps each, and the branches hold different numbers of them.
* A tree net whose loads see more than 40 ps of slew at the slow corner on
  placement parasitics gets its driver upsized to ``BUFx16f``, and is split
  into two halves only where that is not enough. Upsizing keeps the branch's
  depth, and the 20 ps below the limit cover what routing adds to the long
  top nets and the SRAM branch.
* A gate whose registers arrive more than 12 ps ahead of the ungated
  registers gets one clock buffer at its clock input.
* The register tree gets one clock buffer at its root while the gated
  registers arrive more than 12 ps after the ungated ones, three at most.
* The SRAM lead is brought into its range (below): every register behind
  the port buffer is delayed by one clock buffer at a time while the lead at
  FF is under 60 ps, and the SRAM trunk is delayed while the lead at SS is
  over 185 ps.

Before the builder runs, each clock gate of more than 200 registers is split
into clones of at most 128 registers, each beside its group, so that the
builder sees the gated registers near their leaves instead of one sink per
gate (46 clones of the two ``u_interp`` line gates, the two ``u_satd``
accumulate gates and two ``u_residual`` gates). The tree stage estimates clock
wires on M6 and M7, where they are routed. The 16 ps by which the M5
estimate read the gated registers late was measured on an M5 and M6 route
and is no longer taken off. The clock gates' enables are data nets, which
the repairs may buffer, because a cloned gate's enable spans its clones.

The 40 ps target on the estimate does not keep every routed tree under the
60 ps limit. Release 1.1's routed tree read 54.2 ps at its worst pin, but two
later routed trees read 61 to 64 ps at SS on one or two nets each (an SRAM
stack's feed of 57 um, an SRAM driver's input 59 um from its repeater, the
register tree's first split), which the estimate put under 40 ps, with the
clock routed on M5 and M6. Repeating every clock wire at 40 um instead of
60 um, twice the width and spacing on the upper clock nets, and a 25 or
30 ps target for them were tried, and none gave a routed tree within the
limit. Routed on M6 and M7, whose wires have about 0.6 times M5's
resistance, the same tree read 49.8 ps at its worst pin, so the clock now
routes there (run record *Clock tree held after the tree stage, and the
gated trees balanced*). Release 1.2, built so, reads 49.8 ps at SS and
36.9 ps at FF at its worst pin (run record *Release 1.2: both revisions
from an empty build, the clock on M6 and M7*).

Register skew is aimed at 70 ps or less at SS. Release 1.2 reads 78.9 ps
(91.9 ps in release 1.1), and the run record *Clock tree held after the tree stage, and the gated trees
balanced* gives the causes that remain. On the first tree with spares and
clones the placement estimate reads 91.1 ps at SS with or without the clones
(56.5 and 63.7 ps at FF), and the spread lies within the ungated tree, whose
latest leaves sit behind two wire repeaters on branches into the channels
(run record *Spares, gate clones and port budgets at the mean: first runs*).

Once the tree is built, no repair touches it. The tree stage records every
cell on the tree, and each later repair runs with the tree's cells and nets
held and fails where a cell joined, left or changed on the tree.

The SRAM clock pins sit on their own branch, tapped from the trunk ahead of
the register leaves, so that the SRAMs clock ahead of the registers that
launch into them. The branch is made of buffer delay. The first estimate
asked for about 120 ps of lead at the slow corner and about 60 ps at the fast
one, from the SRAM's 55 ps of derated hold plus 8 ps of hold uncertainty, or
63 ps after its own edge. Release 1.1's tree, with the clock routed on M5 and
M6, came close to it (107.8 ps at SS and 58.1 ps at FF). With the clock on M6
and M7 the register tree's wires got faster and the branch's buffer delay did
not, so on the routed tree of release 1.2 the branch leads the registers'
mean arrival by 82.6 ps at SS and 43.5 ps at FF (``make check-clocks``).

The lead is therefore derived again from that measured tree. At FF an SRAM
input needs its data to change no earlier than 63 ps after the SRAM's own
edge, which comes 43.5 ps before the mean register's; the launching
register's clock-to-output, the wire and the cells in between must cover the
remaining 19.5 ps and the 6 ps hold margin below. They do: the worst hold
into an SRAM input at FF in sign-off is 8.2 ps (``wd_in[49]`` of
``u_win_b_l0_left``, from ``u_fill.win_wr_data[49]``), the binding hold
endpoint of the block, with the flow's hold repair in place. So the plan now
took the lead that this tree gives, about 80 ps at SS and about 43 ps at
FF, and relied on the flow's hold repair for the rest, as release 1.0 did at
46.6 ps of lead.

The lead now has a range. Its floor comes from SRAM input hold at FF: the
binding input's launching register sat 23 ps ahead of the registers' mean and
its SRAM 8 ps behind the SRAMs' mean, and the 8.2 ps that it kept at a lead
of 43.5 ps fall short of a repair margin of 12 ps when both spreads and
on-chip variation grow, so the floor is 50 ps at FF. Its ceiling comes from
SRAM input setup at SS: the worst input path kept 141.8 ps at a lead of
82.6 ps, and a lead of 200 ps still leaves it about 24 ps. ``make
check-clocks`` fails outside 50 ps at FF or 200 ps at SS, and the tree stage
aims 10 ps above the floor. No hold buffer stands in front of an SRAM input
in release 1.2 or on the first global route with the range (``make
sram-hold-buffers``). Up to one hold delay cell per SRAM input stays budgeted.
The inputs in use are 8 x 248 + 168 + 3 x 264 = 2,944 (data, address,
``we_in`` and ``ce_in``), about 170 um2 as ``HB1xp67_ASAP7_75t_R``. At the
slow corner the address and write paths keep 842 - 83 - 55 - 25 = 679 ps,
and read data reaches its registers 240 - 83 = 157 ps after the leaf edge.

Every hold path inside the block keeps at least 6 ps of slack at FF in both
modes and both revisions, measured on the block alone. Flat timing of a top
with the block's netlist and SPEF has read a block's internal hold 4 to 6 ps
worse than the block alone, so the block keeps that margin itself instead
of leaving it to the chip. The flow holds 10 ps after the tree on placement parasitics, 15 ps
at global route, and 8 ps after routing on extracted parasitics, the last
2 ps for the difference between its extraction and the sign-off's. In release
1.2 the binding endpoint at FF is the SRAM input above (8.2 ps in both
revisions and both modes); at SS and TT scan paths into ``u_interp``'s delay
line bind (``u_interp.delay_line[913]``, 21.8 ps, and
``u_interp.delay_line[1184]``, 16.4 ps). The flow's own timing read the
SRAM inputs about 4 ps better than the sign-off after its repair (12.0 ps
at its worst), more than the 2 ps allowed for; its 12 ps repair margin kept
the sign-off figure above 6 ps. In release 1.1 the winner register's vector
bound at FF with 7.9 ps (5.8 ps in the ECO revision).

Floorplan
---------

The outline is rectangular, 1.3:1 with the long side vertical, at 56%
starting utilization. The core follows from the cell and macro areas:

* At S = 16, 10,200 scan flops at 0.36 um2 (``SDFHx1_ASAP7_75t_R``) take
  3,700 um2 and 40,000 gates at about 0.14 um2 add 5,700 um2, so the cells
  take about 9,400 um2.
* The macros take 12 x 33.25 x 46.8 = 18,673 um2.
* The core is (9,400 + 18,673) / 0.56 = 50,100 um2, or 196 x 255 um at 1.3:1.

The channel and street widths round this up to 197 x 256 um (50,432 um2, at
55.7%). Cells then fill 30% of the 31,759 um2 beside the macros, so distance
across the stacks limits placement, not density. The first scan-swapped
synthesis, with taps and clock gates, sets the real cell area, and the
outline is fixed from it at RTL freeze.

Three stacks of four macros (4 x 46.8 + 3 x 0.48 = 188.6 um tall, with ten
M4 tracks between the macros of a stack so that a pin at a macro's foot
keeps its spacing to the macro below) abut the north edge,
and the data flows west to east.

============================================ ======== =======================================================================
Region, west to east                         Width    Contents
============================================ ======== =======================================================================
Bank ``a`` stack on the west edge, mirrored  33.25 um ``u_win_a_*``
(MY) so its pins face east
Interpolation channel                        52 um    Fill writes under the fill pins, window read select, filters
Bank ``b`` stack, pins facing west           33.25 um ``u_win_b_*``
SATD channel                                 45 um    Residual, target formation, Hadamard and transpose array
Block buffer stack on the east edge, pins    33.25 um ``u_orig``, ``u_pred_l1``, ``u_pred_l0``, ``u_target``, north to south
facing west
Street along the south edge, 68.8 um tall    197 um   Cost and sequencer in the middle, job and result registers at the west
                                                      end, ring slave under the ring pins
============================================ ======== =======================================================================

The widths add up to 3 x 33.25 + 52 + 45 = 196.75 um and the heights to
187.2 + 68.8 = 256 um. The first placement's congestion map adjusts them.

Placement runs with no region guide, and the units settle as the timing
pulls them rather than as the table first drew them. ``make unit-regions``
measures it on release 1.2's final database (3635494):

================== ============ ======================= ==============================================
Unit               Cell area    Share in the region     Where it lies
                                above
================== ============ ======================= ==============================================
``u_cost``         254.8 um2    99.9%                   Street, west end beside the result registers
``u_seq``          237.7 um2    94.0%                   Street, west end
``u_ring``         77.6 um2     100.0%                  Street, under the ring pins
``u_residual``     754.7 um2    99.9%                   SATD channel
``u_fill``         340.0 um2    42.8%                   Window writes in the interpolation channel,
                                                        original-sample writes at ``u_orig``'s pins
``u_interp``       4,952.0 um2  48.6%                   Row stage in the interpolation channel,
                                                        column stage and delay lines spread over the
                                                        SATD channel and the street
``u_satd``         3,418.8 um2  9.4%                    Street, east of the cost unit, under bank
                                                        ``b``, the SATD channel and the block buffers
================== ============ ======================= ==============================================

The table above is kept as the intent, and this one as the placement. A
guide that held every unit to its region would fill the interpolation
channel's rows to 60% and the SATD channel's to 55% with the units' own
cells before any buffer, against the placement density of 0.60, and leave
the street at under 5%, so the units are left unguided. The column stage
crossing bank ``b`` ahead of its registers, and the cost unit sitting 106 um
west of the SATD array that feeds it, are the costs of that choice.

====== ============================================ ===== ==================================================
Edge   Ports                                        Pins  Span
====== ============================================ ===== ==================================================
North  ``fill_*``                                   261   Interpolation channel, on M5, two tracks apart
West   ``job_*``, ``result_*``, ``pixel_phase``     197   Street, on M4, two tracks apart
South  ``ring_*``, clocks, resets, ``scan_*``       91    Ring pins west of the clock, scan pins east, on M5
====== ============================================ ===== ==================================================

Every port is registered at the boundary by a register under its pin, and
no port path ends at a macro. A fill input leaves 842 - 340 - 25 = 477 ps
for its buffer, wire and setup, and a job or result port leaves
842 - 420 - 25 = 397 ps.

Two wide buses cross bank ``b``, the prediction row (256 bits) and the
original fill row (160 bits). The macros block M1 to M4, and M5 and M7 run
north to south, so only M6 can carry them. Each is registered on both sides
of the stack, with no logic over it. The 416 wires take 14% of the 2,925 M6
tracks over the 187.2 um stack, before the power straps. The winner returns
to the address registers through the street. Signals route on M2 to M7, and
M8 and M9 carry power only.

Power grid
~~~~~~~~~~

====== ========== ===========================================================
Layer  Direction  Use
====== ========== ===========================================================
M1, M2 Horizontal Rails on every 0.27 um row
M5     Vertical   Straps, and over each SRAM a macro grid to its M4 supply pins
M6     Horizontal Straps over the whole core
M7     Vertical   Straps at 10.8 um, which leave most of M7 to signals, and
                  at 5.4 um over each SRAM
M8     Horizontal Straps
M9     Vertical   Straps under the bumps, which carry the feed points
====== ========== ===========================================================

The M5 and M6 straps start from the kit's widths (0.12 and 0.288 um) and
pitch (5.4 um). Vias use the multi-cut classes on V3 to V6 and 0.046 um and
0.057 um cut spacing on V7 and V8. M8 and M9 straps are 1.6 um wide at a
6.25 um pitch for each rail, eight to the bump pitch. M9 is thin, so at
25 um a rail the first routed block dropped 3.7% at the workload's power,
and at 12.5 um the second dropped 2.08% on VDD at the east SRAM stack (the
routed blocks' records in ``runs/``).

The supplies come straight from the encoder die's bumps above the block.
Each rail's bumps are 50 um apart in rows 50 um apart from y = 25 um. Along
a row the VDD bumps start at x = 9.16 um and the VSS bumps at x = 32.16 um
from the block's origin, about 4 x 5 = 20 a rail over the core. Each bump
is modelled as feed points 2 um apart along every M9 strap of its rail
under its 16 um pad (``scripts/power_sources.tcl`` writes them). The chip
must place the block on this bump array. The block's own M9 straps take the
bumps, so no die-level grid adds drop in series with the block's, and the
whole budget below is the block's share.

Static drop must stay within 2% of the supply on each rail. Sign-off's power
analysis runs at the typical corner, so the bar is 14 mV at 0.7 V. The load
is the power of the testbench's workload run on the final netlist, plus
3 mW per SRAM, 36 mW for the twelve, which alone draw 51 mA.

ECO readiness
-------------

The ECO adds an equal-cost tie-break to the compare, about 60 gates and five
flops, and may add or move at most 400 instances. The base revision keeps
these margins for it:

* The compare-and-select path keeps 15% of the period as slack at the slow
  corner, 0.15 x 842 = 126 ps. The flow's repairs after the tree time the
  winner register and its clock gate with that much more setup uncertainty,
  and ``make eco-ready`` measures the margin on the final database.
* Room is left for new cells within 10 um of the compare cells.
* The winner register's clock leaf can take five more sinks within the 60 ps
  slew limit at the slow corner, and the scan chain is ordered by location
  there, so the new flops join that leaf and chain.

The patch adds six flops, not five, because it keeps the incumbent's code
length in six bits (the specification's section on the ECO revision). The
clock tree, the power grid and untouched cells stay frozen. The ECO is a
script on the frozen database, with its RTL and test changes as patches in
``eco/``.

Spare cells and the metal-only revision
---------------------------------------

The ECO revision is the one that tapes out. A change found after its base
layers are made is taken as a third revision, ``rusizi_bpr_metal``, built on
the ECO revision's final database by rewiring spare cells. It adds, removes,
moves and resizes no cell, and keeps the ports, pins, outline, clock tree and
the supply layers M8 and M9 with their vias. Its limits are the ECO
revision's. The spares are part of the base, which is closed and signed off
again with them, and the ECO script is applied to it unchanged, so no spare
counts in an ECO budget.

The island's contents follow from the changes that this block can take:

* A result or status field such as ``LAST_MOVE`` takes about eight flops
  and twenty gates, mostly NAND2, NOR2 and inverters, with an AO22 and an
  inverter for each bit that holds its value on an ungated clock.
* A compare fix of the tie-break's size takes about six flops and sixty
  gates next to the winner register.
* A ring register bit takes a flop on ``ring_clk``, an AO22 to hold it and
  an AO22 in the read path.
* A hold fix takes a delay cell or a buffer in front of one pin.

Each island therefore holds 16 cells:

================================ ===== ===================================
Cell                             Count Use
================================ ===== ===================================
``SDFHx1_ASAP7_75t_L``           2     Flop, in the tree and a scan chain
``NAND2x1_ASAP7_75t_L``          2     Logic
``NOR2x1_ASAP7_75t_L``           1     Logic
``AOI22x1_ASAP7_75t_L``          1     Logic, or NOR2 with a pair tied
``OAI22x1_ASAP7_75t_L``          1     Logic, or NAND2 with a pair tied
``AO22x1_ASAP7_75t_L``           2     Hold select of a flop, or a 2:1 mux
``INVx1_ASAP7_75t_L``            2     Select inversion, logic
``XOR2x1_ASAP7_75t_L``           1     Counters and compares
``BUFx4f_ASAP7_75t_L``           1     Load splitting, hold
``HB1xp67_ASAP7_75t_R``          1     Hold delay
``TIEHIx1`` and ``TIELOx1``      2     Ties for every input of the island
================================ ===== ===================================

The kit has no 2:1 mux cell, so a held flop takes an AO22 and an inverter.
Islands lie on a 25 um pitch over the street and both channels, which the
stage takes from the macro placement: 8 by 3 islands in the street and 2 by
8 in each channel, 56 in all. Fifteen more stand around the registers that a
late change most often touches: four round the cost unit, three round the
sequencer's state, three in the ring slave, two along the job registers and
three along the result registers. The 71 islands take 1,136 cells and about
150 um2, 0.3% of the core.

Spares are placed after global placement and after the tie-cell repair,
which would otherwise give each spare input a tie cell of its own, and
before the scan stitch. Spare flops are sinks of the tree and links of the
scan chains, with their data input tied, so a flop taken by a change stays
clocked and scanned. They hang on ``ring_clk`` in the ring slave and on the
ungated ``core_clk`` everywhere else, the result registers included. Behind a
clock gate a spare flop's next state would hold its own unknown state, which
the sign-off equivalence check cannot decide, so a result bit taken from a
spare loads through an AO22 and an inverter with ``result_load``. Spare gates,
tie cells and the islands' tie nets are dont-touch. Spare flops cannot be,
since the tree builder stops at a dont-touch sink, so every repair stage
fails where a spare was removed or resized (``flow/spare_cells.tcl``). The
cell counts name the spares separately (``make check-cells``).

A metal-only change can rewire spares, tie cells and the nets between them,
and route the touched nets again on M2 to M7. It cannot add a port or a
clock gate, move a flop to another clock leaf, change the clock tree, the
supply layers or an SRAM, or resize a cell, and its hold repair has only the
islands' delay cells and buffers. The SRAM inputs' hold margin is therefore
kept in the base.

The first metal-only change adds ``LAST_MOVE`` to the result
(*Rusizi-BPR interface*, section "Metal-only revision"): a two-bit pass
count at the compare, the running value and its copy for the result, eight
flops in all. The patched RTL is synthesized as the revision's netlist. The
stage then takes the fan-in cones of the new registers and of result bits 68
to 66, maps them onto the spare kinds alone, takes for each gate the nearest
free spare of its kind, routes only the touched nets again, and repairs hold
with spare delay cells and buffers. The replacement is the winner register's
load enable with a nonzero index, tapped after the tie-break, so the compare
path into the winner gate keeps its depth and its 126 ps margin.

Verification
------------

The reference model ``model/bpr_model.py`` implements *Rusizi-BPR
interface* bit for bit and generates the case sets in ``tests/cases``. The
self-checking testbench ``tb/bpr_tb.sv`` is written from the specification,
apart from the RTL. It drives the neighbours at 594 MHz and checks every
result against the model. You select a run with ``+test=NAME``. Every run
has a watchdog and must finish within 40 seconds, and the workload run
prints ``FIGURE block_cycles`` and ``FIGURE samples_per_cycle`` and gives
the activity for the power analysis.

================== ==========================================================
Run                Exercises
================== ==========================================================
``workload``       Back-to-back jobs at pass cap 4 with no stalls
``directed``       Every case set of the design review
``random``         Random jobs, settings and back-pressure, seeds 1 and 2
``core_reset``     Core reset alone in mid-traffic, then a job at once
``ring_reset``     Ring reset alone, then a word in the first ring cycle
``both_reset``     Both resets together, from a random state
``powerup``        Both resets at power-up from all ones, so the ring's request
                   is set, and the ring reset held past a block's fill
``transfer_reset`` Each reset in each cycle of a transfer between the clocks
``ring_writes``    Back-to-back writes and writes during a transfer
``phase``          Transfers at both alignments of ``pixel_phase``
================== ==========================================================

The project's own scripts cover the targets that the sign-off command does
not measure.

=============================== ============================================ ============
Script                          Measures                                     Bar
=============================== ============================================ ============
Scan shift simulation           A pattern through every chain in ``shift``   Every chain
Four-state reset simulation     Control outputs after each reset (Icarus)    None unknown
Clock slew                      Every clock-tree pin, corner and mode        60 ps
Skew and insertion              Skew, insertion and SRAM branch lead         Reported
Utilization and outline         Utilization, ratio, keep-outs, pin sides,    56%, 1.3:1
                                macro orientation, chains, routing layers
SLVT share                      SLVT cells over all cells                    32% at most
Step turnaround                 Last window read to the next step's first    18 cycles
=============================== ============================================ ============

Sign-off is the installed command ``signoff``, which you run as
``signoff run signoff/rusizi_bpr.toml`` from the repository's root, and
likewise for the ECO revision, against the specification's limits. CI runs
it with ``--only lock,design,bench`` and with ``--early`` on the placed
database. ``make signoff`` rebuilds both revisions from a clean checkout to
GDS and runs the command and the scripts above. A miss stands in
``signoff/pending`` with its figure until it closes.
