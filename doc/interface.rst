Rusizi-BPR interface
====================

Rusizi-BPR refines the two motion vectors of a bi-predicted 16x16 block of
10-bit luma. You load the reference windows and the original block through
the fill port, send a job with both vectors and their predictors, and read
back the refined vectors with their cost. Lambda and the pass cap are set
through the register ring. This document gives everything that is seen at
the ports and registers, and the arithmetic that the results follow. The
reference model in ``model/`` implements it bit for bit.

Ports
-----

All ports but the ring and the resets are in the ``core_clk`` domain. The
ring ports are in the ``ring_clk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.188 GHz, twice the 594 MHz pixel clock
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low
   * - ``pixel_phase``
     - in
     - 1
     - High during each ``core_clk`` cycle that starts at a rising edge of
       the 594 MHz pixel clock
   * - ``fill_tvalid``, ``fill_tready``
     - in, out
     - 1, 1
     - Fill handshake (AXI4-Stream)
   * - ``fill_tdata``
     - in
     - 256
     - Fill beat
   * - ``fill_tlast``
     - in
     - 1
     - Last beat of a block
   * - ``fill_tuser``
     - in
     - 2
     - Beat kind
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1, 1
     - Job handshake
   * - ``job_data``
     - in
     - 96
     - Job fields
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - Result handshake
   * - ``result_data``
     - out
     - 96
     - Result fields
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, asynchronous, active low
   * - ``ring_in_valid``, ``ring_in_ready``
     - in, out
     - 1, 1
     - Incoming ring word handshake
   * - ``ring_in_data``
     - in
     - 32
     - Incoming ring word
   * - ``ring_out_valid``, ``ring_out_ready``
     - out, in
     - 1, 1
     - Outgoing ring word handshake
   * - ``ring_out_data``
     - out
     - 32
     - Outgoing ring word
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - Scan chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``

Every input is sampled by a register and every output comes from a
register. No path runs from an input port to an output port.

Transfers at the pixel clock
----------------------------

Motion estimation, the reference cache and mode decision run from the
594 MHz pixel clock. The fill, job and result ports therefore complete a
transfer only at a *transfer edge*: a rising edge of ``core_clk`` that is
also a rising edge of the pixel clock. You mark them with ``pixel_phase``,
which must be high in the ``core_clk`` cycle that follows each transfer edge
and low in the next one, so it alternates every cycle. The block samples
``pixel_phase`` on every edge, so an edge is a transfer edge when the value
sampled one edge earlier was high.

A transfer happens at a transfer edge where valid and ready are both high.
The block changes ``fill_tready``, ``job_ready``, ``result_valid`` and
``result_data`` only at transfer edges, so they are stable over a whole
pixel clock cycle. A core reset clears ``fill_tready``, ``job_ready`` and
``result_valid`` at the third ``core_clk`` edge after ``core_rst_n`` is
asserted, which need not be a transfer edge. The block reads ``fill_*``,
``job_*`` and ``result_ready`` as registered at the edge before the transfer
edge. Your drivers must therefore change them only at pixel clock edges,
which a 594 MHz register does. Holding ``pixel_phase`` constant is not
supported.

Fill port
---------

The reference cache sends each block as 208 beats: 96 for the list 0
window, 96 for the list 1 window and 16 for the original. ``fill_tuser``
gives the kind of each beat.

.. list-table::
   :header-rows: 1

   * - ``fill_tuser``
     - Beat
     - Samples in ``fill_tdata``
   * - 0
     - List 0 window half-row
     - 24 samples, sample i in bits 10i+9 to 10i
   * - 1
     - List 1 window half-row
     - 24 samples, as above
   * - 2
     - Original row
     - 16 samples, sample i in bits 10i+9 to 10i
   * - 3
     - Reserved
     - Accepted and discarded

