.. ---------------------------------------------------------------------------
.. integration.rst   Hand-off views and boundary requirements for the top
.. ---------------------------------------------------------------------------

============================
Weiser-CTE Integration Notes
============================

.. sectnum::

Design
======

Weiser-CTE is the per-leaf channel telemetry engine of the hub DSP, and the
DSP holds one instance of it. It is delivered as one ASAP7 hard macro,
``weiser_cte``, with six SRAM macros inside, a single clock ``clk`` and an
asynchronous reset ``rst_n``. The outline is a rectangle at 1.6:1 (width to
height) with its origin at the south-west corner. The outline size, the
measured results and the sign-off state are given in the README and the run
records.

What the block does at its ports is specified in the Weiser-CTE Interface,
and how it is built in the Weiser-CTE Specification.

Hand-off views
==============

The views are built by ``make`` from a clean checkout with the installed
tools. The default target (``finish``) runs the stages ``synth``,
``floorplan``, ``pdn``, ``place``, ``cts``, ``grt``, ``route``, ``eco``,
``trim`` and ``finish`` in turn,
and each stage can also be made on its own. A stage runs again only when
the hash of its inputs has changed. Everything is written to ``build/flow``,
which the ``BUILD`` variable of make can move, with logs in ``logs`` and
reports in ``reports`` below it. The finish stage writes the views listed
below, and ``make views`` adds the SDC of each mode. ``make signoff`` builds
them all and checks them.

=============  ====================================  ==========================================
View           File in ``build/flow``                Contents
=============  ====================================  ==========================================
GDS            ``final.gds``                         routed layout with the kit's cell layouts
abstract LEF   ``weiser_cte.lef``                    outline, pins, obstructions
Liberty, SS    ``weiser_cte_ss.lib``                 timing model, mode func, slow corner
Liberty, TT    ``weiser_cte_tt.lib``                 timing model, mode func, typical corner
Liberty, FF    ``weiser_cte_ff.lib``                 timing model, mode func, fast corner
netlist        ``final.v``                           routed netlist with the scan chains
SPEF           ``final.spef``                        parasitics of the routed and filled layout
SDC, func      ``weiser_cte_func.sdc``               constraints of mode func (``make views``)
SDC, shift     ``weiser_cte_shift.sdc``              constraints of mode shift (``make views``)
DEF, database  ``final.def``, ``final.odb``          routed and filled design
=============  ====================================  ==========================================

The Liberty views are written one corner at a time from the routed design
with its extracted parasitics, and time each port against the ``clk`` pin
with the block's clock tree propagated.
``scan_en`` is held low in them, and no driving cell is assumed on the
inputs. Each library is named ``weiser_cte_ss``, ``weiser_cte_tt`` or
``weiser_cte_ff`` and holds the cell ``weiser_cte``. The kit gives the SRAMs
a typical view only, which serves at all corners, so figures that
depend on an SRAM are estimates.

The views are checked by ``make signoff`` with the scripts listed below.

====================================  ========================================================
Script                                What it checks
====================================  ========================================================
``scripts/check_abstract.py``         no pin, obstruction or shape of the abstract LEF on a
                                      reserved M7 track, each port on its planned edge, power
                                      pins on M9
``scripts/check_liberty.tcl``         each Liberty model reads into OpenSTA, has every port of
                                      the netlist, and its setup, hold and clock-to-output arcs
                                      fit the port budgets at 888 ps, with no driving cell
``scripts/check_handoff_netlist.py``  the netlist has the cells and nets of the final
                                      database and the eight scan chains
====================================  ========================================================

The Liberty models time each port from the ``clk`` pin, while the budgets
below count from the mean clock arrival at the registers, which a model
does not carry. The Liberty check takes that reference as the midpoint of
the model's two clock-tree paths, so its margins are estimates. The mode
SDCs keep the sign-off drivers and loads (a ``BUFx4_ASAP7_75t_R`` on each
input and 4 fF on each output), because they state how the block was
signed off.

