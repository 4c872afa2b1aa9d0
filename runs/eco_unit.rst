ECO cost unit testbench
=======================

The cost unit testbench checks the base revision's running best, which keeps
the incumbent on equal cost. For the ECO revision, ``eco/unit.patch`` changes
its reference to the rule of the ECO revision in the Rusizi-BPR interface
(section "ECO revision", "Running best" and "Index order"): a candidate
replaces the incumbent on a lower saturated cost, or on an equal one with a
shorter code of the refined list, and the lower index wins when both are
equal. The incumbent holds index 0 as the step's centre and keeps its own code
length from the step that chose it. The patch also holds the refined list and
the fixed list's vector for a whole pass, as the specification does, and
alternates the random passes with directed tie passes in five variants: flat
at the ceiling (lambda 0xFFFF), lambda 0, lambda below 1, any lambda with a
SATD that often repeats, and a centre at the end of the vector range, where a
clamped candidate repeats the incumbent. It counts every tie by kind and fails
when a kind was never checked.

``eco/unit_run.sh`` copies the ECO sources with ``eco/apply.sh``, applies the
patch to a copy of the testbench with no fuzz, and builds it with Verilator
5.046 as ``tests/unit/cost_run.sh`` does. The runs below were made at commit
60ef7ab, with Verilator's default seed, and the build outside the checkout::

   ECO_UNIT_BUILD=/var/cache/rusizi_bpr/ecounit/unit sh eco/unit_run.sh
   eco_unit: PASS, 3000 steps, 10357 ties, 8540 costs at the ceiling

One tie can count under several kinds. Below the ceiling, a tie between
different code lengths with a nonzero lambda needs weighted bits that round
alike or a SATD that makes up the difference.

======================  ================================================  =====
Kind                    Tie checked                                       Count
======================  ================================================  =====
``ceiling``             Both costs at 262,143                             5,557
``ceiling_shorter``     At 262,143, the candidate's code shorter          601
``flat_step``           Steps with every cost at 262,143                  672
``shorter_code``        Below 262,143, the candidate's code shorter       407
``shorter_weighted``    As ``shorter_code``, with a nonzero lambda        51
``longer_code``         Below 262,143, the candidate's code longer        2,593
``equal_code``          Equal code length at a higher index               2,422
``integer_centre``      The incumbent is the integer step's centre        1,752
``step_winner``         The incumbent is the previous step's winner       5,359
``repeated_vector``     The candidate repeats the incumbent's vector      1,290
======================  ================================================  =====

The random passes alone rarely tie below the ceiling. A run with the directed
passes switched off, in a scratch copy, checked 38 ``shorter_code`` ties, 16
``repeated_vector`` ties and no ``shorter_weighted`` tie, and failed with
``FAIL cost: no shorter_weighted tie was checked``.

Base revision
-------------

``ECO_UNIT_RTL=base`` builds the same patched testbench on the base RTL. It
fails, and every step whose winner is wrong either first goes wrong at a tie
that a shorter code decides or starts from a winner that was already wrong::

   ECO_UNIT_RTL=base ECO_UNIT_BUILD=/var/cache/rusizi_bpr/ecounit/unit_base sh eco/unit_run.sh
   FAIL candidate 1 (integer step): best 262143 2b82f0 slot 1, expected 262143 2b42ec slot 2 (code 10, taken)
   FAIL cost: 7562 errors, wrong winner in 1113 steps: 446 from a shorter code at a tie, 667 carried from the step before, 0 other
   eco_unit: FAIL, the base revision failed the unit checks, log in /var/cache/rusizi_bpr/ecounit/unit_base/base.log

The base unit test, ``sh tests/unit/cost_run.sh`` in an export of the same
commit, still passes with ``PASS cost: 3000 steps, 6224 ties, 12337 costs at
the ceiling``.

The script was also seen to fail on a patch with one context line changed
(``Hunk #1 FAILED at 9``), a run limit of 0.2 s, a syntax error in the RTL,
an unset ``FLOW_HOME`` and a path without Verilator. Three edits of the ECO
compare in a scratch copy failed the patched testbench: ``<=`` on the code
(1,411 steps wrong), a cost match within one (7 steps) and no code rule at
262,143 (661 steps).

Not checked
-----------

The ECO compare orders by the job's bits of both lists, which gives the
refined list's order only while the fixed list stays at one vector. With the
list and the fixed vector drawn again at every step, as the base testbench
draws them, the ECO cost unit disagreed with this reference in 244 steps, all
in the half and quarter steps. The patched testbench therefore holds both for a
pass, and it relies on the sequencer to do the same, which only the top-level
testbench checks. Every candidate arrives in index order, so the
lower-index rule never decides against the incumbent, and the testbench only
checks that order. Each job runs one pass on one seed, with the SATD 12
cycles after the candidate, ``scan_en`` low and no reset within a step. The
gate-level netlist and the top-level ECO testbench (``make eco-bench``) were
not run here.