Bits above the last sample are ignored. The beats of one kind come in
order: window row 0 left half (columns 0 to 23), row 0 right half (columns
24 to 47), row 1 left half, and so on to row 47 right half; original rows 0
to 15. Beats of different kinds may interleave in any order.
``fill_tlast`` ends the block on a beat of any kind, a reserved beat
included. The block does not check that a block has exactly 96, 96 and 16
beats of the three kinds. If it does not, only that block's result is
undefined, and the next block starts after its ``fill_tlast``.

Samples are unsigned 10-bit values. Window row r, column c of list X holds
the reference sample at picture position

    (block_x + floor(mvX_x / 4) - 16 + c, block_y + floor(mvX_y / 4) - 16 + r)

where mvX is list X's vector in the job and floor rounds towards minus
infinity. The cache pads the picture edges, so every window sample is
defined.

Window banks
~~~~~~~~~~~~

The block holds two window banks, ``a`` and ``b``. Each bank holds both
lists' windows and one original block. After a core reset both banks are
empty and the next block goes into bank ``a``. Blocks then alternate
between the banks, and jobs take the banks in the same order.

.. list-table::
   :header-rows: 1

   * - Bank state
     - Entered when
   * - Empty
     - Core reset, or the last window read of the job that used it
   * - Filling
     - The first beat of a block is taken into it
   * - Full
     - The beat with ``fill_tlast`` is taken
   * - In use
     - The job for this bank is accepted

The fill takes beats only into the next bank in order while it is empty or
filling. When that bank is full or in use, ``fill_tready`` stays low, so a
fill for a bank still in use waits. A third block can therefore be sent
while a job runs on one bank and the other bank is full.

Job port
--------

A job is accepted only when its bank is full, the block is idle and the core
holds valid settings (see `Settings and status`_). ``job_ready`` is high
exactly then. It rises at the latest of three transfer edges: the first
after the fill's last beat is taken, the first after the settings arrive,
and, if a job ran before, the one at which that job's result is placed at
the result port. A job sent before its fill therefore waits until the fill's
last beat has been taken.

.. list-table::
   :header-rows: 1

   * - ``job_data`` bits
     - Field
   * - 11:0
     - List 0 vector, x
   * - 23:12
     - List 0 vector, y
   * - 35:24
     - List 1 vector, x
   * - 47:36
     - List 1 vector, y
   * - 59:48
     - List 0 predictor, x
   * - 71:60
     - List 0 predictor, y
   * - 83:72
     - List 1 predictor, x
   * - 95:84
     - List 1 predictor, y

Every field is a signed two's complement value in quarter samples, from
-2048 to +2047.

Jobs and fills carry no tag and are paired by order. After a core reset
(see `Resets`_), the cache and motion estimation must both restart from the
same block, from its first beat and its job. A core reset that is not paired
with that restart gives results for the wrong windows.

Result port
-----------

One result is sent for each job, in job order.

.. list-table::
   :header-rows: 1

   * - ``result_data`` bits
     - Field
   * - 11:0
     - Refined list 0 vector, x
   * - 23:12
     - Refined list 0 vector, y
   * - 35:24
     - Refined list 1 vector, x
   * - 47:36
     - Refined list 1 vector, y
   * - 65:48
     - Cost, unsigned, 0 to 262,143
   * - 95:66
     - Zero

``result_valid`` and ``result_data`` hold until the result is taken. While a
result waits, the next job can be accepted and run, but it stops at its end
until the earlier result has been taken. Back-pressure on the result port
never changes a result.

Refinement
----------

A job runs a fixed number of passes P, the pass cap (1 to 4). The passes
alternate between the lists:

.. list-table::
   :header-rows: 1

   * - Pass
     - Refined list
     - Fixed list
   * - 1
     - 1
     - 0
   * - 2
     - 0
     - 1
   * - 3
     - 1
     - 0
   * - 4
     - 0
     - 1

Before pass 1, list 0's prediction is formed at the job's list 0 vector.
Each pass forms the target from the original and the fixed list's
prediction at that list's current vector, then runs three steps on the
refined list, with step sizes d = 4, 2 and 1 quarter samples (integer, half
and quarter). A list that has not been refined yet stays at its job vector.

