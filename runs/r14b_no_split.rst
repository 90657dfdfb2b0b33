R14b without the clock leaf split
=================================

R14b takes R14's synthesis and placement (registered entry enables, 90,579
cells, centre fence at 50%) through the tree, routing and sign-off with the
flow of ``8afb27e``: the clock leaf split off, the entry gates and their
enable registers placed at the gates' flops before the tree, the repair
margins of R13's correlation (setup 25 ps, hold 15 ps, slew 36%) and the
ECO stage in the build. Its clone is ``8afb27e`` with R14's results up to
``3_place.odb`` copied in, and ``make signoff SIGNOFF_ARGS=--record`` was
started there at eight threads.

Tree
----

The gate placement moved 132 gates and 128 enable registers. Repair after
the tree read +0.8 ps setup against its 25 ps margin and +14.6 ps hold,
with 5,623 hold buffers (+2.6% area), where R13 took 2,798. Counted by the
pin that each hold-buffer chain ends on, most of the increase is on scan
inputs:

====================  ====  =====
chains ending on      R13   R14b
====================  ====  =====
``u_interp`` SI       127   1,079
``u_intake`` SI       50    348
``u_regfile`` SI      315   305
``u_rate_select`` SI  41    240
``u_forward`` SI      27    160
``u_inverse`` SI      16    148
all D pins            319   513
====================  ====  =====

A scan hop from one flop's QN to the next flop's SI has only a few
picoseconds of hold slack, so the 5 ps added to the hold margin puts
most hops of a gated domain under it.

Global route
------------

Routed globally once without repair, the tree read -68.5 ps setup and
-43.9 ps hold (R14 with the split: -103.4 and -147.0 ps). Repair then
ended at -22.5 ps setup against its 25 ps margin and +15.0 ps hold, with
847 buffers from repair_design and 1,398 hold buffers, but the stage's last
report, after the final incremental route, read:

::

  [INFO FLW-0009] Clock clk slack -154.846

That path runs from ``u_forward/w1_enable`` through the W1 row decode to a
write-data AO222 of entry ``g_tile[7].g_row[1].g_column[3]``. Two things
stand in it:

* The decode buffer ``u_regfile/place9033`` (BUFx5, fanout 18) drives
  81.5 fF, and the wire to the AO222 takes about 300 ps. The decode nets
  that select the write data still run across the register file, as
  ``runs/r13_data_slew.rst`` found.
* The capture side carries 85 ps of clock uncertainty. The flow SDC set it
  on the entry gates' clock pins to cover the estimate's error on the gate
  enables, and OpenSTA applies a pin's uncertainty to every flop behind it,
  so repair worked all 2,048 entry flops' write-data paths against 85 ps.
  The line is gone from the flow SDC since ``8c51829``; the registered
  enables leave the gate enables short in any case.

Without the extra 60 ps the path reads about -95 ps at global route. The
hold report after the last route held 121 endpoints under zero at FF, the
worst -256.3 ps on entry ``g_tile[4].g_row[0].g_column[2]``.

Detailed route
--------------

Detailed routing started at 23:07 and converged slowly: 41,849 violations
after the first pass, 11,476 after the second, 302 after the eighth and 119
after the thirteenth and fourteenth. The run was stopped in the fifteenth
pass, two hours in, since it had stopped converging and could no longer
reach sign-off in the time left. No R14b figure after global route exists. The report of the tenth
pass puts nearly all of them in a 30 x 40 um box at the register file's
centre (x 110 to 130 um, y 60 to 90 um), on M2 to M4 (95 end-of-line
keep-outs, 46 shorts, 20 spacing).

That box holds 129 of the 132 register-file clock gates in both R13 and
R14b, since every entry's flops spread over the whole register file and so
every entry's centroid is near its middle, and about 340 clock buffers.
In R14b ``flow/gate_place.tcl`` also put all 128 enable registers there
(with their inverters), where R13 had none. The same box is where global
route detoured the entry clock nets. The next run should leave the enable
registers where the placer puts them, or spread the gates, before any other
change to the entry clocks.

Settings removed from the flow
------------------------------

R15 left the enable registers where the placer puts them
(``GATE_PLACE_ENABLES`` = 0), and its detailed route converged
(``r15_registered_enables``). The setting stayed at 0 through R24 and was
taken out of the flow after it, together with its branch in
``flow/gate_place.tcl``, and commit ``a0cb1a8`` still has both. The hook's
line on the moved gates still ends with ``enable registers moved: 0``.
