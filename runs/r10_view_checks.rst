.. ---------------------------------------------------------------------------
.. r10_view_checks.rst   Checks of the hand-off views
.. ---------------------------------------------------------------------------

===================================
Checks of the Hand-off Views
===================================

1. Run
======

The hand-off views of weiser_cte are the abstract LEF, the Liberty views at
SS, TT and FF, the views SDC, the hand-off netlist and, new in R10, one SDC
for each mode. This change touches no stage of the flow. Three scripts
check the views against R09's final database, and ``write_mode_sdc.tcl``
writes the two mode SDCs. All were run on R09's build folder, one session
at a time on 2 threads. ``BUILD`` points at R09's build folder, the
settings of flow/config.mk are in the environment, and planted inputs are
written to a scratch folder (``$PLANT`` below), which is not kept.

Note that flow/common.tcl sets the thread count from ``THREADS``, which
overrides the ``-threads`` option, so ``THREADS=2`` was exported for the
mode SDC sessions.

2. Checks
=========

Every check prints one PASS or FAIL line per item and ends with a CHECK
PASSED or CHECK FAILED line. It exits 1 on any failure, and a missing or
unreadable input, an empty netlist or an empty view fails. The items are
listed in the table below.

==========================  ============================================================
Script                      Items
==========================  ============================================================
check_abstract.py           macro name and size against the die, reserved M7 tracks
                            (every third, ``M7_RESERVE_STEP``) from the LEF outline and
                            from the database grid, no M7 pin or obstruction shape on a
                            reserved track, signal pins against the netlist ports, the
                            edge and half of each port group, VDD and VSS on M9 only
check_liberty.tcl           model ports against the netlist ports, clock tree paths of
                            the model, setup and hold of each input group and clock to
                            output of each output group against the func budgets of the
                            sign-off files (4 fF loads), no port driver in the views SDC
check_handoff_netlist.py    instances, masters, nets and pin connections of the netlist
                            against the final database, no assign and no constant, the
                            eight scan chains traced in the netlist and in the database
==========================  ============================================================

The checks were run as follows, with ``CORNER`` set to ss, tt and ff in
turn::

    openroad -python -exit scripts/check_abstract.py --lef $BUILD/weiser_cte.lef \
        --odb $BUILD/final.odb --netlist $BUILD/final.v --config flow/config.mk
    VIEW_CORNER=$CORNER sta -no_init -exit scripts/check_liberty.tcl
    openroad -python -exit scripts/check_handoff_netlist.py --netlist $BUILD/final.v \
        --odb $BUILD/final.odb

The abstract check took 21 s, the netlist check 15 s and each Liberty
check under 10 s.

3. Results on R09
=================

Every check passes on R09's views with exit 0, as the table shows.

==========================  =====  ====================================================
Check                       Exit   Result
==========================  =====  ====================================================
check_abstract.py           0      1101 of 3301 M7 tracks reserved, 334 M7 obstruction
                                   shapes and no M7 pin shape, none on a reserved
                                   track, 492 signal pins on their edges, VDD and VSS
                                   20 shapes each on M9
check_liberty.tcl, SS       0      worst input setup 118.5 ps (snap_tvalid), hold
                                   91.0 ps (rec_tvalid), clock to output 147.3 ps
                                   (rec_tready)
check_liberty.tcl, TT       0      worst input setup 244.8 ps (snap_tvalid), hold
                                   58.0 ps (rec_tvalid)
check_liberty.tcl, FF       0      worst input setup 308.1 ps (snap_tvalid), hold
                                   41.3 ps (rec_tvalid)
check_handoff_netlist.py    0      191,412 instances, 85,265 nets and 311,577 pin
                                   connections equal, 8 chains of 1918 or 1919 flops
                                   (15,349 in all) equal in netlist and database
==========================  =====  ====================================================

The Liberty views carry VDD and VSS as plain input pins without arcs, which
the check accepts. The clock tree paths of the models run from 276.3 to
401.8 ps at SS, 209.1 to 301.6 ps at TT and 171.0 to 254.0 ps at FF.

4. Planted faults
=================

Each check was run once more on a copy of one view with one fault planted
in it. The Liberty faults were planted in the SS view only, and the Liberty
check then read a copy of the build folder in which every other file is a
link to R09's. The faults are listed in the table below.

=======================  ==========================================================
Fault                    Planted change
=======================  ==========================================================
``m7_reserved.lef``      the M7 obstruction at x 96.896 um moved one track east to
                         96.960 um, onto reserved track 1515