Each step starts from a centre, the refined list's current vector. The
integer step first evaluates the centre itself as candidate 0, because the
target has changed, and its cost starts the running best. The half and
quarter steps start from the winner of the step before, whose cost is
already the running best. Each step then evaluates eight candidates, with
indices 1 to 8, in this order:

.. list-table::
   :header-rows: 1

   * - Index
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Offset (x, y)
     - (-d, -d)
     - (0, -d)
     - (+d, -d)
     - (-d, 0)
     - (+d, 0)
     - (-d, +d)
     - (0, +d)
     - (+d, +d)

A candidate replaces the running best only if its cost is strictly lower.
On equal cost the running best stays, so the earlier index wins. The
running best after candidate 8 is the step's winner, and its vector is the
next step's centre. After the last pass the result holds both lists'
current vectors and the running best cost.

Every candidate is evaluated in full, whatever its vector, so the cycle
count of a job does not depend on its data.

Candidate clamp
~~~~~~~~~~~~~~~

Each component c of a candidate vector is clamped, after the offset is
added, to the range [lo, hi] with

    lo = max(-2048, 4 x (f - 13))

    hi = min(2047, 4 x f + 51)

where f = floor(v / 4) and v is that component of the refined list's
job vector. The first term keeps the vector within 12 bits. The second keeps
the 23 x 23 samples that the filters read inside the 48 x 48 window. The
range always holds the job vector, so it is never empty. A clamped
candidate can repeat an earlier one and is evaluated like any other.

Note that the window bound can never bind. A list moves at most 7 quarter
samples in a pass and is refined in at most two passes, so x0 and y0 stay
within 9 to 17. The block therefore implements only the 12-bit bound.

Interpolation
~~~~~~~~~~~~~

A candidate vector (vx, vy) has integer parts ix = floor(vx / 4),
iy = floor(vy / 4) and phases px = vx - 4 ix, py = vy - 4 iy. Its window
origin, relative to the refined list's job vector (jx, jy), is

    x0 = ix - floor(jx / 4) + 13,   y0 = iy - floor(jy / 4) + 13

which lies in 0 to 25 after the clamp. The filters are the HEVC luma
filters:

.. list-table::
   :header-rows: 1

   * - Phase
     - Taps 0 to 7
   * - 0
     - 0, 0, 0, 64, 0, 0, 0, 0
   * - 1
     - -1, 4, -10, 58, 17, -5, 1, 0
   * - 2
     - -1, 4, -11, 40, 40, -11, 4, -1
   * - 3
     - 0, 1, -5, 17, 58, -10, 4, -1

With W the window of the refined list, the row filter gives, for rows
r = 0 to 22 and columns j = 0 to 15,

    t[r][j] = (sum over k of tap[px][k] x W[y0 + r][x0 + j + k]) >> 2

and the column filter gives the prediction, for i, j = 0 to 15,

    p[i][j] = (sum over k of tap[py][k] x t[i + k][j]) >> 6

where >> is an arithmetic shift (rounding towards minus infinity). This
equals the HEVC 14-bit intermediate prediction for bit depth 10 at every
phase pair, including the whole-sample cases. t lies in -6,138 to 22,506
and p in -16,880 to 33,247. A prediction is stored as p - 8192, which fits
16 signed bits.

List 0's first prediction and the fixed list's prediction in later passes
are computed the same way at that list's vector.

Target and residual
~~~~~~~~~~~~~~~~~~~

For original samples O (0 to 1023) and the fixed list's prediction q, the
target is stored halved:

    T[i][j] = (32 x O[i][j] - q[i][j] + 1) >> 1

T lies in -16,623 to 24,808, so it fits 16 signed bits and never
saturates. The residual of a candidate with prediction p is brought back to
sample scale:

    e[i][j] = (2 x T[i][j] - p[i][j] + 16) >> 5

