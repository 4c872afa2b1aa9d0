Fourth routed block: SIGNOFF PASS
=================================

``make signoff`` on eight threads in a fresh clone of commit 47468a0 with an
empty build folder: the flow of the third block with the compare-and-select
margin (commit b609d55) and ``make eco-ready`` among the own checks. The run
was not one command to the end:

* The first ``make signoff`` was killed by the kernel's out-of-memory killer
  in detailed route (exit 137, 37 minutes in), while two other runs shared
  the machine.
* Before the second ``make signoff`` reached the post-route stage, the clone
  was moved to commit 1511968, whose only flow change is the post-route
  repair's margins (20% slew and capacitance, 10 ps hold). The second
  command resumed at detailed route, since every earlier stage's inputs
  were unchanged, and ran to the end (75 minutes).

Sign-off::

   SIGNOFF PASS rusizi_bpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed but one: ``check-clocks`` found three clock-network
pins over the 60 ps clock-path slew limit at SS, in both modes::

   FAIL slew/func/slow: 12295 clock-network pins checked, worst 65.7 ps, 3 over 60.0 ps
     clkbuf_1_1_0_core_clk_regs/A        65.7 ps
     sram_clk_driver_u_win_a_l1_right/A  65.0 ps
     sram_clk_stack_buffer/A             62.6 ps

Figures
-------

Sign-off figures at SS unless named; power and drop rest on the SRAMs'
typical-only view and are estimates.

================================  ====================================================
Figure                            Fourth block
================================  ====================================================
Setup slack, func                 +22.2 ps SS, +198.4 ps TT, +245.1 ps FF; TNS 0
Hold slack, func and shift        +20.1 ps SS, +15.8 ps TT, +3.9 ps FF; TNS 0
Setup slack, shift                +4,365 ps SS
Port skew, core_clk               30.1 ps (u_seq.result_data[29]) against 42.1 ps
Register skew, core_clk           105.8 ps SS, 68.2 ps FF (check-clocks);
                                  mean insertion 409.4 ps SS, 244.9 ps FF
Port registers by interface, SS   fill +26.8 ps, job and result -30.4 ps, scan +18.3
                                  ps, ring +1.2 ps from their clock's mean
Clock-path slew                   65.7 ps SS (3 pins over 60), 56.6 ps FF
SRAM lead over registers          87.7 ps SS, 46.5 ps FF
Static drop                       VDD 1.05% (7.38 mV), VSS 0.86% (6.03 mV)
Power                             120.30 mW
Compare-and-select slack, SS      289.8 ps (make eco-ready; 104.2 ps on the second
                                  block), 5 flops and 7,555 gates fit within 10 um
Cells                             74,803 logic cells (sign-off), 83,605 placed,
                                  SLVT 19.0%, utilization 57.2%
Routing                           0 router, DRC and LVS markers, 702,938 um of wire
================================  ====================================================

The post-route stage found one setup miss (the compare under its 126 ps
margin), one hold miss and seven slew misses after detailed route, repaired
them with the new margins and routed every net again, which cleared them all
on sign-off's extraction. Hold at FF is 0.8 ps below the third block's.

Cause of the clock slew misses
------------------------------

The post-route repair and the global-route repair buffer long wires with
``repair_design``, which also put wire buffers on clock nets: ``wire8193``
(BUFx6f) drives four leaf buffers of the target gate's tree, and ``wire8211``,
``wire8213`` and ``wire8217`` sit in the SRAM branch. The full reroute then
lengthened the top net of the register tree (``clknet_0_core_clk_regs``) and
two SRAM branch nets. The third block, routed from the same tree, had a
worst clock-path slew of 55.6 ps.

``flow/clock_fix.tcl`` resizes such a wire buffer to BUFx12f of its
flavour, or gives each load of a small clock net a repeater halfway, with
every other cell locked, and routes the split nets incrementally. Its run on
this database is in the record of the post-route clock fix.
