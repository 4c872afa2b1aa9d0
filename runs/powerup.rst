Power-up with a long ring reset
===============================

After a core reset the core asks the ring slave for a settings snapshot and
keeps ``job_ready`` low until one arrives (*Rusizi-BPR interface*, section
"Settings and status"). The ring's half of that handshake, the request flop
and the snapshot, is defined only once the ring's own reset has acted at its
third ``ring_clk`` edge. The RTL of commit ecabc15 took any synchronized
request with its acknowledge low as a transfer, so a core released at its
minimum reset length before a long ring reset could load the snapshot's
power-up value as LAMBDA and pass cap, raise ``job_ready`` once a block was
full and run the job on those settings. Commit 20bedb4 passes ``ring_rst_n``
through a second synchronizer on ``core_clk`` (``u_ring_rst_core_sync``), and
the core starts no settings transfer while it reads that reset asserted.

Test
----

The run ``+test=powerup +verilator+rand+reset+1`` asserts both resets before
the first clock edge, releases ``core_rst_n`` after its minimum of 4
``core_clk`` cycles and holds ``ring_rst_n`` low for 3,000 ns, which is well
past one block's fill of 208 beats (about 350 ns). The block and job
``workload:0`` (LAMBDA 0x0040, pass cap 4, the reset values) are offered at
once. The run fails if ``job_ready`` is high, or a job is accepted, while
``ring_rst_n`` has stayed low since the core reset acted. It then checks the
result against the model, STATUS, and LAMBDA, PASS_CAP and SYNC read back.

Sign-off's bench rules do not let the testbench reach inside the design, so
the power-up state is not written into the ring slave. The simulator starts
every flop at one instead, which puts the settings request at 1 and the
snapshot at LAMBDA 0xFFFF with a pass cap of 4. The run checks that a
variable of its own without an initial value started at all ones, and fails
on a start of zeros, where the test would show nothing. The SRAM wrappers'
collision assertions are switched off until the core reset has acted,
because their request flops start at one too. Sign-off's netlist simulation
adds its own random starts and a start of all ones after the run's plusargs,
and the run must pass from each of them.

Before and after
----------------

The bench of the commit that adds this record was run with
``python3 scripts/trace_digest.py --check``, once on an export of the
``rtl/`` folder of ecabc15 and once on the RTL of 20bedb4. On the old RTL the
job is accepted 2,640 ns before the ring reset ends, and its result is the
model's for LAMBDA 0xFFFF with four passes::

   ERROR at core cycle 426 (358.271 ns): job_ready high while ring_rst_n has stayed low since the core reset acted, so the core holds no settings from the ring
   ERROR at core cycle 427 (359.113 ns): job 0 accepted while ring_rst_n has stayed low since the core reset acted
   [3563] ring reset released at 3000.000 ns, block filled, 1 jobs accepted
   ERROR at core cycle 5213 (4388.925 ns): job 0 (workload:0) result mismatch: expected mv0 (23,37) mv1 (-6,-22) cost 746, got mv0 (15,38) mv1 (2,-9) cost 98125 (expected 0000000002eafeaffa025017, got 000000017f4dff700202600f)
   BENCH FAIL: 3 errors

On the current RTL the defaults reach the core 40 ``core_clk`` cycles after
the ring reset ends::

   [3563] ring reset released at 3000.000 ns, block filled, 0 jobs accepted
   [8389] job 0 (workload:0) lambda 64 pass cap 4: mv0 (23,37) mv1 (-6,-22) cost 746, taken 4786 cycles after acceptance
   [8389] the job was accepted 40 core cycles (33.7 ns) after the ring reset was released
   [8805] STATUS reads 1 after power-up
   BENCH PASS

A scratch copy of the current RTL with the synchronizer's input tied high,
so that the core never sees the ring reset, fails the run in the same way.
The other ten runs pass on all three and match their recorded digests, so
the new run alone tells the two RTL versions apart.

====================================  ==================  ==================
Check                                 RTL of ecabc15      RTL of 20bedb4
====================================  ==================  ==================
``+test=powerup``                     FAIL, 3 errors      PASS
Job accepted                          359 ns, ring in     3,034 ns
                                      reset
Result of ``workload:0``              Cost 98,125         Cost 746
Other ten runs, trace digests         10 match            10 match
``make eco-bench``                    Not run             11 of 11 passed
``make metal-bench``                  Not run             11 of 11 passed
Synthesized netlist, four starts      Not run             11 of 11 passed
====================================  ==================  ==================

``make function THREADS=4`` on the current RTL gave SIGNOFF PARTIAL with
design (14 of 14), bench (15 of 15), coverage (3 of 3) and mutants (2 of 2)
passed. Lines reached 97.3% and branches 95.3%. The mutants check caught 29
of 30 mutants over all modules and 19 of 20 in control logic. Its two
survivors, one in ``bpr_interp`` and one in the core's load of the settings
registers, are described in the record *Mutant survivors*. No check at the
ports can catch either. One mutant of the new synchronizer was drawn, its first
stage inverted, which holds off every transfer and was caught by
``+test=random +seed=2``. None that lifts the hold-off was drawn, and the
scratch copy with the synchronizer's input tied high stands in for one.

Netlists
--------

The testbench reaches nothing inside the design, so it builds on netlists
unchanged. ``make synth`` followed by ``signoff run signoff/rusizi_bpr.toml
--only gatesim`` passed every run on the synthesized netlist of the current
RTL from three random starts and from all ones. The new run read, for
example, ``power-up from another start (probe d1edc6b82ee8419e)`` and still
took the defaults 40 cycles after the ring reset ended. The final netlist
was not simulated::

   ERROR gatesim      11 of 12 items passed, 144 s
           error final/build: files.odb: there is no file build/rusizi_bpr/final/final.odb

Not checked
-----------

The final netlist, the ECO and metal-only revisions' netlists and sign-off,
and the rest of ``make signoff`` were not run. The RTL runs start from all
ones only, so random power-up states are covered only by sign-off's netlist
simulation.
