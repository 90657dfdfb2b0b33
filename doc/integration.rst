Dalea-IFS integration notes
===========================

``dalea_ifs`` is delivered as one flat ASAP7 hard macro with seven SRAM
macros inside. These notes cover what the chip needs to place, connect, time
and test it. The ports and their behaviour are defined in the interface
specification (``doc/interface.rst``), and the floorplan and budgets behind
them in the plan (``doc/plan.rst``).

Views
-----

``make views`` writes the hand-off views from the routed database of the same
checkout into ``build/flow/views/``. Every corner and every mode is read in an
OpenROAD session of its own, because with both corners loaded the fast model
takes the slow corner's clock-to-output and hides hold misses at the top.

==================================  ==========================================
file                                contents
==================================  ==========================================
``dalea_ifs.gds``                   layout from the flow's GDS merge
``dalea_ifs.lef``                   abstract: outline, pins, obstructions
``dalea_ifs.v``                     final netlist with the scan flops and chains
``dalea_ifs_scan_chains.txt``       the eight chains in shift order
``dalea_ifs_slow.spef``             parasitics of the routed block at SS
``dalea_ifs_fast.spef``             parasitics of the routed block at FF
``dalea_ifs_slow.lib``              timing model at SS (0.63 V, 100 C), late
``dalea_ifs_slow_early.lib``        timing model at SS, early (hold)
``dalea_ifs_fast.lib``              timing model at FF, late
``dalea_ifs_fast_early.lib``        timing model at FF, early (hold)
``dalea_ifs_model_<corner>.sdc``    the constraints each model was written with
``dalea_ifs_<mode>_<corner>.sdc``   ``func``, ``shift`` and ``capture`` at SS
                                    and at FF, port delays as numbers
==================================  ==========================================

The views are written as follows:

* The abstract comes from ``write_abstract_lef -bloat_occupied_layers``. Its
  supply pins are narrowed to the middle of the block's M9 straps, and its
  whole-outline obstruction on M9 is replaced by rectangles clear of those
  straps (see Supply).
* The netlist is written without taps, fill and decaps, as the scan check
  reads it. Every SDFH flop of it is on a chain of the chain list.
* Each SPEF is extracted afresh in the session of its corner. ASAP7 has one
  set of extraction rules, so the two files carry the same values.
* Each timing model is written with ``write_timing_model`` from the functional
  SDC with propagated clocks, no uncertainty and no port driver, because the
  tool would count the clock port's driver into every arc. Each input port
  keeps the transition that the SDC's driver (``BUFx4_ASAP7_75t_R``) gives it.
  The model's numbers are then timed again in the same session, derated and
  with the driver on every input, as the block is signed off: the setup and
  hold margin of every clocked input and the clock-to-output delay of every
  output at each load of its table. The driver's own delay at a port, taken as
  the arrival at the nearest load of the port's net, is left out of the arcs,
  because the top adds it at the pin. The supply ports are written as
  ``pg_pin``.
* Each mode SDC is the committed one as OpenSTA writes it back, with every
  port delay turned from a delay after the reference register's clock into a
  number from the clock edge at ``clk``. It sources no file. It keeps the
  driver and loads that the block was closed against (``BUFx4_ASAP7_75t_R``,
  5 fF, 10 fF on ``ref_ready``), the derates and the case analysis of its
  mode.

* The late model takes each output's late arrivals and the early model its
  early ones. The SPEF is read again for every load, because OpenSTA keeps a
  net's reduced parasitics from the first delay calculation after reading it,
  and ``set_load`` alone does not take an output below the SDC's load. Loads
  under the output's own capacitance cannot occur at the top and are extended
  in a line from the two smallest that can. Both models keep the output
  transitions of ``write_timing_model``. The top reads the late model for max
  analysis and the early one for min analysis (in OpenSTA
  ``read_liberty -max`` and ``read_liberty -min``).

The clock-to-output arcs are path arrivals in a derated session, so they
already carry the block's 5% (late in the late model, early in the early
one), as do the setup and hold margins. The top must leave the model cell
underated (``set_timing_derate -cell_delay 1.0`` on ``dalea_ifs``, early and
late, and no ``-cell_check`` derate).

``make check-views`` checks the set against itself and the routed block:

* The LEF, both models and the netlist name the same ports with the same
  directions and bus widths, and the LEF and models have ``VDD`` and ``VSS``
  as supply pins.
* Every SDFH flop of the netlist is on the chain list, and every listed flop
  is in the netlist (13,950 in R33).
* The LEF outline is the goal's die, 203.04 x 144.72 um and at most
  29,384 um2.
