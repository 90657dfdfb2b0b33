R26: hold buffers after the tree
================================

Release 1.0 (R24, R25) ends with 7,840 hold buffers, 6,929 of them from the
repair after the tree. The run records had R16 at 3,175 after the tree and
R17b and every run since at about 6,900, with no cause named. This record
reads both tree stages again, sorts the hold buffers by the paths they
serve, and tries two changes on R25's placement.

Trials on the tree stage run ``make orfs-do-cts`` at four threads in a
clone with R25's results up to placement copied in. R25 is release 1.0's
build (``r25_release``), whose tree stage gave R24's figures. R16t is ``make cts`` in a clean clone of ``3c19012``, R16's
commit, at eight threads as R16 ran. Hold buffers are counted in each
``4_cts.odb`` (instances named ``holdN``, as ``make check-hold-buffers``
counts them). The census is ``runs/scripts/hold_census.tcl``.

R16 had as many
---------------

R16t repeats R16's tree stage to the figure: the repair's message reads
``Inserted 3175 hold buffers``, setup +1.6 ps and hold +13.8 ps, as R16's
log did. Its database holds 6,572 hold buffers. The repair's own buffer
column falls from 3,365 to 293 between two report lines at iteration 2,500
to 2,840 while its area column keeps rising, and it had spent those
iterations on one scan input it could not mend
(``u_interp/g_hpass_read[1].read_q[0]$_DFF_P_/SI``, -57.6 ps). The counter
was reset there, and the message gives only what came after. R16's 3,175 is
therefore a printed figure, and its tree held 6,572 hold buffers, 5% fewer
than R25's 6,929.

The two settings that changed between R16 and R17b do not move the count
much on their own:

=========================================  =====  =========  ========  ========
tree stage on R25's placement              hold   hold area  setup ps  hold ps
                                           cells  um2
=========================================  =====  =========  ========  ========
R25 (``SETUP_SLACK_MARGIN`` 40, span 45)   6,929  505.1      +19.6     +12.8
R26a: setup margin 25 as in R16            6,977  508.6      -10.5     +13.8
R26b: no span bound as in R16              6,599  481.1      +1.9      +10.4
R16t (``3c19012``, its own placement)      6,572  479.1      +1.6      +13.8
=========================================  =====  =========  ========  ========

Where they go
-------------

The census follows each chain of hold buffers to the pins it ends on and
sorts the buffers by the kind of endpoint. On R25's tree:

==============================================  =======
endpoint                                        buffers
==============================================  =======
scan input of the next flop in a chain          3,397
scan input and a functional load together       642
register output before its Q inverter           971
register data input behind logic                716
other logic inputs                              519
input port paths                                427
SRAM and register-file write inputs             257
==============================================  =======

Every SDFH has only QN, so a register's functional output passes an
inverter, and a hold buffer at that inverter serves a register-to-register
path. Scan hops take 4,039 of the 6,929 buffers. Of the 13,843 hops, 8,043
stay inside one clock leaf and 479 of them needed a buffer. The other 5,770
cross to another leaf, and 2,533 of those needed 3,387 buffers. A typical
crossing at FF (``u_inverse/recon_data[2]`` to ``u_inverse/square[3][9]``)
launches from one clock gate's leaf at 211.1 ps and captures on another
gate's leaf at 239.9 ps. After 22.2 ps of reconvergence credit, 8 ps of
uncertainty and 4.9 ps of hold time, the 26 ps clock-to-QN of the launching
flop leaves +6.6 ps, under the 15 ps repair margin, and two BUFx2 took the
path to +29.3 ps. The chains were stitched after global placement by
location and clock gate, before the tree built its leaves, so nothing kept
a chain inside a leaf.

Changes
-------

* ``SCAN_ORDER_BY_LEAF`` (``flow/post_cts.tcl``): after the tree, each chain
  keeps its flops, and they are regrouped leaf by leaf in the order in which
  the chain first reaches each leaf. A hop that design repair had buffered
  is followed through its buffers, and the buffers left driving nothing are
  removed (24 on R25). The chain list is written again as
  ``4_scan_chains.txt``, which the views and the scan check read.
* ``HOLD_DELAY_CELLS`` (``flow/post_cts.tcl``, ``flow/route_rules.tcl``):
  hold repair may use the kit's HB delay cells, which the platform's
  dont-use list bars with the other fractional-drive cells. One HB cell
  gives the delay of several buffers. Where the setup margin leaves less
  room than a delay cell, the endpoint stays under the hold margin, so the
  tree stage repairs hold once more with buffers alone.

=========================================  =====  =========  ========  ========
tree stage on R25's placement              hold   hold area  setup ps  hold ps
                                           cells  um2
=========================================  =====  =========  ========  ========
R25                                        6,929  505.1      +19.6     +12.8
R26c: leaf order                           5,466  398.5      +19.6     +12.8
R26d: leaf order, delay cells              2,891  n/a        +19.4     -8.9
R26e: leaf order, delay cells, buffers     3,041  305.9      +15.0     +12.8
after
=========================================  =====  =========  ========  ========