The GDS is streamed by KLayout from the routed DEF, with the kit's layouts
in place of the standard cells. The two SRAM masters (``fakeram_256x64`` and
``fakeram7_128x64``) remain empty cells, because the kit's SRAM models have
no layout. The source constraints of both modes are kept in
``constraints/weiser_cte.sdc``.

Clock and reset
===============

The top delivers ``clk`` to its pin on the south edge. The block builds its
own clock tree from that pin, has no generated clock and drives no clock
out. It is timed in mode func at 888 ps and in mode shift at 10 ns, with the
uncertainties and corners given in the Weiser-CTE Specification, section
6.1.

The insertion delay of the routed tree and the offsets of the port
registers from the mean flop arrival are listed below (run R10, final
database, the project's clock report). The top should balance its clock to
the mean arrival, because the port budgets count from it.

======  ======================  ===================  =========================
Corner  Flop arrival (ps)       Mean arrival (ps)    Port registers from mean
======  ======================  ===================  =========================
SS      316.0 to 440.4          369.0                -22.9 to +23.6 ps
TT      228.7 to 326.6          269.8                -19.8 to +22.9 ps
FF      180.7 to 264.2          215.6                -18.5 to +22.5 ps
======  ======================  ===================  =========================

``rst_n`` is active low and asynchronous to ``clk``. It reaches only the
first stage of the three-stage synchronizer ``u_reset``, so the top may
assert and release it at any time. Inside the block the path from the pin
to that stage is bounded to one functional period. All registers reset
synchronously, so ``clk`` must run while ``rst_n`` is low, and ``rst_n``
must stay low across at least two rising edges of ``clk`` to be sure that
one of them samples it. The logic
enters reset at the third edge after ``rst_n`` is first sampled low, and the
ports accept transfers again from the fourth edge after it is sampled high.
The edges at each port are given in the Weiser-CTE Interface, section 13.
After reset the block clears its filter state for 256 cycles, which delays
only snapshot processing and state reads.

Port timing budgets
===================

Each interface has one budget, the part of the 888 ps period that belongs
to the top. For an input it is the latest arrival at the pin, and for an
output it is the time the top needs after the pin. Both are counted from the
mean arrival of ``clk`` at the block's registers, and the earliest is 0 ps
in both directions. A budget applies to the ports of its interface in both
directions where both exist, so ``snap_tready`` is held to 400 ps of output
delay and ``rpt_tready`` to 355 ps of input delay. The budgets are listed
below with the block's share, which is the period less the budget and the
25 ps setup uncertainty.

=========  ======  =============================  =============================  ======  ============
Interface  Edge    Inputs                         Outputs                        Budget  Block share
=========  ======  =============================  =============================  ======  ============
``snap_``  west    ``tdata``, ``tvalid``,         ``tready``                     400 ps  463 ps
                   ``tlast``, ``tuser``
``rec_``   west    ``tdata``, ``tvalid``,         ``tready``                     445 ps  418 ps
                   ``tuser``
``cmd_``   east    ``tdata``, ``tvalid``,         ``tready``                     320 ps  543 ps
                   ``tlast``
``rpt_``   east    ``tready``                     ``tdata``, ``tvalid``,         355 ps  508 ps
                                                  ``tlast``
``corr_``  east                                   ``valid``, ``leaf``,           440 ps  423 ps
                                                  ``freq``, ``clock``
=========  ======  =============================  =============================  ======  ============

Each input is captured in a flop before any logic, and each output is
driven by a flop, except ``rpt_tready``. It drives the load of the ``rpt_``
output register and the pop of the drain buffer directly, within its share.
The port registers are kept within 30 ps of the mean clock arrival. The
block is timed with each input driven by a ``BUFx4_ASAP7_75t_R`` and each
output loaded with 4 fF.

In mode shift ``scan_in`` has 4,000 ps of input delay and ``scan_out``
4,000 ps of output delay, and in mode func both have 400 ps. ``rst_n`` has
no budget, because it is asynchronous.

Pins
====

The signal pins sit on the edges listed below, the east and west pins on M4
and the south pins on M5. Pins are at least two tracks apart and keep 2 um
from the corners. Their exact positions are in the abstract LEF.

=============================================  ======  ===========================================
Ports                                          Edge    Span
=============================================  ======  ===========================================
``snap_*``                                     west    north half
``rec_*``                                      west    south half
``cmd_*``, ``rpt_*``                           east    north half
``corr_*``                                     east    south half
``clk``, ``rst_n``, ``scan_en``, ``scan_in``,  south   0.40 to 0.54 of the width from the west
``scan_out``
=============================================  ======  ===========================================

Routing layers and the M7 reservation
=====================================

The block routes signals on M2 to M7 and its clock on M4 to M7. M8 and M9
carry power only.

The top owns every third M7 track over the whole outline for the line-side
buses that cross the block. M7 runs north to south on the kit's grid, with
its first track 16 nm from the west edge and a pitch of 64 nm. The reserved
tracks are the first and every third one after it, at
x = 0.016 + 0.192 i um from the west edge. The block carries an obstruction
over the full height of each of them, so no block wire, via landing, pin or
power strap uses one. The abstract LEF leaves these tracks free. The top
must place the block with its west edge on the top's M7 grid such that these
tracks coincide with the top's reserved ones.

Power
=====

The power pins are the M9 straps, which run north to south. Pairs of VDD
and VSS straps, each 1.2 um wide and 1.2 um apart, repeat every 10.8 um. The
top's grid connects to them. Inside, the grid descends through M8, M7, M6
and M5 straps to the M1 and M2 rails, and spare area is filled with the
kit's decap and filler cells.

The block's share of the static IR drop is 3% of the supply on each rail,
counted from its M9 pins to its cells. It assumes 3 mW for each 256x64 SRAM
and 2 mW for the 128x64 (estimates), with the cell activity of the
testbench's workload run. The block's own drop is 1.23% (8.6 mV) in run R10, with
ideal supplies at its M9 pins. The top's own drop to the M9 pins adds to the
block's, so the chip's drop budget must hold both.

Scan
====

The block is full scan with eight chains, from ``scan_in[i]`` to
``scan_out[i]``, with ``scan_en`` as the shift enable. Shift runs at
100 MHz (10 ns). All flops are scan flops except the three stages of the
reset synchronizer. The chains are stitched by placement, in eight vertical
stripes of equal flop count from west to east, so their lengths differ by
at most one flop. After the clock tree each chain is reordered by leaf clock
net and clock arrival. The lengths are given in the README and the run
records, and the order of each chain is the one in the hand-off netlist. The RTL has
no chains (``scan_in`` is unused and ``scan_out`` tied low), so a scan
simulation needs the netlist.

``scan_en`` enables all clock gates and forces the SRAM chip enables off,
so shifting never disturbs a macro. The SRAMs are not covered by scan, and
the block contains no memory test logic. ``scan_en`` must be low in
functional operation and may switch only while ``clk`` runs at the shift
period. Its paths inside the block reach every scan flop and clock gate and
are timed over eleven functional cycles (about 9.8 ns, one shift period),
not one, so ``scan_en`` must be stable at the pin at least one shift period
(10 ns) before the first capture edge after it falls, and before the first
shift edge after it rises. The shift protocol is therefore:

#. With ``clk`` at the shift period, raise ``scan_en`` and wait one period.
#. Shift as many cycles as the longest chain has flops (given in the
   README), with ``scan_in`` applied and ``scan_out`` sampled at the
   budgets of mode shift.
#. Lower ``scan_en`` and wait one shift period before the capture edge.

The chains invert, because the kit's scan flop has only an inverted output,
so the value seen at ``scan_out`` depends on the number of inverting stages
in each chain. The hand-off netlist is the reference for them.

Estimates
=========

The kit's SRAM macros have a typical view only, which the flow and sign-off
use at SS, TT and FF. Every figure that includes an SRAM is therefore an
estimate: the timing of paths into and out of the six macros (their worst
setup slack at an SRAM input is about 300 ps, so the margin is large), the
insertion delay of their clock pins, the hold buffers in front of them, and
the power and IR drop, which assume 3 mW for each 256x64 SRAM and 2 mW for
the 128x64. The SRAM masters also have no layout, so the GDS holds empty
cells in their place and the layout checks see only their pins and
obstructions.