``m7_pin.lef``           an M7 shape at x 85.248 um (reserved track 1332) added to
                         the port of ``clk``
``wrong_edge.lef``       ``rec_tready`` moved from the west edge to the east edge at
                         the same height (y 65.088 um, south half)
``vdd_off_m9.lef``       the 20 VDD shapes moved from M9 to M8
``vdd_removed.lef``      pin VDD removed
``lib_missing_port``     pin ``rpt_tready`` removed from the SS view
``lib_slow_setup``       setup arc of ``snap_tvalid`` at SS raised by 200 ps, rise
                         constraint 5.5 to 205.5 ps
``sdc_driver``           ``set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y``
                         on ``snap_tvalid`` added to the views SDC
``missing_instance.v``   instance ``rebuffer17716`` (``BUFx3_ASAP7_75t_L``) removed
``broken_chain.v``       SI of ``u_command.beat_data[12]$_DFFE_PP_`` moved from
                         ``_001740_`` to ``_001742_``
=======================  ==========================================================

The planted inputs were checked as follows, with ``FAULT`` set to each
fault of the table::

    openroad -python -exit scripts/check_abstract.py --lef $PLANT/$FAULT.lef \
        --odb $BUILD/final.odb --netlist $BUILD/final.v --config flow/config.mk
    BUILD=$PLANT/$FAULT VIEW_CORNER=ss sta -no_init -exit scripts/check_liberty.tcl
    openroad -python -exit scripts/check_handoff_netlist.py --netlist $PLANT/$FAULT.v \
        --odb $BUILD/final.odb

Every planted fault made its check exit 1 with the FAIL lines below, and
every other item of the check passed. The paths are shortened to
``$PLANT``.

``m7_reserved.lef``::

    FAIL  no obstruction on a reserved M7 track (334 M7 shapes, 1 on reserved tracks, (96960, 2357, 96992, 2603))

``m7_pin.lef``::

    FAIL  no pin shape on a reserved M7 track (1 pin shapes on M7, 1 on reserved tracks: clk)

``wrong_edge.lef``::

    FAIL  rec_* on the west edge, south half (134 pins, 1 elsewhere: rec_tready)

``vdd_off_m9.lef`` and ``vdd_removed.lef``::

    FAIL  VDD is a POWER pin on M9 only (USE POWER, 20 shapes on M8)
    FAIL  VDD is a POWER pin on M9 only (no pin)

``lib_missing_port``::

    FAIL  model has every netlist port bit and no other but the supplies (1 missing: rpt_tready, 0 extra; supplies VDD VSS)

``lib_slow_setup``::

    FAIL  snap_* inputs setup: 135 of 135 bits checked, worst slack -81.5 ps at block/snap_tvalid (budget 400.0 ps)

``sdc_driver``::

    FAIL  views SDC $PLANT/sdc_driver/weiser_cte.sdc: 1 port driver commands, 687 input delays, clk period 888.0 ps

``missing_instance.v``::

    FAIL  instances: 191411 in the netlist, 191412 in the database (1 missing: rebuffer17716, 0 extra, 0 repeated)
    FAIL  connections: 311575 instance pins in the netlist, 311577 in the database, 2 differ, rebuffer17716/A None (database _008212_), rebuffer17716/Y None (database net17700)
    FAIL  scan chains as scan_shift_sim.py traces them: 8 chains of 1918 1919 1918 1919 645 1918 1919 1919 flops, 14075 of 15349 scan flops, ...
    FAIL  chain 4: 645 flops in the netlist, 1919 in the database, order or members differ

``broken_chain.v``::

    FAIL  connections: 311577 instance pins in the netlist, 311577 in the database, 1 differ, u_command.beat_data[12]$_DFFE_PP_/SI _001742_ (database _001740_)
    FAIL  scan chains as scan_shift_sim.py traces them: 8 chains of 1918 1919 1918 1919 432 139 1919 1919 flops, 12083 of 15349 scan flops, ...
    FAIL  chain 4: 432 flops in the netlist, 1919 in the database, order or members differ
    FAIL  chain 5: 139 flops in the netlist, 1918 in the database, order or members differ

The removed buffer ``rebuffer17716`` lies on scan chain 4, so the chain
items fail with the instance item. A missing LEF, a missing TT view, an
empty LEF, an empty netlist and an empty SS view were also tried, and each
made its check exit 1.

