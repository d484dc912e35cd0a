.. ---------------------------------------------------------------------------
.. r04_chain_order_and_route.rst   Run R04, chain order and detailed routing
.. ---------------------------------------------------------------------------

=========================================================
R04 Chain order on the tree, layer adjustments and route
=========================================================

1. Run
======

R04 took commit 7b17bf3 through every stage up to detailed routing with
``make finish THREADS=8`` from an empty build folder. It carried three
changes over R03: the restructured normalizer (radix-4 Booth rows, operands
registered a step ahead), scan chains reordered on the built tree, and global
routing as a stage of its own with a per-layer adjustment.

2. Placement
============

Synthesis gave 74,097 cells (10,696 um2 of cells, 3,872 um2 of SRAMs), and
the frozen outline put the core at 53.65%. The normalizer no longer limits
placement timing. The worst paths now run from the leaf map through the
integrator's lookup into the round counts::

    Startpoint: u_command.cfg_map_leaf[32]$_SDFF_PP0_
    Endpoint: u_leaf_integrator.round_count[1][4]$_SDFFCE_PN0P_
      -92.93   slack (VIOLATED)

The path decodes the 4-bit leaf of the record's subcarrier, selects it by the
record index and fans out through three buffers to 16 round counters. Timing
repair after the tree cleared it with Vt swaps (248 of 286 resized cells).

3. Chain order and the clock tree
=================================

R03 stitched the chains by placement alone. After the tree, a flop often fed
the scan input of a flop clocked 100 ps earlier, and hold repair inserted
about 15,000 buffers. R04 reorders every chain once the tree stands: flops
that share a leaf net stay together, leaf groups are taken in falling order of
their fast-corner arrival in bins of 10 ps, and a serpentine orders each bin.

============================  =========  =========
After the clock tree stage    R03        R04
============================  =========  =========
WNS at SS (ps)                -28.4      -0.3
hold at FF (ps)               -12.8      +8.9
hold buffers inserted         ~15,000    3,829
instances                     100,749    88,101
============================  =========  =========

The clock report of the tree database (``scripts/clock_report.tcl``,
parasitics estimated from placement) read at SS::

    kind       sinks   late_min late_mean  late_max  ...     skew
    flops      15352      373.3     427.0     464.6  ...     91.3
    gates        103      211.4     306.1     365.8  ...    154.4
    srams          6      447.6     459.3     468.6  ...     20.9
    ports        683      427.7     445.3     464.6  ...     36.9
    port_registers_from_mean_ps 0.7 to +37.6

4. Global and detailed routing
==============================

Global routing now leaves 60% of M2, 50% of M3, 35% of M4 and 20% of M5 to
M7 free, so that wire moves up from M2. It found no overflow::

    Layer         Resource        Demand        Usage (%)
    M2              276925        186060           67.19%
    M3              525464        259702           49.42%
    M4              499393        249175           49.90%
    M5              616671         97942           15.88%
    M6              515370        138302           26.84%
    M7              319795          2269            0.71%

M2 demand fell from 309,081 in R03 to 186,060, and M5 rose from 4% to 16%.
Repair on global-route parasitics ended at WNS -2.0 ps at SS and hold
+10.0 ps at FF, with 88,730 instances.

Detailed routing converged in seven iterations and 78 minutes, with a peak of
31.9 GB::

    Start 0th optimization iteration.    Number of violations = 25885.
    Start 1st optimization iteration.    Number of violations = 3639.
    Start 2nd optimization iteration.    Number of violations = 2655.
    Start 3rd optimization iteration.    Number of violations = 89.
    Start 4th guides tiles iteration.    Number of violations = 8.
    Start 5th guides tiles iteration.    Number of violations = 8.
    Start 6th stubborn tiles iteration.  Number of violations = 0.
    Total wire length = 538346 um.  Total number of vias = 929407.
    [INFO ANT-0002] Found 0 net violations.

5. Equivalence failure
======================

While routing ran, ``signoff --only size,structure,crossings,equiv,rtl,gatesim``
checked the netlist of the global-route database. Equivalence failed and
every bench run failed at gate level::

    FAIL  equiv   fail registers: 35 of 15352 registers' next states differ
                  from the synthesised netlist: u_filter.corr_freq[12],
                  u_filter.macro_value[24], u_leaf_integrator.close_timing[0] ...
    fail final/test=latency: BENCH FAIL cycle 6888: correction expected leaf 6
                  freq 00004287 clock 0000199e, seen ... clock 0010199e

The placed netlist passed and the tree netlist failed, so the tree stage
changed logic. Four logic inputs had moved to another flop's output, for
example ``_077226_/A2`` from ``u_filter.g_entry[11].entry_data[56]`` to
``u_command.cfg_leaf_log2w[54]``. Each sat on a repair buffer that also
drove a ``scan_out`` port buffer. The reorder walked from ``scan_out`` back
to the old last flop and moved that buffer's input to the new last flop,
taking its logic loads along. The reorder now cuts the tail at the first net
on the way that feeds nothing else (commit 007a908). The detailed routing of
R04 was stopped and its database discarded, and R05 reran from floorplan
with the fix.

6. Figures
==========

=================  ============  ========  =========  =======  ========  =========
Stage              WNS (ps)      TNS (ps)  Hold FF    Overflow  DRC       Instances
=================  ============  ========  =========  =======  ========  =========
place              -92.9         -3,378.1  -11.6      -         -         81,135
cts (tree)         -225.6        -81,660   -54.4      -         -         84,197
cts                -0.3          -0.3      +8.9       -         -         88,101
global route       -2.0          -4.7      +10.0      0         -         88,730
detail route       -             -         -          -         0         88,730
=================  ============  ========  =========  =======  ========  =========

Nothing of R04 was extracted or signed off, because its netlist was wrong.

7. R05, the rerun with the fix
==============================

R05 ran commit 007a908 from floorplan to detailed routing. Placement and the
tree repeated R04 (WNS -0.3 ps and hold +8.9 ps after the tree), global
routing had no overflow and ended at WNS -2.6 ps and hold +9.7 ps at FF, and
detailed routing again reached zero violations, in 83 minutes, with no
antenna violation. The ECO stage extracted the routed database and read::

    eco: routed slack setup ss -18.4, hold ss 3.8, hold ff 1.1 ps

Its repair then stopped in the detailed routing of the changed nets (the
message is the detailed router's; R06's record gives the follow-up)::

    Error: checkConnectivity break, net cmd_tdata[50]
    Segmentation fault      openroad ... flow/eco.tcl

So R05 has no final database, GDS or sign-off run yet. The extracted WNS of
-18.4 ps at SS is the best routed figure. Equivalence of the R05 netlist was
not checked in this session.