The leaf order took the hops between leaves from 5,770 to 2,568, and the
scan hops' buffers from 4,039 to 2,301 (R26c). With delay cells the repair
stopped at -8.3 ps on ``u_intake/ref_write_data[8]``, where no delay cell
fitted within the setup margin (R26d). The finishing repair with buffers
added 150 and met the margin as R25 does (R26e, 2,889 of the 3,041 cells
are HB). In R25, R26c and R26e the repair ends a few picoseconds under its
margin on a ``ref_`` input register of ``u_intake`` (``ref_word_valid``,
``ref_write_data[3]``), whose port path the setup margin bounds.

Global route
------------

R26e's tree was taken through the global-route stage (``make orfs-do-grt``,
four threads, ``SCAN_ORDER_BY_LEAF=1 HOLD_DELAY_CELLS=1``), with the delay
cells free there too. The stage's own reports against R25's:

=====================================  =================  ==================
global-route stage report (estimate)   R25                R26e
=====================================  =================  ==================
hold cells added by the stage         911                675
hold cells at the stage's end          7,840 (571.6 um2)  3,716 (354.2 um2,
                                                          2,832 HB)
before the hook: slew pins, setup,     73, +18.2 ps,      33, +11.9 ps,
hold                                   +8.4 ps            +9.8 ps
after pass 2: slew pins, setup, hold   0 after pass 3,    1, +7.0 ps, +10.1 ps
                                       +13.0, +15.0 ps
after pass 3 and the clock leaf        0, +12.3 ps,       46, -16.5 ps,
round                                  +14.9 ps           +15.0 ps
stage minutes                          58.2 (14 threads)  63.8 (4 threads)
=====================================  =================  ==================

The hold cells stay under 4,000 through the stage. The third pass ended
worse than R25's, though. Its new route read 6 pins over the slew limit and
setup +15.1 ps, and after its repair and incremental route 46 pins over the
limit and setup -16.5 ps, the pattern of the incremental routes detouring
round the register file that R21 and R22 recorded. The changes are
therefore left off (``SCAN_ORDER_BY_LEAF = 0``, ``HOLD_DELAY_CELLS = 0``),
and no whole run has been made with them. The next step is the order of the
global-route passes with the smaller hold repair, judged at this stage
before a whole run.

Clock network power
-------------------

``runs/scripts/clock_power.tcl`` sorts the clock network of R25's final
database by part and sums the timer's power of each part on sign-off's
workload activity and TT parasitics, in the session of ``make power-corner
POWER_CORNER=TT`` (which gives sign-off's groups within 0.1%). The cells are
those reached from ``clk`` through buffers, inverters and clock gates.

==================================  =====  ========  =========  =========
part                                cells  internal  switching  total mW
==================================  =====  ========  =========  =========
root and trunk buffers              588    2.757     2.547      5.305
leaf buffers                        1,235  2.723     2.196      4.924
buffers under the entry gates       677    0.355     0.222      0.581
entry gates and their copies        651    0.393     0.031      0.426
other clock gates                   133    0.090     0.017      0.107
macro clock buffers                 7      0.048     0.148      0.196
global-route clock repeaters        5      0.003     0.001      0.003
clock network                       3,296  6.367     5.161      11.543
==================================  =====  ========  =========  =========

The walk accounts for 11.54 mW of the 12.46 mW that sign-off's clock group
reads. No other cell drives a net marked as a clock in the database, so the
other 0.92 mW is not in a cell that the walk missed, and it was not
attributed. Switching power
includes the flops' and macros' clock pin load. The registers' own internal
power is 8.09 mW on the workload and 5.47 mW with their data, scan and
output pins held still, so about 5.5 mW of the sequential group is the
clock pin's.

The register-file entry gates and their copies (``GATE_SPLIT`` = 4), with
the buffers under them, take about 1.0 mW, because an entry's gate opens
only on its writes. The ungated tree, trunk and leaves, takes 10.2 mW, and
that is where clock power can be recovered.

SLVT recovery trial
-------------------

``runs/scripts/slvt_recovery_trial.tcl`` swaps SLVT logic cells of R25's
final database back to LVT, largest slack first, and keeps a swap only where
the setup slack through the cell's outputs stays above 20 ps at both
corners on the routed parasitics. Registers and every cell that drives a
clock net are left alone. It swapped 15,175 of 16,148 cells and ended at
-482.1 ps setup, so the check after each swap did not see what the swap did
to other paths. The cause was not found in this run, and no SLVT recovery
is in the flow.

R26f took R26e's tree through the global-route stage again at six threads
with ``HOLD_DELAY_CELLS=0``, so that only the tree's repair had used delay
cells. Every hook report came out as R26e's (46 pins over the slew limit and
setup -16.5 ps after the last pass), and its database holds the same 3,716
hold cells with the same 2,832 HB cells. The global-route stage added no
delay cell in either run, so the setting's line in ``flow/route_rules.tcl``
has no effect there, and the slew misses of the last pass do not come from
delay cells inserted at global route.