No check passed a bad input, so the logic of the checks is unchanged. The
note on the reference point in check_liberty.tcl was moved to the step that
uses it, and the Liberty checks were run again on R09's views with the same
results.

5. Mode SDCs
============

``write_mode_sdc.tcl`` reads R09's final database and parasitics at SS and
FF with the propagated clock, reads constraints/weiser_cte.sdc with
``cte_mode`` set to the mode and ``cte_scan_free`` at 0, and writes
``weiser_cte_func.sdc`` or ``weiser_cte_shift.sdc``. The constraints are
read by the script itself, because ``read_constraints`` of flow/common.tcl
fixes the mode at func. The sign-off port drivers (``BUFx4_ASAP7_75t_R``)
and loads (4 fF) are kept, because they describe how the block was signed
off, and a comment line after ``current_design`` says so. The Liberty views
carry no driver, which check_liberty.tcl tests on the views SDC. After
writing, the script reads the SDC back and stops with an error unless the
period, the case analysis on ``scan_en``, the drivers, the loads and a
single reference pin are as expected.

The first run wrote both SDCs as they should be. The comment on the
drivers, the read-back and the log lines were added after it, and both
modes were written again. Each session took about 2 minutes, as follows::

    for mode in func shift; do
        VIEW_MODE=$mode openroad -no_init -no_splash -threads 2 -exit scripts/write_mode_sdc.tcl
    done

The session logs end::

    write_mode_sdc: func, clk period 888.0 ps, scan_en held at 0, 346 driven inputs, 146 loaded outputs
    write_mode_sdc: mean clock arrival over 15352 registers ss 369.8 ps, ff 218.8 ps, reference pin u_filter.g_entry[0].entry_data[47]$_DFF_P_/CLK
    write_mode_sdc: shift, clk period 10000.0 ps, scan_en held at 1, 346 driven inputs, 146 loaded outputs
    write_mode_sdc: mean clock arrival over 4164 registers ss 380.0 ps, ff 227.5 ps, reference pin u_leaf_integrator.u_scale_phase.sum_row_q[16]$_DFF_P_/CLK

The two SDCs differ as the constraints define the modes, as the table
shows.

============================  ===================  ===================
Constraint                    func                 shift
============================  ===================  ===================
clk period                    888 ps               10000 ps
``scan_en``                   case analysis 0      case analysis 1
``scan_in*``, ``scan_out*``   400 ps               4000 ps
other ports                   320 to 445 ps        320 to 445 ps
``rst_n``                     max delay 888 ps     max delay 888 ps
clock uncertainty             25 ps setup,         25 ps setup,
                              8 ps hold            8 ps hold
drivers and loads             BUFx4, 4 fF          BUFx4, 4 fF
============================  ===================  ===================

Both SDCs hold 687 input and 292 output delays, all with the reference pin,
346 driven inputs and 146 loaded outputs. The SRAM derates are written
twice, once for the SRAM library of each corner, which is harmless.

6. Failed or unchecked
======================

The Liberty check counts the budgets from the mean clock arrival of the
block, which the model does not carry. It takes the midpoint of the model's
two clock tree paths instead, and this is a known weakness. Taken at the
earliest path, the same check reads a hold slack of -0.3 ps on
``rec_tvalid`` at FF and fails::

    FAIL  rec_* inputs hold: 133 of 133 bits checked, worst slack -0.3 ps at block/rec_tvalid (budget 0.0 ps)

The FF hold result of 41.3 ps therefore depends on where the mean lies
between the two paths, and the check cannot tell.

In shift, the mean clock arrival of the constraints is taken over 4164
registers against 15352 in func, and lies 10.2 ps later at SS. A probe of
the shift mode at SS alone found that clk reaches all 15,358 registers, and
that the mean arrival reads a clock path at 4170 of them. The 11,188 left
out are all ``SDFHx1_ASAP7_75t_L`` scan flops with a rising active edge.
The 4,164 kept are exactly the ungated flops of the clock study of R09's
final database (runs/r10_clock_tree.rst), so the likely cause is that
OpenSTA passes no rising edge through an ICG cell whose SE pin is held at 1,
as ``scan_en`` is in shift. This was inferred from the counts and not
traced further. The shift reference pin is therefore not the one func uses,
which is small against the 4000 ps scan budgets but was not checked.

The Liberty check times the func budgets only, so the shift budgets of the
views are not checked. The mode SDCs were checked by their own read-back
and were not timed against the database in another session. The Liberty
faults were planted at SS only.
