R20 slew ECO as a stage of make signoff
=======================================

R20 tried to close the two open classes, data slew and clock slew, with the
slew ECO (``flow/eco_slew.tcl``) as a stage of ``make signoff`` on the
routed database before the Vt ECO. It gave no sign-off: the stage routed
clean, but its result was worse than its input on every figure, its own
judgement failed it, and ``make signoff`` stopped there. The slew ECO is a
trial again (``make eco-slew-trial``, ``a80ca92``), and the figures of the
README stay R19's.

How the run was made
--------------------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` in a clean clone of
``952fe18`` (the slew ECO wired between ``5_3_fillcell.odb`` and the Vt ECO),
started at 00:51. Two changes reached the clone while it ran, each with
``git checkout`` of a commit that changes only files that no stage before
the slew ECO reads:

* ``62da78e`` (``flow/eco_slew.tcl`` only), at 01:42 during global route:
  nets still over the slew limit after ``repair_design`` are split in two by
  location. A pre-route check of it on R19's database is described below.
* ``8658f28`` (``flow/eco_lib.tcl``, ``flow/eco_route.tcl``,
  ``flow/Makefile.inc``), after the slew stage had failed at 03:37; the same
  clone then ran ``make signoff`` again from 03:39, and make redid only the
  slew stage.

Stages up to global route gave R19's figures exactly (the same repair
counts and slacks in ``4_1_cts.log`` and ``5_1_grt.log``). The detailed
route did not: its first pass left 40,932 violations against R19's 40,923,
at the same thread count, so detailed route is not repeatable here and
R20's routed database is not R19's.

Before the edits
----------------

``flow/eco_extract.tcl`` (now ``runs/scripts/eco_extract.tcl``) on R20's
``5_3_fillcell.odb`` (the flow's timer, slow and fast corners)::

  ECO 5_3_fillcell slow  max worst    -28.7 ps  total     -173.7 ps
  ECO 5_3_fillcell fast  min worst      5.5 ps  total        0.0 ps
  ECO 5_3_fillcell: 118 pins over the slew limit
  ECO 5_3_fillcell: 11 register clock pins over 60 ps at the slow corner, worst 117.7 ps

The edits
---------

* Clock: six buffer-driven entry leaves over 60 ps at the slow corner (2 or
  4 registers, 15 to 27 um wide, 64.1 to 117.7 ps) split in two by location.
* Data: ``repair_design`` at 30% under the limits found 188 nets, inserted
  163 buffers in 177 nets and resized 17 cells, and left 61 pins over.
* Data, new in ``62da78e``: the nets still over were split in two by
  location where one buffer drives them: six nets, three read-select and
  decode nets behind placement buffers, two scan-enable branches and one
  more behind a BUFx24.
* 409 nets changed, 234 lost their wires.

Pre-route check of ``62da78e`` on R19's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On R19's ``5_3_fillcell.odb`` (same edits up to ``repair_design``), a copy
of the stage stopped before the detailed route listed the 49 pins that
``repair_design`` left: five nets, whose drivers read 24 to 187 ps and
whose far pins read up to 577 ps, the wire's part. ``repair_design``
buffers by the Steiner estimate, which for these nets reads far below
their routed length, so it does not see them. The first form of the split
found no instance for the clock gates' ``SE`` pins, whose names the report
prints without the database's escapes on brackets; the committed form tries
the escaped name too, and split all five nets.

The detailed route
------------------

The route stopped on a pin without access point in its first pass::

  [ERROR DRT-1231] Pin u_regfile/g_tile\[2\].g_row\[1\].g_column\[3\].value\[1\]$_DFF_P_/SE does not have access point

* ``62da78e`` destroyed that pin's net (``net12544``) and called
  ``detailed_route`` again in the same session. That route stalled:
  25,788, 13,247, 12,444 and 11,373 violations after its first four passes,
  then 11,192 from the tenth pass on, with later passes taking no time;
  shorts and end-of-line spacing on every layer from M2 to M7. The stage
  failed on 11,192 router violations. R19's third trial, whose retry was in
  the same session too, had gone from 1,728 violations before the stop to
  5,657 in the retry's second pass.
* ``8658f28`` writes the database just before the detailed route and, on
  DRT-1231, routes it again in a new session (``flow/eco_route.tcl``, from
  the make recipe, at most three times). That route converged: 14,595,
  2,054, 1,263, 152, 22 and 11 violations, then 0, in 24 minutes at fourteen
  threads and 36.9 GB at its peak. Total wire length went from 693,452 um
  after the main route to 716,682 um.

After the edits
---------------

``runs/scripts/eco_extract.tcl`` on ``5_5_slew.odb``::

  ECO 5_5_slew slow  max worst   -352.8 ps  total   -26035.0 ps
  ECO 5_5_slew slow  min worst   -185.1 ps  total    -1597.2 ps
  ECO 5_5_slew fast  max worst    -68.4 ps  total     -490.5 ps
  ECO 5_5_slew fast  min worst   -105.3 ps  total     -727.1 ps
  ECO 5_5_slew: 748 pins over the slew limit
  ECO 5_5_slew: 6 register clock pins over 60 ps at the slow corner, worst 155.7 ps

Its comparison failed the stage (``slew_pins 748, 118 before``), as it
should, and ``make signoff`` stopped with exit 2.

Why it got worse
----------------

``runs/scripts/data_slew_nets.tcl`` on ``5_5_slew.odb`` with that extraction
put the 748 pins on 74 nets. 54 of the nets, with 620 of the pins, are
driven by buffers that the ECO's own ``repair_design`` inserted
(``wire21410`` to ``wire21546`` and ``load_slew21436`` to
``load_slew21572``); three more are the clock gates' outputs ahead of split
leaves (9 pins). The worst are BUFx3 to BUFx6f with 12 to 24 loads, routed
370 to 450 um for 65 to 80 um of half-perimeter:

==========================  =====  =======  ==========  ======  =====  =====
net                         pins   worst    driver      fanout  route  HPWL
==========================  =====  =======  ==========  ======  =====  =====
``u_regfile/net21477``      17     1117.9   BUFx3       17      452    77
``u_regfile/net21500``      19     1110.5   BUFx4f      20      422    76
``u_regfile/net21494``      16     1057.2   BUFx4f      20      400    76
``u_regfile/net21447``      21     1045.7   BUFx6f      24      373    65
``u_regfile/net21455``      19     1013.6   BUFx4f      20      447    80
==========================  =====  =======  ==========  ======  =====  =====

(worst slew in ps at the slow corner; route and HPWL in um). R19's worst
read-select net was routed 320 um for 77 um: the incremental route took the
new nets round the packed register file further still.

The worst setup path at the slow corner (``report_checks`` on the same
database and extraction) runs from ``u_inverse/u_row_idct/out_tag[3]``
through ``u_regfile/load_slew21448`` (BUFx6f, fanout 24, 86.4 fF) into an
AO222 that takes 549 ps. The worst hold path ends at a register behind a
split clock leaf: its clock gate, an ICGx1, now drives the leaf buffer and
its copy over 37.7 fF, with 488.6 ps of slew and 177.7 ps of delay, and the
BUFx12 copy adds 170.7 ps; the capture clock is 345 ps late against the
launch. Splitting a leaf behind a weak gate loads the gate with a second
BUFx12 input and the wire to it, which the split does not size.

What this decides
-----------------

* A routed-database ECO cannot fix the register file's slew while its new
  nets are routed through the same congestion: the nets it makes route
  worse than the nets it replaces. The cause is the register file's
  routing congestion, which the placement density trial of R17 relieved at
  a cost of 31.6 ps of setup.
* The new-session retry after DRT-1231 is kept: it is what let the ECO route
  converge. The in-session retry is gone.
* The slew ECO stays a trial (``make eco-slew-trial``); ``make signoff`` has
  the Vt ECO alone, as in R19.

The Vt ECO on R20's routed database
-----------------------------------

The Vt ECO's script was refactored after R19 (its procedures moved to
``flow/eco_lib.tcl``), and R20 stopped before reaching it. With the slew ECO
out of the chain again (``a80ca92``), ``make eco NUM_CORES=4`` in the same
clone ran it on R20's ``5_3_fillcell.odb``: 13 Vt swaps, applied to the
routed database in a session of their own, took the extracted setup at the
slow corner from -28.7 ps to +0.5 ps; hold stayed +30.3 ps at the slow
corner and +5.5 ps at the fast one. These are the flow's figures, not
sign-off's.

R20 to sign-off without the slew ECO
------------------------------------

``make signoff NUM_CORES=14`` (without ``--record``) then continued in the
same clone at ``a80ca92`` from that Vt ECO database: fill, final report,
views, ``signoff run`` and the own checks with their bad cases. Sign-off:
SIGNOFF OPEN, 26 checks passed, open on ``clocks`` and ``electrical`` only,
the two pending rows:

=====================  ====================  ====================
figure                 R19 (``8075eae``)     R20 (``a80ca92``)
=====================  ====================  ====================
setup at SS            +3.9 ps               +0.47 ps
hold at FF             +9.0 ps               +6.4 ps
clock slew at TT       81.08 ps, 5 pins      110.47 ps, 7 pins
data slew at SS        660.6 ps, 106 pins    654.5 ps, 105 pins
port skew              32.3 ps               32.6 ps
power at TT            80.96 mW              80.96 mW
IR drop                1.69%                 1.69%
=====================  ====================  ====================

The target exited 0: every own check passed (SLVT 16.2%, hold buffers
3.77%, utilization 60.1%, macro clock balance, register-file reads and
writes, scan shift through the 8 chains), every view check passed, and
every bad case failed as it should.

R20's sign-off figures equal R18's (setup +0.47 ps, hold +6.4 ps, clock slew
110.47 ps on 7 pins, data slew 654.5 ps on 105 pins) to the figures
printed: its detailed route came out as R18's, not R19's, from the same
global route. The flow of ``a80ca92`` (the refactored Vt ECO) therefore ran
through sign-off once; R19 stays the best routed database and the record
of ``runs/signoff.csv``.

Not done
--------

No sign-off ran on the slew ECO's database. The clock split behind clock
gates was not changed to size the gate. No further trial of the slew ECO
was run.

Settings removed from the flow
------------------------------

The slew ECO stayed a trial after R20 and was taken out of the flow after
R24, with everything that only it used: ``flow/eco_slew.tcl``, the rule for
``5_5_slew.odb`` with its figures ``ECO_SLEW_MARGIN`` (30%) and
``ECO_CLOCK_SLEW_PS`` (60 ps), ``make eco-slew-trial`` and ``make
eco-extract-bad``, the new-session route after DRT-1231
(``flow/eco_route.tcl`` and its make macro) and the placement, route and fill
procedures of ``flow/eco_lib.tcl``. Commit ``a0cb1a8`` still has them. The
extraction and judgement that gave this record's figures is kept as
``runs/scripts/eco_extract.tcl``. It still reads ``flow/eco_lib.tcl`` and now
takes ``ECO_CLOCK_SLEW_PS`` on the command line.