e lies in -2,078 to 2,078.

SATD
~~~~

Each of the four 8x8 quadrants of e is transformed with the 8x8 Hadamard
matrix H (entries +1 and -1, in any row order) as C = H e H^T. Its SATD is

    s = (sum of |C[u][v]| over all u, v + 2) >> 2

and the block's SATD is the sum of the four quadrants' s. A flat residual
of e levels gives 64 x |e|. The sum is taken without limit; only the cost
saturates.

Vector-difference bits
~~~~~~~~~~~~~~~~~~~~~~

For a component difference m (vector minus predictor, in quarter samples)
the bit count is the length of its signed Exp-Golomb code:

    b(m) = 1 + 2 x floor(log2(k)),  k = 2m if m > 0, else 1 - 2m

so b(0) = 1, b(+1) = b(-1) = 3, b(+2) = 5 and b(+4095) = 25. A vector's
bits are b of its x difference plus b of its y difference. The job's bits
are list 0's plus list 1's, each against its own predictor, with the list
not being refined at its current vector. They lie in 4 to 100.

Cost
~~~~

Lambda is an unsigned 16-bit value with four fractional bits (the LAMBDA
register). The cost of a candidate is

    cost = min(262143, SATD + ((lambda x bits) >> 4))

All terms are non-negative, so the sum may be saturated at any point of an
adder tree with the same result. A cost at the ceiling still takes part in
the compare: a candidate at 262,143 never replaces a running best at
262,143.

Register ring
-------------

The ring is a daisy chain of slaves, each passing 32-bit words from
``ring_in`` to ``ring_out`` with valid and ready handshakes. A word is
taken at a rising edge of ``ring_clk`` where valid and ready are both high.
The slave keeps every outgoing word stable until it is taken, and sends
words out in the order that they came in.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - RESP: 0 for a command, 1 for a word that a slave has served
   * - 30
     - WRITE: 1 for a write, 0 for a read
   * - 29:24
     - HOP: the number of slaves that the command still passes before the
       one that serves it
   * - 23:16
     - ADDR: register address
   * - 15:0
     - DATA: write data, or read data in a response

The slave forwards a word with RESP set unchanged. A command with HOP
greater than zero is forwarded with HOP reduced by one. A command with HOP
zero is served. A write updates the register, and the word is forwarded
with RESP set and its other fields unchanged. A read is forwarded with RESP
set, DATA holding the register's value and its other fields unchanged. The
master sends commands with HOP equal to the slave's position in the chain,
counted from zero, and receives responses at the chain's end.

A word taken at one ``ring_clk`` edge is offered at ``ring_out`` from the
next edge, or, behind a word not yet taken, from the edge that takes that
word. ``ring_in_ready`` is low only while the slave holds two words or is in
reset.

.. list-table::
   :header-rows: 1

   * - ADDR
     - Register
     - Access
     - Reset
     - Description
   * - 0x00
     - LAMBDA
     - read and write
     - 0x0040
     - Lambda, 12 integer and 4 fractional bits
   * - 0x01
     - PASS_CAP
     - read and write
     - 0x0003
     - Bits 1:0 hold the pass cap minus one; bits 15:2 read as zero
   * - 0x02
     - STATUS
     - read only
     - 0x0000
     - Results taken at the result port since the last core reset, modulo
       65,536, as last reported by the core
   * - 0x03
     - SYNC
     - read only
     - 0x0001
     - Bit 0 is high while the settings have not yet reached the core

Writes to read-only or unused addresses are served and change nothing.
Reads of unused addresses return zero.

Settings and status
~~~~~~~~~~~~~~~~~~~

LAMBDA and PASS_CAP can be written in any ring cycle. A write to LAMBDA or
PASS_CAP sets a dirty flag. Whenever the transfer to the core is idle and the
flag is set, the slave clears the flag, copies both registers into a snapshot
and sends it to the core with a four-phase handshake. Writes during a
transfer therefore set the flag again, and the last write always reaches the
core. SYNC bit 0 is high while the flag is set, a transfer is in progress or
the core holds no settings, so when you read it low, the core holds the
values that the ring shows. For up to four ring cycles after ``core_rst_n``
is asserted, SYNC bit 0 can still read low.