* Each model pair loads in OpenSTA, and its SDC sets no port driver. Timed
  in a wrapper with the functional SDC of its corner, the late model for max
  and the early one for min, and the model cell underated, every port's setup
  and hold
  slack must be within 5 ps of the routed block timed with the SPEF of that
  corner and ``constraints/func.sdc``. ``rst_n`` is left out: it is bounded
  by ``set_max_delay`` from the pin, which a model arc cannot carry.
* Each mode SDC stands alone, reads against the netlist with no warning, and
  gives the netlist with the SPEF of its corner the port slacks of the routed
  block under the committed SDC within 0.5 ps.

``make check-views-bad`` damages copies of the views
(``tests/cases/views/damage.py``) and expects each check to fail with its own
message.

On R13's database (``runs/r13_first_frozen_signoff.rst``) every check of
``make check-views`` passes with the views written by the driven timing, and
every bad case fails with its own message. The largest differences from the
routed block's port slacks were:

===============================  =====================  =====================
models (R13)                     SS                     FF
===============================  =====================  =====================
late only, derated at the top    156.8 ps (res_valid    102.8 ps (res_valid
                                 hold)                  hold)
late and early, underated,       13.2 ps (res_valid     7.7 ps (res_valid
ideal ramp at the ports          setup)                 setup)
driven timing                    3.7 ps (scan_in[5]     2.6 ps (scan_in[5]
                                 setup)                 setup)
===============================  =====================  =====================

Timed from the ideal ramp, the ``clk`` net took 3.6 to 11.5 ps of wire delay
and reached the tree's first buffers with a 74 to 99 ps edge, where the
driver gives 64 to 76 ps. The model's insertion delay was then about 6 ps
longer than the routed tree's at SS, on top of the driver delay that the top
adds at the pin, so the inputs read 6.5 ps too much setup slack and as much
too little hold slack. The late clock-to-output tables of
``write_timing_model`` are underated and, because its arrivals kept the
reduced parasitics of the SDC's load, read 14 ps above its own arrival at
``res_valid``. These errors partly cancelled, and the outputs read from
5.3 ps too little to 13.2 ps too much setup slack at SS.

What is left is the top's lumped view of the port nets. The top drives the
``clk`` pin into its one capacitance of 13.65 fF where the routed block's
early analysis sees 13.06 fF, which gives the inputs about 1 ps more setup
slack and the outputs 0.8 ps more hold slack at SS. A long input net, such
as ``scan_in[5]`` with 5.9 fF, takes 2.9 ps more from the driver to its
first load in the routed block than the top's driver takes into the pin, and
the model leaves this out.

The check times the outputs only at the 5 fF and 10 fF that the block was
closed against. At 23.04 fF the models' arrivals at ``res_valid`` and
``ref_ready`` agreed with the routed block within 0.04 ps late and 0.82 ps
early at SS (R13).

In the release build R33 (``runs/r33_clean_clone.rst``) every check of
``make check-views`` and ``make chip-grid-check`` passed, every bad case
failed with its own message, and the models' port slacks agreed with the
routed block within 3.03 ps at SS and 1.76 ps at FF (``ref_data[34]``
setup).

Outline, pins and layers
------------------------

The die outline follows the synthesized netlist at 54% utilization and
1.4:1, and is fixed at RTL freeze (README): 203.04 x 144.72 um, 29,383.9 um2,
with the core inset by 2.16 um. Pins are on M4 on the west and east edges and
on M5 on the north and south edges:

=====  ===============================================  =====================
edge   pins                                             neighbour
=====  ===============================================  =====================
west   ``ref_valid``, ``ref_last``, ``ref_data``,       motion estimation
       ``ref_ready``
north  ``src_valid``, ``src_last``, ``src_data``,       source and
       ``src_ready``                                    configuration
east   ``res_valid``, ``res_last``, ``res_data``,       mode decision
       ``res_ready``
south  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,  clock, reset and test
       ``scan_in``, ``scan_out``
=====  ===============================================  =====================

Signals use M1 to M7 inside the block. The abstract obstructs M1 to M8 over
the whole outline, so no chip wiring may cross the block below M9.

Supply
------

The block's own grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, and
M7, M8 and M9 straps at 10.8 um (``flow/pdn.tcl``). Its M9 straps are
vertical, 1.6 um wide, with each net at a 10.8 um pitch, 18 of each, and
carry no vias upward. No signal is routed on M8 or M9 (R33's routed result
has 0 um of wire on both). The chip's supply joins the block on M9 by metal
overlap. The chip runs its own M9 straps across the block exactly on the
block's straps, same net, same 1.6 um width and same centre line, from its M8
straps below the block to those above it.

