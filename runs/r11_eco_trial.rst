.. ---------------------------------------------------------------------------
.. r11_eco_trial.rst   Release 1.1 ECO on R11's routed database
.. ---------------------------------------------------------------------------

==========================================
Release 1.1 ECO on R11's Routed Database
==========================================

1. Run
======

The ECO of release 1.1 was tried on R11's routed database (release 1.0's
RTL and flow to detailed route, section 1 of
runs/r11_route_correlation.rst) before a full run depends on it. The round
is flow/eco.tcl as committed with this record, run by hand with the ECO
settings of flow/config.mk on 8 threads and ``ECO_REROUTE=local``, on the
extraction that the route correlation used. Its changes against 1.0's ECO:

* the nets it changes are timed with flow/wire_rc.tcl (54.4 ohm/um and
  0.168 fF/um per routed um, vias included, fitted to R11's extraction) in
  place of the kit's M4 (20.3 ohm/um and 0.189 fF/um),
* hold is repaired to 18 ps in place of 12,
* only the touched nets and the signal nets of cells within 1 um of a new
  or changed cell are routed again,
* the hold repair counts the cells named ``hold<n>`` before and after it.

2. Repair
=========

The round found R11's extraction at -30.8 ps of setup at SS and -0.7 ps of
hold at FF, with 137 slew misses, five port registers over 30 ps early and
six flop clock pins over 55 ps of slew at TT::

    [INFO RSZ-0038] Inserted 130 buffers in 94 nets.
    [INFO RSZ-0051] Resized 366 instances: 25 up, 0 up match, 0 down, 341 VT
    [INFO RSZ-0046] Found 7046 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 64 hold buffers.
    eco 1: 6889 cells named hold<n> added by the hold repair
    eco 1: 14788 nets touched, 7431 cells new or changed; 48333 signal wires destroyed (local)

The repair's estimate read +26.6 ps of setup at SS and +14.3 ps of hold at
FF (95,432 instances, 17,703 um2).

The ``RSZ-0032`` line does not count every buffer that the hold repair
keeps: it read 64 where the database gained 6,889 cells named
``hold<n>``, counted in the same session before and after the repair. This
is also why release 1.0's ECO log read 279 hold buffers while its database
held 540 new ones. Every hold figure of the runs that follows counts the
database.

3. Route and extraction
=======================

The local reroute routed 48,333 of R11's 84,233 nets again, because the
hold repair's 6,889 new cells sit all over the block and every signal net
of a cell within 1 um of them went too. It ended with no violation and no
antenna violation, without DRT-1231. The round took 2 h 15 min (about 20
minutes of repair, the rest in the detailed route) and peaked at 36.6 GB.
The extraction of the ECO's database in a session of its own, and the
trim on it (flow/trim.tcl, with the margins of flow/config.mk of this
record's commit except a setup margin of 20 ps):

=================================  ========  =======  =======  =======
Step                               Setup SS  Hold SS  Hold TT  Hold FF
=================================  ========  =======  =======  =======
R11 routed extraction (ECO input)  -30.8     7.7      -        -0.7
ECO estimate                       +26.6     37.9     -        +14.3
ECO routed extraction              +13.9     32.8     21.6     +9.0
trim (16 cells SLVT, 7 slower)     +20.0     32.8     23.6     +13.3
=================================  ========  =======  =======  =======

Port registers after the trim were within -23.9 to +23.8 ps of the mean
flop arrival at every corner. The routed ECO met setup and hold at every
corner before the trim.

4. Findings
===========

* The ECO's estimate now falls 12.7 ps of setup at SS and 5.3 ps of hold at
  FF to its routed extraction, against 55 ps of setup in R10. The 5 ps
  target is not met. Section 5 traces where the 12.7 ps go.
* ``ECO_SETUP_MARGIN_PS`` stays at 30 ps, now as the measured 12.7 ps and
  about 17 ps of routed slack above zero, and the trim's setup margin rises
  to 30 ps, 5 ps over the release's 25 ps, because the trial's trim stopped
  exactly at its margin of 20 ps.
* Hold at FF ended at +13.3 ps after the trim, over the 10 ps that a flat
  top needs. The price is the hold buffers: 6,889 in the ECO (release 1.0's
  ECO added 540), 17,703 um2 of design area against 17,171 before the ECO.
* Routing only the nets around the changes saves nothing when the hold
  repair adds thousands of cells, and it took longer than R10's full
  reroute (100 minutes). Moving the hold margin into the tree stage, where
  the buffers are legalized before any routing, was tried on R13's placed
  database: with ``HOLD_MARGIN_PS`` of 18 ps in place of 10 the tree stage
  added 10,957 hold buffers in place of 3,629, reached +12.9 ps of hold at
  FF (+6.8 ps before) at +0.1 ps of setup, and grew the design area from
  17,440 to 17,974 um2. That run went no further, so the flow keeps 10 ps
  at the tree and global route.

5. Estimate against routed extraction
=====================================

The ECO's estimate was rebuilt on its routed database, as the round's own
session held it after the repair, and the 20 worst paths of the routed
extraction at SS were traced on it (scripts/route_correlation.tcl with
``ROUTE_STUDY_KIND=eco``; scripts/filter_spef.py joins the two parasitics):

* a net whose pins the round left as they were keeps R11's extraction, the
  file that the round read: 77,295 nets;
* a net that the round created, or whose pins it changed (a hold buffer on
  one of its loads is enough), is timed on the placement estimate with
  flow/wire_rc.tcl, as the resizer does in the round: 13,946 nets.

The estimate must be written into the joined file. Reading a SPEF replaces
what a session held, so a first try that estimated every net and then read
the kept nets' extraction left the changed nets with no wire at all: it read
hold -21.8 ps at FF and setup paths 100 ps too good. The joined file reads::

    extracted    setup ss 13.9 ps, tns 0.0 ps, hold ss 32.8 ff 9.0 ps
    estimate     setup ss 21.7 ps, tns 0.0 ps, hold ss 37.9 ff 13.4 ps

Rebuilt, the estimate reads 21.7 ps of setup, where the round's report said
26.6 ps, and 13.4 ps of hold at FF, where it said 14.3 ps. The round writes
that report before it legalizes the new cells (``detailed_placement`` in
flow/eco.tcl comes after ``report_stage_timing eco1_repaired``), so about
4.9 ps of the 12.7 ps lie in the legalization's moves, and 7.8 ps between
the legalized estimate and the routed extraction.

The 20 paths lose 6.0 to 23.6 ps from the rebuilt estimate to the routed
extraction, 315.2 ps in all: 147.1 ps in cells and 167.2 ps in wires, and
9.8 ps of launch clock against 9.8 ps of capture clock gained. Per stage,
by the net that feeds it::

    class                           nets     cells     wires     load sum
    changed 1 to 3 loads              26      -8.8      -9.9         5.33
    changed 16 loads and more         36      65.2     190.7        43.47
    changed 4 to 15 loads              1       0.7      -0.8         0.62
    kept 1 to 3 loads                216      59.6      -8.1         1.22
    kept 4 to 15 loads                37      -6.7      -4.9        -1.01

The loss is in the wide nets that the round built or changed: 36 of the
paths' stages sit on nets of 19 to 54 loads that lost their extraction. The
round's slew and wire repair created ``load_slew17784`` (22 loads) and
``wire17785`` (26 loads), on 13 of the paths behind the ``cfg_restart``
fan-out into ``operand_sum``; it split the 95 loads of ``place10181``'s net
into 42 and the 54 of a new ``load_slew17817`` (four paths); and one hold
buffer on one of its 19 loads took ``place11503``'s net off the extraction
(two paths). These nets carry 256 of the 315 ps: the far-load wire delay (``load_slew17784`` 28.3
ps on the estimate, 33.0 ps routed, its load's input 18.6 against 22.0 ps)
and the slower slew that it hands to the next cells, which is where the
kept nets' 59.6 ps of cell delay comes from. The nets that kept their
extraction lose nothing in their wires.

By total, over every routed net, the placement estimate is within 2 to 5%
of the extraction's capacitance, and its resistor sum is over the
extraction's by 25 to 70% (``scripts/fit_layer_rc.py --estimate`` on the
routed ECO database and its placement estimate)::

         loads    nets  R est kohm  R rcx kohm  ratio  C est pF  C rcx pF  ratio
          1-1   50465     11798.1      6840.7   0.58     20.53     20.97   1.02
          2-3   29853     13054.5      8477.6   0.65     25.11     26.32   1.05
          4-7    6108      5645.0      3748.6   0.66     11.88     12.52   1.05
         8-15    2626      5252.1      3664.1   0.70     11.37     11.83   1.04
        16-31    1743      6047.4      4174.1   0.69     12.49     12.89   1.03
          32+     446      2784.3      2238.4   0.80      5.26      5.42   1.03

So no single scale of flow/wire_rc.tcl mends it: the totals are close, and
the delay that is missed is the resistance on the way to the far loads of a
wide net, which the routed tree makes longer than the estimate's Steiner
tree. What would close the remaining 7.8 ps, not tried: time the ECO's new
wide nets on a global route of their own (``global_route -end_incremental``
before the last report, and ``estimate_parasitics -global_routing`` for
the changed nets), or split them in the ECO to at most 16 loads
(``ECO_MAX_FANOUT``), and report the estimate after the legalization.

6. Not done
===========

* The fill, the final extraction and the sign-off were not run on the
  trial's database, whose RTL is release 1.0's.