The core takes new settings at the next job that it accepts. A job in
progress keeps the settings that it started with.

After a core reset the core holds no settings. It asks the slave for a
snapshot and keeps ``job_ready`` low until one arrives. The core takes no
snapshot while ``ring_rst_n`` is asserted, because the slave's half of the
transfer holds its power-up state until the ring's reset has acted. The core
samples ``ring_rst_n`` on ``core_clk``, so this applies from the third
``core_clk`` edge after ``ring_rst_n`` is asserted. After a core reset,
``job_ready`` therefore stays low until the ring's reset has ended and the
slave has sent its settings.

After a ring reset the registers return to their reset values and the dirty
flag is set, so the defaults are sent to the core once the transfer is idle.
The core therefore never runs a job on settings that the ring does not show,
once SYNC bit 0 is low.

The core sends its result count back the same way, whenever it changes or
the slave asks for it after a ring reset. STATUS follows the result port
within 16 ring cycles. After a core reset the core sends no count until it
has received settings, so STATUS keeps the old count until then.

Resets
------

Both resets are asynchronous inputs. Each passes a two-stage synchronizer
in its own clock domain and then acts as a synchronous reset. The registers
of that domain clear at the third rising edge of its clock after the reset
is asserted, and update normally again from the third rising edge after it
is released.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Both window banks (empty), any job in progress, the result port,
       the core's settings and the result count. The ring registers are
       unchanged.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - LAMBDA, PASS_CAP, STATUS and the words held in the slave, at most
       two. The core's settings stay until the defaults reach it.

Both clocks must run during a reset, and at power-up ``ring_rst_n`` must be
asserted before ``core_rst_n`` is released. A reset of one domain alone
leaves the other domain running, and the handshakes between them recover
without help: an interrupted transfer is either completed or repeated. The
ring clock must be at least four times slower than ``core_clk``. Its period
may vary from cycle to cycle within that bound, and it may pause outside a
reset.

While its logic is in reset, no port accepts a transfer: ``fill_tready``,
``job_ready``, ``result_valid`` and ``ring_in_ready`` are low, and
``ring_out_valid`` is low. A transfer that completes at an edge before the
reset takes effect is lost with the rest of the state. After a core reset,
``job_ready`` rises only when settings have arrived from the ring, within 16
ring cycles once both resets have ended (see `Settings and status`_).

Requests that meet
------------------

Each SRAM has one port and does one access a cycle. The block orders every
pair of requests that can meet, and each SRAM wrapper asserts that two
requesters are never active in the same cycle.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Window SRAMs
     - Fill writes and candidate reads
     - Never meet: a bank is read only while in use and written only while
       empty or filling.
   * - ``u_orig``
     - Fill writes and target formation reads
     - Formation goes first. An original row waits while formation reads,
       and the fill holds one more row behind it. While both are held,
       ``fill_tready`` is low whatever the kind of the next beat, for at
       most 20 cycles at a time. The two use different halves, so the order
       does not change any data.
   * - ``u_pred_l0``, ``u_pred_l1``
     - Candidate writes and formation reads
     - Never meet in one cycle: the sequencer starts formation reads only
       after the last write of the slot that they read.
   * - ``u_target``
     - Formation writes and candidate reads
     - Each target row is written at least two cycles before the first
       read of it. The one candidate that runs during formation takes its
       target rows from the formation stage.
   * - Fill and target formation
     - Original of the next block and original of the current one
     - Order free: they are in different buffers.
   * - Job before its fill
     - Job and the last fill beat of its block
     - The job waits until the fill's last beat is taken.
   * - Ring write during a transfer
     - Register write and snapshot
     - Order free: the write sets the dirty flag and is sent next.