From the block's origin (lower-left corner of the outline), with k = 0 to 17:

======  ===================  ==================  =====================
net     block strap in x     LEF pin in x        extent in y
======  ===================  ==================  =====================
VSS     6.76 + 10.8k to      7.26 + 10.8k to     2.151 to 142.569 um
        8.36 + 10.8k um      7.86 + 10.8k um
VDD     9.96 + 10.8k to      10.46 + 10.8k to    2.151 to 142.569 um
        11.56 + 10.8k um     11.06 + 10.8k um
======  ===================  ==================  =====================

The chip's M9 grid over the block is therefore fixed:

* width 1.6 um, spacing 1.6 um, each net at a pitch of 10.8 um
* the first (VSS) strap centred 7.56 um from the block's origin, so the block
  is placed with its origin on the chip's 10.8 um strap grid, and in pdngen
  the chip's M9 offset is 7.56 um plus the block's x origin
* VSS first, then VDD 3.2 um to the east (pdngen's default order, ground
  first)

The chip must not use M9 over the block anywhere else, nor M8 or any layer
below it. The chip's M8 straps stop at the block's edges, and no chip via
lands on the block.

In the abstract each supply pin is the middle 0.6 um of a block strap, not
the whole strap, and M9 is obstructed everywhere except within 1.2 um of each
strap. The 1.6 um between a VSS and a VDD strap is left open, since no M9
wire fits there. This is what lets pdngen build the joint. It cuts a strap at
a macro pin unless the pin with its own spacing lies inside the strap, which
holds for a 0.6 um pin (0.5 um spacing) and never for a 1.6 um one (1.0 um),
and it keeps a 1.6 um strap more than 1.04 um from any macro obstruction. So
the outer 0.5 um of each strap and the 1.2 um beside it are not in the
abstract. A tool that checks M9 spacing against the abstract alone will not
see them, and the full straps are only in the GDS. This is why the chip's M9
over the block is limited to the straps above.

``make chip-grid-check`` places the abstract alone in an empty chip
(``tests/cases/chip_grid/chip_top.v``, block at 43.2, 43.2 um, chip
302.4 x 237.6 um) and builds one pdngen grid: M8 across at 1.6 um width and
10.8 um pitch from 5.4 um, M9 up at the pitch and offset above. It requires
every block supply pin to lie under a chip strap of its net centred on the
pin, no chip strap over a block obstruction or a pin of the other net, and
``check_power_grid`` clean on both nets. On the abstract written from R33's
database it passes::

  chip grid: 92 strap segments, 36 block supply pin shapes, 31 block obstructions
  chip grid: 36 of 36 block supply pin shapes under a chip strap of their net
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  chip_grid_check: PASS

``make chip-grid-check-bad`` runs it three times and expects each to fail on
its own message. With the M9 straps moved 3.2 um, each net falls on the
other's straps, pdngen stops them at the other net's pins, and 0 of 36 pins
are joined. With the same straps drawn over the whole height, the check finds
a VSS strap over a VDD pin. With the straps 0.4 um off and drawn over the
whole height, they still cover the 0.6 um pins, and the check reports them
off centre.

With R13's abstract as first written, whose pins were the whole 1.6 um
straps, the same check joined 0 of 36 pins. pdngen stopped the chip's M9
straps 1.4 um (VDD) and 4.6 um (VSS) before the block's edge, at the last M8
strap below it, and drew no M9 in a grid defined over the instance, since a
strap that meets the pin only on its own layer gets no via and is trimmed as
floating. The joint needs no change to the block's layout.

Clock and reset
---------------

``clk`` is the only clock and enters on the south edge. The block builds its
own tree, so the top drives the pin with an ordinary clock net and balances
it with the insertion delay that the timing models carry. Port delays in the
block's SDC count from the mean arrival of the clock at the block's
registers. Sign-off holds the registers on port paths within 41.65 ps of that
mean at SS (R33: 22.0 ps), so the top sees one arrival for every port.

