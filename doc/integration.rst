Dalea-IFS integration notes
===========================

``dalea_ifs`` is delivered as one flat ASAP7 hard macro with seven SRAM
macros inside. These notes cover what the chip needs to place, connect, time
and test it. The ports and their behaviour are defined in the interface
specification (``doc/interface.rst``), and the floorplan and budgets behind
them in the plan (``doc/plan.rst``).

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/flow/views/``. Each corner and each mode is read in an OpenROAD
session of its own, because with both corners loaded the fast model takes the
slow corner's clock-to-output and hides hold misses at the top.

==============================  ==============================================
file                            contents
==============================  ==============================================
``dalea_ifs.gds``               layout, macros included
``dalea_ifs.lef``               abstract: outline, pins, blockages on M1 to M7
``dalea_ifs_slow.lib``          timing model at SS (0.63 V, 100 C)
``dalea_ifs_fast.lib``          timing model at FF
``dalea_ifs.v``                 final netlist
``dalea_ifs.spef``              extracted parasitics of the routed block
``dalea_ifs_scan_chains.txt``   the eight chains in shift order
``dalea_ifs_func.sdc``          functional constraints, port delays resolved
``dalea_ifs_shift.sdc``         scan shift at 10 ns
``dalea_ifs_capture.sdc``       scan capture at 10 ns
==============================  ==============================================

The views were first built in run R10 (``runs/r10_first_signoff.rst``), from
the RTL before the freeze, and again in R13
(``runs/r13_first_frozen_signoff.rst``) from the frozen RTL, whose database
still misses setup by 71.8 ps at SS, hold by 7.0 ps at FF, and the clock and
data slew limits; they show the form of the hand-off, not its final figures.

The timing models are written from the routed block with propagated clocks
and no port driver, so the clock insertion delay is inside each arc and the
driver's delay is not counted twice. The SDC files keep the driver and loads
that the block was closed against (``BUFx4_ASAP7_75t_R``, 5 fF, 10 fF on
``ref_ready``).

Outline, pins and layers
------------------------

The die outline follows the synthesized netlist at 54% utilization and
1.4:1, and is fixed at RTL freeze (README). Pins are on M4 (west and east
edges) and M5 (north and south edges):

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

Signals use M1 to M7 inside the block, and its power grid uses M1, M2 and M5
to M9. The abstract obstructs every layer from M1 to M9 over the whole outline, so no
chip wiring crosses the block. The supply pins are the block's vertical M9
straps (``VDD`` and ``VSS``, 1.6 um wide, each net at a 10.8 um pitch), and
the chip's supply must land on them. A chip grid that runs over the block on
M9 would need the obstruction on M9 narrowed to the gaps between the straps,
which the abstract does not do yet.

Clock and reset
---------------

``clk`` is the only clock and enters on the south edge. The block builds its
own tree, so the top drives the pin with an ordinary clock net and balances
it with the insertion delay that the timing models carry. Port delays in the
block's SDC count from the mean arrival of the clock at the block's
registers, and the registers on port paths are held within 30 ps of that
mean, so the top sees one arrival for every port.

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
