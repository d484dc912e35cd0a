.. ---------------------------------------------------------------------------
.. r10_bench.rst   Leaf map run and counter 1 wrap
.. ---------------------------------------------------------------------------

====================================
Leaf Map Run and Counter 1 Wrap
====================================

1. Run
======

This change touches only the testbenches and their scenarios. The RTL is that of
commit 10b1a02. The checks ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` were run on the working copy with two cores (``-j 2``), once
before the change (on 10b1a02 as committed) and once after. The ``rtl``
check was left out, because the flow build it compares against predates the
last RTL change. This record is a draft.

The changes are listed below.

==================================  ============================================
File                                Change
==================================  ============================================
``tests/gen_cases.py``              the workload's leaf sequence moves into
                                    ``one_leaf_then_sixteen``, and the new run
                                    ``leaves`` uses it at two windows a map
``tests/cases/leaves.hex``          new scenario file, written by the generator
``design.json``                     ``+test=leaves`` added to the bench runs
                                    (8 of 12)
``tests/counter_wrap_tb.sv``        new testbench of status counter 1
``signoff/weiser_cte.toml``         ``[[extra_bench]]`` with top
                                    ``counter_wrap_tb`` and the run
                                    ``+sets=4097``
``doc/specification.rst``           verification plan: the run ``leaves``, the
                                    counter run and the one survivor
==================================  ============================================

2. Run leaves
=============

One leaf over all 16 subcarriers followed by 16 single-subcarrier leaves was
tested only inside ``workload``, which is long and is held to the record
rate and snapshot cadence figures. The sequence is now a generator function
that both runs call. ``workload`` calls it with the same values as before,
and its scenario file and the snapshot pool came out byte for byte the
same. ``leaves`` runs two windows of each map at w = 5 with every report
enabled, two snapshot sets in each map, and a read of all 256 filter-state
words and the seven counters. Every correction, report and acknowledgment
is checked bit-exact against the model.

=========  =======  ===========  =======  ======================  ==========
Run        Cycles   Corrections  Reports  Acknowledgment words    Wall time
=========  =======  ===========  =======  ======================  ==========
leaves     5,304    34           34       577                     0.05 s
workload   8,845    51           51       577                     0.07 s
=========  =======  ===========  =======  ======================  ==========

The run prints only ``FIGURE cycles``, so ``bench_cycles`` still comes from
``workload`` (8,845) and only ``bench_min_cycles`` moves, from 6,791 to
5,304.

3. Planted fault
================

To show that ``leaves`` fails on a mismatch, a copy of the tree was made
with one RTL bit changed. In ``cte_leaf_integrator.sv`` line 399 the
reciprocal for a leaf of 16 subcarriers was set to 4097 in place of 4096
(bit 0 set), which only a leaf with all 16 subcarriers uses. The bench
check on that copy failed in the two runs that hold such a leaf and passed
in the other six::

    fail run/test=workload: BENCH FAIL cycle 677: correction expected leaf 0
         freq ffffcff0 clock 00000029, seen leaf 0 freq ffffcfee clock 00000029
    fail run/test=leaves: BENCH FAIL cycle 677: correction expected leaf 0
         freq 000015a8 clock fffffc3f, seen leaf 0 freq 000015a9 clock fffffc3e

Run alone on the same copy, ``leaves`` printed 12 BENCH FAIL lines
(corrections, leaf 0 reports and filter-state words read back) and ended
at its watchdog. The repository's RTL was not changed.

4. Status counter 1
===================

The only control mutant that survived before this change held
``u_command.u_status.g_counter[1].lower_full`` at 0
(``cte_status_counters.sv`` line 50), so the upper half of counter 1 never
counts. Counter 1 counts subcarriers whose filter words a snapshot updated,
and the datapath takes 32 cycles a subcarrier, so the 65,536 updates that
reach the upper half cannot be had in under about 2.1 million cycles.

``tests/counter_wrap_tb.sv`` sends 4,097 sets of 16 well-formed packets
back to back, every tap nonzero so that both columns carry energy. It reads
counter 1 with READ_STATUS after 4,095 sets and again after the last two,
and compares the whole 64-bit answer with 16 times the sets sent. It also
checks the READ ACK header and ``rpt_tlast``, that counters 0, 2 and 3 read
zero, and that no correction and no unrequested report word appears. A
snapshot beat that waits over 2,000 cycles or a READ_STATUS with no answer
in 200 cycles ends the run as a failure.

The bench is added as an ``[[extra_bench]]``, which the coverage and
mutants checks run and the bench and gatesim checks do not. The mutants
check runs the design's own runs first, shortest first, then the extra
bench, and stops at the first run that fails. The long run is therefore
made only twice with no mutant on and once for each mutant that all eight
design runs pass, which was two of the 50 drawn here (numbers 3 and 93).
A mutant that stalls the snapshot path ends at the beat limit, and the
check's own processor-time limit (10 s plus five times the unmutated run)
stays in force.

The run's results are listed below.

===============================  =============  =================
Run                              Cycles         Counter 1 (hex)
===============================  =============  =================
``sets=4097``, no mutant         2,099,583      FFF0, then 10010
``sets=4097``, mutant 3          2,099,583      FFF0, then 10010
``sets=4097``, mutant 93         2,099,583      FFF0, then 10
===============================  =============  =================

Mutant 93's run, repeated from its command file, ended::

    counter 1 reads 65520 (0x000000000000fff0), expected 65520
    counter 1 reads 16 (0x0000000000000010), expected 65552
    BENCH FAIL cycle 2099527: counter 1 reads 0x0000000000000010, expected 0x0000000000010010
    BENCH FAIL with 1 errors

5. Results
==========

The results of the two runs of the checks are listed below.

==========================  ==================  ==================
Figure                      Before (10b1a02)    After
==========================  ==================  ==================
bench runs                  7                   8
lines covered               97.64% (1,780)      97.97% (1,786)
branches covered            95.57% (971)        96.06% (976)
mutants, all                29 of 30            29 of 30
mutants, control            19 of 20            20 of 20
survivors                   3, 93               3
==========================  ==================  ==================

Mutant 93 is caught by ``counter_wrap_tb.sets=4097``, and mutant 3
(``u_snapshot.u_bank_b_lo.chip_enable`` stuck at 1) remains. Its reason is
given in the specification's verification plan.

The time of each check with two cores is listed below. The checks run side
by side, so the sum is more than the elapsed time. The machine was also
running a flow (load about 10), and a first run of the changed tree took
398 s, so the times vary by tens of seconds from run to run. The long run
itself took 9 to 11 s with no mutant on, 10.5 s in the coverage build and
16.4 s for each of mutants 3 and 93.

==========================  ==================  ==================
Check                       Before (10b1a02)    After
==========================  ==================  ==================
design                      18 s                17 s
bench                       66 s                72 s
coverage                    67 s                74 s
mutants                     293 s               311 s
elapsed                     295 s               313 s
==========================  ==================  ==================

6. Not checked
==============

* The extra bench does not count at a release, so there the control draw
  is 19 of 20 again (95%, against a bar of 70%).
* gatesim does not run the extra bench, so the counter wrap is not tried
  on the netlists.
* Only counter 1 is taken past its lower half. The upper halves of the
  other six counters share its code and are reached by no run.
* The ``rtl`` check and ``make test`` as a whole were not run.
