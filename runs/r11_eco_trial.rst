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
  target is not met. The paths of the remaining 12.7 ps were not traced.
  The round routed 57% of the nets again, whose extraction changes with
  their new neighbours as well as the nets that the repair made, so the
  untouched nets' share of the gap is larger here than in R09's study (0.8
  ps a path with every net routed again).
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

5. Not done
===========

* The ECO's worst paths were not traced from estimate to extraction.
* The fill, the final extraction and the sign-off were not run on the
  trial's database, whose RTL is release 1.0's.
