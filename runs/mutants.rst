Mutant survivors
================

``signoff run signoff/rusizi_bpr.toml --only mutants`` draws 30 mutants over
all modules and 20 more in control logic. On the RTL of commit 6d1315b and
later the draw left five survivors. Three were answered with better tests,
and two cannot be seen at the ports.

Answered
--------

=========================================================  ======================================  =========
Mutant                                                     Test added                              Commit
=========================================================  ======================================  =========
``bpr_satd``: bit 13 of the magnitude of coefficient       ``r2_flat`` job 6: Hadamard basis       01ce0c7
(u, v) = (2, 0) stuck at 0                                 pattern (2, 0) at amplitude 130 in
                                                           every quadrant, cost 8,336
``bpr_interp``: a column filter tap term of phase 1        ``r16_overshoot`` job 3: both lists at  01ce0c7
stuck on                                                   vertical phase 1, searched until the
                                                           mutant's result differs
``bpr_seq``: ``rd_valid`` stuck at 1 in                    ``+test=core_reset``: core resets 74    efe9c1d
``rd_valid && real_row``                                   and 77 cycles after a job is accepted,
                                                           inside pass 1's centre candidate
=========================================================  ======================================  =========

The third one showed only as a hang of the fill after a core reset that
lands on one beat of rows 7 to 22 of a centre candidate, which the random
reset points had missed.

Remaining
---------

``bpr_interp``: the reset value of ``s5_line_enable`` bit 0 inverted. It
causes one extra shift of delay-line group 0 in the first cycle after
reset. No job can start until a bank refills, and every candidate stream
begins with rows 0 to 6, which shift the whole 7-row delay line before row
7, the first row that is filtered. No port can show it.

``bpr_fill``: the reset value of ``orig_far_valid`` inverted. It makes one
write to ``u_orig`` with stale address and data in the first cycle after
reset. The reset clears both banks, so no job reads ``u_orig`` before the
fill has written all 16 original rows of the restarted block, after the
stale write. No port can show it, given the specification's rule that the
cache restarts from the block's first beat after a core reset.

Result of the last run (scratch copy of commit efe9c1d)::

   PASS  bench        14 of 14 items passed, 43 s
   PASS  mutants      2 of 2 items passed, 177 s
           note: survivor 32 (all): rtl/bpr_interp.sv:310: bit 0 of a constant inverted in 's5_line_enable <= '0;'
           note: survivor 111 (control): rtl/bpr_fill.sv:166: u_fill.orig_far_valid_next inverted in 'if (rst) begin'

The first whole sign-off run (the first routed block's record) drew the
same two survivors after the units were rewritten for Icarus Verilog, under
new numbers::

   PASS  mutants      2 of 2 items passed, 1510 s
           note: survivor 31 (all): rtl/bpr_interp.sv:326: bit 0 of a constant inverted in 's5_line_enable <= '0;', in the logic of u_interp.s5_line_enable (Yosys's $mux, pin A, bit 0 of 2)
           note: survivor 111 (control): rtl/bpr_fill.sv:166: u_fill.orig_far_valid_next inverted in 'if (rst) begin', in the logic of u_fill.orig_far_valid

After the testbench stopped judging ports before each domain's first reset
(commit 637740d), ``--only coverage,mutants`` gave 97.1% of lines and 94.9%
of branches, 29 of 30 mutants killed over all modules and 19 of 20 in the
control logic, with the same two survivors.

The RTL of commit 20bedb4 rewrote the core half of the settings transfer,
which moved the draw. ``make function`` on it, with the testbench that adds
``+test=powerup`` (record *Power-up with a long ring reset*), again killed 29
of 30 mutants over all modules and 19 of 20 in the control logic. The
survivors were the ``bpr_interp`` one above and a new one in ``bpr_ring``::

   note: survivor 31 (all): rtl/bpr_interp.sv:326: bit 0 of a constant inverted in 's5_line_enable <= '0;', in the logic of u_interp.s5_line_enable (Yosys's $mux, pin A, bit 0 of 2)
   note: survivor 105 (control): rtl/bpr_ring.sv:253: u_ring.settings_take stuck at 1 as the condition of 'if (settings_take) begin', in the logic of u_ring.lambda

Survivor 105 loads the core's LAMBDA and pass cap registers from the
snapshot in every cycle, while ``settings_valid`` and the acknowledge still
follow the handshake. The registers then take a new snapshot about two
``core_clk`` cycles before the handshake would load them, and a job copies
them only when it is accepted. A job accepted in those cycles would start on
the new settings instead of the old ones. The specification gives no latency
for the transfer, so both outcomes are allowed, and a testbench at the ports
cannot tell the mutant from the design. The mutant leaves the snapshot's
capture unqualified, which is a matter for the crossing check, not the
testbench.
