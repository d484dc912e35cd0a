.. ---------------------------------------------------------------------------
.. design_review.rst   Findings of the plan reviews and their cover
.. ---------------------------------------------------------------------------

=========================
Weiser-CTE Design Review
=========================

1. Findings
===========

The plan was reviewed twice by readers who had no part in it, with the
requirements and the plan as their only inputs. Each finding below was worked
as a concrete case and the plan was corrected. The table gives the failing
case, its severity, the fix and the bench run or sign-off item that covers it.
Findings R1 to R10 come from the first review and S1 to S4 from the second.
Findings C1 to C6 come from a review of the changes made after those two
(``LANES = 2``, the claim rule, the report queue reserve and staging, the
``SET_MAP`` scan and the filter port priority). They were found after RTL
freeze, and the fixes of C1 and C2 are the RTL changes made since.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered ``rpt_tready`` is seen one edge late, so a beat is sent
       twice when ``tready`` stays high, or lost when it was low.
     - serious
     - ``rpt_tready`` drives the load enable of the output register and the
       drain pop directly. Its input budget is 355 ps.
     - bench ``reports`` (patterns 1,1,0,1,0,0 and held low)
   * - R2
     - Subcarrier updates hold the filter port half the time, so the closing
       leaf's reads slip and ``corr_valid`` rises after edge 11. A one-cycle
       saturating update is about 900 ps at SS.
     - serious
     - The close claims the port for the phase and timing reads at edges 2
       and 3 ahead of both queues, and a request it displaces is replayed.
       The update takes two stages, with phase and timing in parallel. A
       claim is taken only when no earlier close is in the filter unit.
     - bench ``latency`` (closes at four points of the snapshot cadence,
       ``FIGURE correction_latency``), goal ``bench_correction_latency``
   * - R3
     - A 10-beat packet leaves stale words in its subcarrier, and a 20-beat
       packet wraps into the next subcarrier.
     - serious
     - A 16-bit valid mask per buffer. A bit is cleared at the first beat and
       set only by ``tlast`` on beat 16, and writes stop after beat 16.
     - bench ``snapshots``
   * - R4
     - A registered ``tready`` stays high at the edge at which the logic
       enters reset, so the beat handed over there is lost.
     - serious
     - Three-stage reset synchronizer. Handshake flops take stage 2 or 3, the
       logic takes stage 3.
     - bench ``reset``
   * - R5
     - Gated configuration registers never see their reset, and the filter
       state starts from the macro's power-up contents.
     - serious
     - The synchronized reset is ORed into the enable of every clock gate of
       a register with a reset, and the filter unit clears all 256 words
       after reset.
     - bench ``reset``, four-state simulation, gate simulation
   * - R6
     - A window that closes on the round boundary where a new window takes
       effect is scaled with the new length (500 instead of 1000).
     - serious
     - Window length and subcarrier count are captured at the lookup and
       travel with the sums.
     - bench ``reconfig``
   * - R7
     - An identity butterfly gives zero cross energy, and an all-zero
       snapshot gives 0/0 centroids. Neither table can be indexed.
     - serious
     - SNR saturates at the largest positive or most negative code, a
       zero-energy column updates nothing, and the central moment is
       clamped at 0.
     - bench ``snapshots``
   * - R8
     - An early SRAM clock still misses the macros' 50 ps hold at FF.
     - minor
     - SRAM clock pins join the leaf net of a nearby ungated flop after the
       tree is built, and hold buffers are placed in the channels and
       counted in the cell budget.
     - hold slack at FF in every sign-off run
   * - R9
     - The report queue's 138 pins are on its west edge, away from the
       command unit.
     - minor
     - The macro is mirrored so that its pins face east.
     - floorplan check, macro orientation
   * - R10
     - A carry-save loop would add a resolve stage and deepen forwarding
       without a test.
     - minor
     - The bench has an interleaved map (leaf A, B, A). The fallback is not
       used.
     - bench ``reconfig``
   * - S1
     - A packet missing from the third set of buffer A leaves the valid bit
       of the first set, so two-set-old taps are filtered as new.
     - serious
     - The whole valid mask of a buffer is cleared when the first beat of a
       new set is accepted into it.
     - bench ``snapshots`` (missing packet in the second use of a buffer)
   * - S2
     - A short first set after reset reaches the filter port while the
       256-cycle clear still owns it.
     - serious
     - The tap-moment datapath takes a buffer only after the filter-state
       clear has finished, and the filter unit takes no subcarrier result
       before then. The second buffer and ``snap_tready`` absorb the wait.
     - bench ``snapshots`` (four-packet set right after reset) and ``reset``
       (reset during the clear)
   * - S3
     - A closed leaf result waiting behind 15 others could be filtered and
       multiplied with a shift or gain that took effect after its window
       closed.
     - serious
     - The shift, both gains and the report enable are captured with the
       window at the leaf lookup and travel with the result to all four word
       updates and the gain multiply.
     - bench ``reconfig``
   * - S4
     - The signedness of the error and signal powers was undefined, so a
       power of 0x90000000 came out negative.
     - serious
     - Both powers are unsigned. They are zero-extended into the sums,
       shifted logically, and their means saturate at 2^31 - 1.
     - bench ``commands`` and ``reconfig`` (powers of 0x90000000 and
       above)
   * - C1
     - Leaf reports are admitted down to 3 free words, while a command needs
       8. With ``rpt_tready`` high one cycle in 128 and 16 reporting leaves
       at w = 5, free space never reaches 8 again, so no command runs, not
       even the ``SET_REPORT`` that would stop the reports.
     - serious
     - A leaf report is admitted only with at least 11 free queue words, its
       own 3 and the 8 a command needs. Staged reports and acknowledgments
       not yet written count as taken, so reports alone leave a command its
       8 words.
     - bench ``reports`` (sink ready one cycle in 128, 16 leaves at w = 5,
       then SET_REPORT and READ_STATUS), which fails on the frozen RTL
   * - C2
     - A ``READ_STATE`` acknowledgment is written after its read, which can
       wait behind a 16-leaf burst. Reports admitted meanwhile can leave fewer
       than its 2 words free.
     - serious
     - The 2 words of an acknowledgment are counted as taken when its command
       executes, so reports admitted while the read waits cannot use them.
       This was already so in the frozen RTL. With the rule of C1 at most
       122 of the 128 words are taken.
     - bench ``reports`` (READ_STATE timed into a burst with 111 to 118
       words queued)
   * - C3
     - The ``SET_MAP`` scan takes about 18 cycles, longer than a round. Two
       maps sent back to back can compare the second against the wrong
       active map and restart a leaf twice.
     - serious
     - Not a fault of the design as built. Once a copy falls inside a scan,
       the scan compares against the pending map alone (``scan_copied`` in
       ``cte_config``), so the restart set is exact. No RTL change.
     - bench ``reconfig`` sends two maps back to back in three timings
       against a round boundary
   * - C4
     - A close 8 cycles after another is refused the claim, because the first
       is still in the filter unit, and its correction comes about 11 to 12
       cycles after its last record.
     - minor
     - None. The plan defines contention as another close still in the
       filter unit, and the limit of 10 cycles applies without contention.
     - bench ``latency`` (uncontended closes, 8 cycles)
   * - C5
     - The report staging can never be full, because staging empties in 3
       cycles and reports come at least 5 cycles apart. Its drop path cannot
       be reached by any test.
     - minor
     - Staging is one register, and its drop and the second entry are
       removed from ``cte_report_writer``. The Weiser-CTE Specification,
       section 3.6, shows that the next report arrives at the earliest in
       the cycle that writes the last word of the staged one.
     - bench ``reports`` and ``workload`` (every report checked against the
       model)
   * - C6
     - The specification gave the 16-leaf burst latency at the
       ``LANES = 4`` snapshot rate only.
     - minor
     - Measured at ``LANES = 2``: 150 to 183 cycles from the last closing
       record to the last correction, 154 typical, against a bench bound of 249.
     - bench ``latency`` (four bursts at different snapshot phases)
