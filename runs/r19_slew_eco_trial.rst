R19 slew ECO trial
==================

The slew ECO (``flow/eco_slew.tcl`` and ``make eco-slew-trial`` up to
``a0cb1a8``) repairs data and clock slew on the routed database against the
parasitics extracted from it, since global route's estimate of the register
file's long nets reads low and every repair before detailed route left them
over the limit (three recorded attempts for data slew, six for clock slew).
It follows the ECO sequence: extraction in a session of its own
(``flow/eco_extract.tcl``, now ``runs/scripts/eco_extract.tcl``, because
``extract_parasitics`` drops the router's wire patches from the database of
its session), ``read_spef`` at each corner, fillers out, incremental global
route started, the edits, detailed placement with the unchanged cells
locked, wires destroyed on every changed net, incremental global route
ended, detailed route, fill and supply connection; then a second extraction
session judges the result against the figures before.

It ran on copies of R19's routed database after the Vt ECO (``5_route.odb``
of the clean clone of ``8075eae``), in a clone of this repository at eight
threads, three times. No trial produced a routed ECO database, so nothing
here was signed off and the ECO is not part of ``make signoff``.

Before the edits
----------------

``eco_extract.tcl`` on R19's routed database (slow corner, the flow's
delay calculator)::

  ECO 5_route slow  max worst      3.9 ps  total        0.0 ps
  ECO 5_route fast  min worst      5.5 ps  total        0.0 ps
  ECO 5_route: 117 pins over the slew limit
  ECO 5_route: 7 register clock pins over 60 ps at the slow corner, worst 89.2 ps

Sign-off read 106 data pins over at SS and the same worst clock pin at
81.08 ps at TT, so the slow corner is the stricter reading of both.

Trial 1 (``6353870``)
---------------------

Clock figure 48 ps at the slow corner, repair at 30% under the Liberty
limits. Each buffer or gate driving a clock pin over 48 ps took a stronger
drive, up to three steps: 17 leaf buffers, 41 steps (BUFx12 to BUFx24 at
most). The worst leaf, four entry registers behind
``clkbuf_0_u_regfile/g_tile[7].g_row[3].g_column[2].entry_clk``, went only
from 89.2 to 81.0 ps on the same wire: its slew is the wire's, not the
driver's. ``repair_design`` found 183 nets over 224 ps, and inserted 161
buffers and resized 16 cells in 173 nets; 402 nets changed and 241 lost
their wires. The detailed route's passes left 14,361 and 1,815 violations,
and the third stopped::

  [ERROR DRT-1231] Pin u_interp/v3_tag\[14\]$_DFF_P_/SI does not have access point

Trial 2 (the files of ``32c8d5a``)
----------------------------------

Clock figure 60 ps at the slow corner. Buffer-driven leaves over it were
split in two by location (``runs/scripts/clock_split.tcl``): six entry leaves of
two to four registers, 15 to 27 um wide, with 60.5 to 89.2 ps at their worst
pin. The same ``repair_design`` edits followed; 387 nets changed and 220
lost their wires. The route's passes left 13,640 and 1,728 violations, and
the third stopped on the same pin with DRT-1231. The retry that destroys the
named pin's net and routes again did not start: it looked the instance up
under its unescaped name, and the database holds it as
``u_interp/v3_tag\[14\]$_DFF_P_`` (checked by ``findInst`` on R19's
database). ``515343b`` looks up the database's name first.

Trial 3 (the files of ``5a227b0``)
----------------------------------

The same edits as trial 2 (387 nets changed). The route stopped on the same
pin at its third pass (13,640 and 1,728 violations before), and the retry
destroyed the wires of that pin's net, ``u_interp/_00546_``, and routed
again. That second route left 14,906 violations after its first pass and
5,657 at 80% of its second, when the trial was stopped unfinished; it
gave no database and no figure.

What is known and what is not
-----------------------------

* The stopped pin is the scan input of an ``u_interp`` flop whose net has
  three pins; whether an ECO buffer beside it took its access was not read.
* No figure after the edits was extracted, so whether the repair clears the
  106 data pins and the 5 clock pins at sign-off is not known. The count of
  49 pins over after ``repair_design`` mixes extracted nets with nets at the
  placement estimate and was not traced.
* Each route took about 50 minutes and 37 GB at its peak, nearly all of it in
  the detailed route, whose first pass covers the whole block however few
  nets changed.
* The judgement after the ECO (``eco_extract.tcl`` with
  ``ECO_EXTRACT_BEFORE``) was seen failing on R19's database compared with its
  own figures (``make eco-extract-bad``: ``slew_pins 117, 117 before;
  clock_pins 3, 3 before`` at the then figure of 75 ps), and passing and
  failing on the platform's small ``gcd`` design.
