.. ---------------------------------------------------------------------------
.. r10_own_checks.rst   Own checks that fail on a miss
.. ---------------------------------------------------------------------------

==============================
Own Checks that Fail on a Miss
==============================

1. Run
======

This change touches no stage of the flow. It runs the project's own checks of
``make signoff`` on R09's build folder (``final.odb``, ``final.spef``,
``synth.v``), one OpenROAD session at a time on 2 threads, from the working
copy at 10b1a02 with the changes below, and then once more on a planted
fault for each check. The planted inputs are written to a scratch folder
(``$PLANT`` below) and are not kept. ``BUILD`` points at R09's build folder
and the settings of flow/config.mk are in the environment.

2. Cause and fix
================

The clock report measured the port registers against the mean flop arrival
but only printed the range, so a register outside the project's 30 ps left
the exit status of ``make clock-report`` at 0. ``scripts/clock_report.tcl``
now lists every port register more than 30 ps from the mean late flop
arrival at its corner (``port_register_over_limit`` lines, largest first,
in the report and in the log) and then stops with an error, after the
report and the tool's skew summary are written. A passing corner adds one
line to the log and none to the report, so the first ten lines that
``make clock-report`` prints are unchanged.

The worst setup slack of the leaf loop was read only from the stage
summaries (``leaf_loop_slack_ps``), which nothing judged.
``scripts/leaf_loop_check.tcl`` loads ``$BUILD/final.odb`` and
``$BUILD/final.spef`` at SS in the functional mode, as the clock report
does, and finds the worst path among the registers that match
``LEAF_LOOP_REGS``, as ``report_stage_timing`` does. It fails when the
slack is below zero, when no register matches, or when no path is found.
The path's start and end are read before ``report_checks`` runs, because a
later path query frees the paths found. A first version read them after it
and printed the names of another path beside the right slack.

``scripts/check_floorplan.py`` needed no change. Every item goes through
``check()``, which records a failure, and the script exits 1 when any item
failed. An unreadable input stops it before any item: a missing database
aborted with exit 134, and ``openroad -python -exit`` returns 1 both for
``sys.exit(1)`` and for a Python exception. Note that the abstract LEF item
runs only with ``--lef``, which ``make signoff`` does not pass, and that it
passes an abstract with no M7 shape.

3. Commands
===========

The checks were run as follows, with ``CORNER`` set to ss, tt and ff in
turn::

    CLOCK_DB=$BUILD/final.odb CLOCK_SPEF=$BUILD/final.spef CLOCK_CORNER=$CORNER \
        CLOCK_OUT=$PLANT/clock_$CORNER.txt \
        openroad -no_init -no_splash -threads 2 -exit scripts/clock_report.tcl
    openroad -no_init -no_splash -threads 2 -exit scripts/leaf_loop_check.tcl
    openroad -python -exit scripts/check_floorplan.py --odb $BUILD/final.odb \
        --netlist $BUILD/synth.v --config flow/config.mk

Each OpenROAD session took 57 to 82 s, and the floorplan check 29 s.

4. Results on R09
=================

Every check passes on R09's final database with exit 0, as the table shows.

===========================  =====  ==============================================
Check                        Exit   Result
===========================  =====  ==============================================
clock report, SS             0      port registers -21.0 to +18.9 ps from the mean
clock report, TT             0      port registers -18.4 to +19.1 ps from the mean
clock report, FF             0      port registers -17.6 to +27.2 ps from the mean
leaf loop, SS                0      +79.3 ps, 384 registers
floorplan check              0      65 items passed
===========================  =====  ==============================================

The three clock reports are identical, line for line, to those of R09's
build folder. The log at SS ends::

    ports        697      377.4     406.5     417.2      320.2     353.0     362.6      39.9
    registers_and_srams_skew_ps 111.7
    flop_mean_arrival_ps 398.4
    port_registers_from_mean_ps -21.0 to +18.9
    clock report: 697 port registers within 30 ps of the mean flop arrival at ss

The leaf loop slack is the figure of R09's final stage summary
(``leaf_loop_slack_ps 79.3``)::

    leaf loop: 384 registers, worst path u_leaf_integrator.operand_sum[3][2]$_DFF_P_/QN to u_leaf_integrator.forward_sum[3][37]$_DFF_P_/D
    leaf loop: setup slack at ss 79.3 ps, clock period 888 ps

5. Planted faults
=================

Each check was run once more on an input with one fault planted in it:

* The clock report read a copy of ``final.odb`` in which the clock pin of
  the reset synchronizer's first stage (``u_reset.stage1$_DFF_P_``) was
  taken off ``clknet_leaf_343_clk_regs`` and driven through three
  ``BUFx2_ASAP7_75t_R`` in series, placed at the flop. ``final.spef`` was
  read unchanged, so the new nets carry no wire, and the reader warned twice
  (STA-1651) that the flop is no longer on the leaf net.
* The leaf loop check read a copy of the SDC with the functional period cut
  from 888 to 780 ps (``SDC_FILE`` pointed at the copy).
* The leaf loop check ran a second time with ``LEAF_LOOP_REGS`` set to a
  pattern that matches no register (``u_leaf_integrator\.(forward_total|operand_total)``).
* The floorplan check read a copy of ``final.odb`` in which ``cmd_tdata[0]``
  was moved from the east edge (x 211.164 to 211.248 um) to the west edge at
  the same height, on M4.

Every planted fault made its check fail, as the table shows.

==============================  =====  ===============================================
Check and planted fault         Exit   Result
==============================  =====  ===============================================
clock report, SS, delayed       1      u_reset.stage1 +84.5 ps, 1 of 697 over
clock report, FF, delayed       1      u_reset.stage1 +44.4 ps, 1 of 697 over
leaf loop, period 780 ps        1      -28.7 ps
leaf loop, no register matched  1      no register matches the pattern
floorplan check, pin moved      1      1 item failed, 64 passed
==============================  =====  ===============================================

The clock report at SS ended::

    port_registers_from_mean_ps -21.0 to +84.5
    port_register_over_limit u_reset.stage1$_DFF_P_/CLK                                     +84.5
    Error: clock_report.tcl, 190 clock report: 1 of 697 port registers more than 30 ps from the mean flop arrival at ss, worst u_reset.stage1$_DFF_P_/CLK at +84.5 ps

The leaf loop check with the short period ended::

    leaf loop: 384 registers, worst path u_leaf_integrator.operand_sum[3][2]$_DFF_P_/QN to u_leaf_integrator.forward_sum[3][37]$_DFF_P_/D
    leaf loop: setup slack at ss -28.7 ps, clock period 780 ps
    Error: leaf_loop_check.tcl, 46 leaf loop: setup slack at ss -28.7 ps is below zero

and with no register matched::

    Error: leaf_loop_check.tcl, 26 leaf loop: no register matches u_leaf_integrator\.(forward_total|operand_total)

The floorplan check printed::

    FAIL  cmd_* on the east edge (67 pins, 1 elsewhere: cmd_tdata[0])
    FLOORPLAN CHECK FAILED: 1 of the checks above

6. Not checked
==============

``make signoff`` and ``make clock-report`` were not run, and no stage was
built again. The Makefile's ``signoff`` target does not run the leaf loop
check yet. A ``leaf-loop`` target of the same form as ``clock-report``,
tried from a copy of the Makefile on a folder that holds only links to
R09's ``final.odb`` and ``final.spef``, printed the two ``leaf loop`` lines
with exit 0, and failed with ``Error 1`` when given the 780 ps SDC. A port
register planted early against the mean, and the "no path" case of the leaf
loop check, were not tried.