The models carry the tree's insertion delay from the ``clk`` pin to the
block's clock sinks as ``min_clock_tree_path`` and ``max_clock_tree_path``
(at the driver's transition and without its delay). Every arc already
contains it, so the top balances its tree to the block's ``clk`` pin and
adds nothing for the block. These two figures are those of
``write_timing_model``, timed from an ideal ramp at the pin and without the
derates, unlike the arcs. From R33's models, rising edge:

==========  ===============  ===============
corner      earliest sink    latest sink
==========  ===============  ===============
SS          295.2 ps         426.0 ps
FF          180.2 ps         253.8 ps
==========  ===============  ===============

In the functional mode the port budgets count from a reference register
whose clock arrives, counted from the edge at the driver of ``clk``,
399.2 ps late and 347.2 ps early at SS, and 235.8 ps and 206.2 ps at FF
(R33, from the log of ``make views``). At SS the driver takes 26.3 ps of
the late figure, at FF 12.0 ps. The mode SDC files carry these as plain port
delays.

The margin left inside each interface's budget is the routed block's worst
port slack in the functional mode (R33, from the port slacks that ``make
check-views`` reads off the routed block with its SPEF):

==============  ===========  ==========  ===========  ==========
interface       setup, SS    hold, SS    setup, FF    hold, FF
==============  ===========  ==========  ===========  ==========
``ref_``        +33.8 ps     +56.9 ps    +134.5 ps    +22.3 ps
``src_``        +53.0 ps     +65.2 ps    +193.0 ps    +25.3 ps
``res_``        +63.2 ps     +47.9 ps    +213.1 ps    +17.9 ps
==============  ===========  ==========  ===========  ==========

The worst are ``ref_data[41]`` (setup) and ``ref_data[11]`` and
``ref_valid`` (hold) on the west side, ``src_valid`` (setup) and
``src_data[8]`` and ``src_data[43]`` (hold) on the north, and ``res_ready``
on the east.

``rst_n`` may be asserted and released at any time, asynchronously to
``clk``. It is synchronized inside, must stay low for at least four clock
cycles, and ``clk`` must run while it is low. After every reset each sender
finishes an interrupted packet and sends one sync packet
(``doc/interface.rst``, Reset).

Test
----

The block is full scan with eight chains of SDFH flops, stitched by location
and, inside each strip, clock domain by clock domain.
For test, ``test_mode`` is held high, which bypasses the reset synchronizer so
that ``rst_n`` acts directly, and ``scan_en`` selects shift. The clock gates
are transparent while ``scan_en`` is high. Shift runs at 100 MHz
(``dalea_ifs_shift.sdc``).

The SDFH cell has only an inverting output, so a chain inverts at every flop.
``dalea_ifs_scan_chains.txt`` lists each chain from ``scan_in`` to
``scan_out``, and the polarity of a bit at ``scan_out`` follows from its
position. ``make check-scan-shift`` shifts a pattern through every chain of
the final netlist and checks lag, polarity and order against that list.

In functional operation ``test_mode`` and ``scan_en`` must be tied low, and
``scan_in`` may be left at any value.

Power
-----

On the bench's sustained workload the block takes 81.40 mW at TT in R33
(macros 47.2 mW, clock 12.6 mW, leakage 1.24 mW), from sign-off's power
check, whose activity comes from the workload run on the final netlist
without cell delays, so glitch power is left out. The macros' power is what
their Liberty views state plus the limits' 2.0 mW for each of the seven.

At SS (0.63 V, 100 C) the same workload takes 77.8 mW: 63.8 mW from the
Liberty views (internal 50.6 mW, switching 9.8 mW, leakage 3.5 mW; clock
10.4 mW, macros 33.2 mW) and the macros' 14.0 mW. This figure is the
project's own (``make power-corner POWER_CORNER=SS``,
``flow/power_corner.tcl``), with sign-off's pin activity and SS parasitics
on R33's final database. On R25 the same session at TT gave sign-off's
groups within 0.1%; on R33 it was not run at TT. The macros' views have one
corner, so their part does not change with it. The static IR drop is 1.69%
(11.8 mV) on VDD and 1.63% on VSS (R33), with ideal supplies on the 18 M9
pin shapes of each net, which is the joint described under Supply.

Release verdict
---------------

Release 1.1 is signed off. R33 ran ``make route`` in a clean clone of
``5dde3fe`` and ``make signoff`` in the same clone checked out at
``708c198``, whose changes reach only the ECO stage; it gave ``SIGNOFF
PASS``, and ``signoff run signoff/dalea_ifs.toml --release`` on the same
build gave ``SIGNOFF PASS dalea_ifs: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` (``runs/r33_clean_clone.rst``). The
figures of the views, the clock, the interfaces, power and IR drop above
come from that build, and ``make views`` at ``708c198`` writes the views
described above. The R13 figures under Views explain how the models came to
be written as they are.

Release 1.1 mends three faults of release 1.0 (``a0cb1a8``, R25): the result
queue overflow on a ``res_ready`` stall inside a packet, the drop of the
block rather than the window at a tag difference of exactly 32,768, and the
flow SDC's missing ``rst_n`` bound (README, Faults in release 1.0).
``doc/interface.rst`` describes the mended design.