Throughput
----------

At ``SAMPLES_PER_CYCLE`` = 16, one window row enters the filters per cycle
and every candidate takes 23 rows, so a job of four passes spends 2,323
cycles streaming rows. With the step boundaries and the pipeline drain, a
job with a pass cap of 4 takes at most 2,600 cycles from one accepted job to
the next, when jobs and fills never wait. At ``SAMPLES_PER_CYCLE`` = 8 every
row takes two cycles and the bound is 5,000 cycles. The step turnaround,
from a step's last window read to the next step's first, is at most 18
cycles.

ECO revision
------------

The ECO revision (sign-off name ``rusizi_bpr_eco``) changes one rule of the
running best, so that refinement picks the same candidates as the
customer's reference encoder. On equal cost it prefers the candidate with
the shorter vector-difference code, then the lower candidate index. Every
other part of this document holds for both revisions, and the ports,
registers and cycle counts are the same.

Running best
~~~~~~~~~~~~

The centre of the integer step (candidate 0) still starts the running best,
whatever its cost. Each later candidate is compared with the running best
(the incumbent) as follows.

.. list-table::
   :header-rows: 1

   * - Candidate against the incumbent
     - Base revision
     - ECO revision
   * - Lower cost
     - Replaces it
     - Replaces it
   * - Higher cost
     - Incumbent stays
     - Incumbent stays
   * - Equal cost, shorter code
     - Incumbent stays
     - Replaces it
   * - Equal cost, equal code
     - Incumbent stays
     - Incumbent stays
   * - Equal cost, longer code
     - Incumbent stays
     - Incumbent stays

Costs are equal when their saturated 18-bit values are equal. Two costs at
262,143 are therefore equal even when the sums before saturation differ,
and at the ceiling the code length decides. A candidate at 262,143 still
never replaces an incumbent below it.

The code length of a candidate is the refined list's vector bits, b of its
x difference plus b of its y difference, each against the refined list's
predictor (see `Vector-difference bits`_). It lies in 2 to 50. The job's
bits, the sum over both lists that the cost uses, give the same order.
Within a pass the fixed list stays at one vector, and its bits add the same
amount to every candidate. The running best never spans two passes, because
each pass starts it again from candidate 0. You may therefore compare
either sum.

Index order
~~~~~~~~~~~

The incumbent holds index 0 while it is the step's centre. In the integer
step that is candidate 0. In the half and quarter steps it is the previous
step's winner, which is already the running best and is not evaluated
again. Candidates 1 to 8 follow in the order of the offset table
in `Refinement`_. Candidates are evaluated in index order, so the incumbent
always holds a lower index than the candidate compared with it, and the
lower-index rule keeps the incumbent whenever cost and code length are both
equal. This includes a clamped candidate that repeats the incumbent's
vector.

A tie that the ECO revision breaks moves the step's winner, and later steps
then start from another centre. The refined vectors and the result cost can
therefore differ between the revisions.

Test cases
~~~~~~~~~~

The case set ``eco_ties`` in ``tests/cases`` holds the tie cases. Its
``.results.hex`` gives the base revision's results and its
``.results_eco.hex`` the ECO revision's. Every other case set also has a
``.results_eco.hex``. The ECO testbench reads the ECO results of every set
and runs ``eco_ties`` in ``+test=directed``. The reference model gives the
ECO revision with ``--revision eco``.

.. list-table::
   :header-rows: 1

   * - Jobs
     - Tie that they cover
   * - 0 to 2
     - Flat windows with every cost at 262,143 (lambda 0xFFFF). In jobs 0 and
       1 the codes shorten across a length boundary. In job 2 every
       candidate's code lies on one plateau, so the incumbent stays.
   * - 3 to 5
     - Equal costs with different code lengths: flat windows at lambda 0,
       flat windows at a lambda below 1 whose weighted bits round alike, and
       rows that are constant along x, so that x is decided by code length
   * - 6 and 7
     - Equal costs and equal code lengths at different indices, in the
       integer step and in the later steps
   * - 8 and 9
     - The incumbent tied with a candidate, as the integer step's centre
       and as the previous step's winner
   * - 10
     - Job vectors at both ends of the vector range, where a clamped
       candidate repeats the incumbent

Metal-only revision
-------------------

The metal-only revision (sign-off name ``rusizi_bpr_metal``) is built on the
ECO revision and adds one field to the result, LAST_MOVE, which tells you the
last pass of the job that moved a vector. Everything that this document says
of the ECO revision holds for it, and the ports, registers and cycle counts
are the same.

.. list-table::
   :header-rows: 1

   * - ``result_data`` bits
     - Field
   * - 65:0
     - As in `Result port`_
   * - 68:66
     - LAST_MOVE, unsigned, 0 to 4
   * - 95:69
     - Zero

Last move
~~~~~~~~~

LAST_MOVE is the number of the last pass of the job in which a candidate
with index 1 to 8 replaced the running best under the ECO revision's compare
(see `Running best`_). It is 0 when no such candidate replaced it in any
pass. The centre that starts the running best in each integer step is
candidate 0 and never counts. A replacement on equal cost by the shorter code
counts like one on lower cost.

A replacement counts for the pass in which its candidate was evaluated. This
includes the quarter step's candidate 8, the last candidate of its pass, even
though its compare is made while the block is already preparing the next
pass. With a pass cap of 2, a job in which only that candidate of pass 1
replaced the running best gives 1.

A candidate at the incumbent's vector has the same cost and code length, so
it never replaces the incumbent. Every replacement that counts therefore moves
the refined list's vector, and LAST_MOVE never exceeds the pass cap.

LAST_MOVE starts at 0 when a job is accepted and is sent with the rest of the
result. While a result waits under back-pressure, its LAST_MOVE holds, even
when the next job is accepted and runs. A core reset clears the result
port with the rest of the core. A job that a core reset interrupts gives no
result, so the first result after the reset carries only the replacements of
its own job. A ring reset does not change the field.

Metal-only test cases
~~~~~~~~~~~~~~~~~~~~~

Every case set in ``tests/cases`` has a ``.results_metal.hex`` with the
metal-only revision's results, and the case set ``metal_last_move`` holds the
LAST_MOVE cases. The metal-only testbench checks every result against the
``.results_metal.hex`` of its set and runs ``metal_last_move`` in
``+test=directed``. The reference model gives the revision with
``--revision metal``.

.. list-table::
   :header-rows: 1

   * - Jobs
     - Case
     - LAST_MOVE
   * - 0
     - Pass cap 2. Only the quarter step's candidate 8 of pass 1 replaces
       the running best.
     - 1
   * - 1
     - Pass cap 4. No candidate replaces the running best.
     - 0
   * - 2 to 5
     - Pass caps 1 to 4. The quarter step's candidate 8 of the last pass
       replaces the running best. At pass caps 2 to 4 it is the only
       replacement of that pass, and an earlier pass has one too.
     - 1 to 4
   * - 6
     - Flat windows at lambda 0, where every replacement is on equal cost by
       the shorter code. The last one is in pass 4.
     - 4
   * - 7
     - Flat windows at a lambda below 1. An equal-cost replacement by the
       shorter code comes in a later pass than the last replacement on lower
       cost.
     - 4
   * - 8
     - Pass cap 2. The integer step's candidate 1 replaces the running best
       in pass 1.
     - 1
   * - 9
     - Pass cap 1. No candidate replaces the running best.
     - 0

After the case sets, ``+test=directed`` holds the result of job 5 under
back-pressure until job 8 has been accepted and has run to its end, and
checks at every transfer edge that the waiting result does not change. It
then resets the core 200, 400, 560 and 700 window rows after job 8 is
accepted, which is three times in pass 1 after its replacement and once in
pass 2. After each reset the fill and job sources send job 9 in place of
job 8, and its result must give 0.
