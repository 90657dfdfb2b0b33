R16: entry gates split in four
==============================

R16 takes R15's synthesis and placement (RTL of ``6f8981a``, 90,579 cells,
the same files that ``3c19012`` gives, since nothing between the two
commits is read before the tree) through the rest of the flow with the
entry gates split (``GATE_SPLIT = 4``) and the two leaf buffers under each
copy removed after the tree. ``make signoff SIGNOFF_ARGS=--record`` ran in
a clean clone of ``3c19012`` with R15's results up to ``3_place.odb``
copied in, at eight threads.

Its first detailed route was killed by the kernel for memory (32.3 GB for
the router, beside a CI run and R15's sign-off). The clone was then
fast-forwarded to ``b33178a`` (Vt-only ECO, view scripts, ECO and sign-off
targets; nothing that the tree or routing reads) and ``make signoff``
started again from ``5_1_grt.odb``. Once the GDS was written, the views and
``signoff run signoff/dalea_ifs.toml --record`` were run side by side
(``make -o eco views``), and then the own checks, the view checks, the chip
grid check and all their bad cases, which are the commands that ``make
signoff`` runs one after the other.

Stages
------

==========================================  ==========  ==========
stage                                       R15         R16
==========================================  ==========  ==========
entry gates and copies                      128         512
clock buffers under the entry gates         384         512
register clock pins over 35 ps (SS, place)  804         16
hold buffers after the tree                 5,697       3,175
setup / hold after the tree's repair        -2.9 / +13.8  +1.6 / +13.8
setup before repair at global route         -44.8       -93.4
setup at the end of repair (margin 25)      -21.4       +25.2
hold buffers at global route                1,091       494
stage's last report, setup (FLW-0009)       -23.3       +22.2
stage's last report, hold                   -19.6       +12.0
gcells in the congestion report, overflow   21, 23      22, 27
detailed route                              58 min      63 min
ECO, setup at SS before / after             -64.6 / n/a  -20.8 / -6.2
ECO, hold at FF                             -15.7       +7.0
==========================================  ==========  ==========

The repair at global route now ends with its margins met, and the last
incremental route keeps them. Detailed routing converged in the same ten
passes as R15 (40,531 violations after the first, 0 after the last). The
ECO read -20.8 ps setup at SS and +7.0 ps hold at FF from its own
extraction and swapped seven cells to SLVT, which left one endpoint at
-6.2 ps::

  u_forward/w1_row[0]$_DFF_P_ (SDFHx2, SL)  -> INVx3, fanout 14
    -> NOR2x2 -> AND2x4 -> BUFx12 -> BUFx5 (fanout 16, 54.6 fF)
    -> AO222x2 of g_tile[2].g_row[0].g_column[3].value[6]      -6.2 ps

Every cell on it is already SLVT. The AO222 stage takes 311.9 ps, nearly
all of it the wire of the BUFx5's 54.6 fF net, a W1 row-hit decode net that
crosses the register file.

Entry clocks
------------

After routing, 46 register clock pins are over 60 ps at SS (121 over
45 ps), all behind entry gate copies whose four registers stand far apart,
with up to 151.9 ps on the root-buffer net of
``g_tile[4].g_row[1].g_column[3]``, copy 2. The split bisects by location,
so a group of four can still take registers from opposite sides of the
register file. A group wider than a limit needs a leaf buffer of its own,
or more copies.

Sign-off
--------

``SIGNOFF FAIL``, 21 checks passed; ``slack``, ``electrical``,
``routing``, ``drc`` and ``lvs`` failed, and ``clocks`` is open on its
pending row::

  fail setup/func/SS: -0.00617 ns, u_forward/w1_row[0]$_DFF_P_/QN to
    u_regfile/g_tile[2].g_row[0].g_column[3].value[6]$_DFF_P_/D; 1 of 28913 endpoints miss
  fail slew/func/SS: 263 pins over; worst u_regfile/g_tile[3].g_row[0].g_column[1].value[15]$_DFF_P_/SI
    0.5402 ns (at most 0.32)
  fail slew/func/TT: 214.18 ps (at most 60), u_regfile/g_tile[3].g_row[0].g_column[2].value[5]$_DFF_P_/CLK;
    28 of 13843 pins over
  fail rules/Corner_Spacing/M3: 7856 in build/signoff/dalea_ifs/routing/violations.txt
  fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS
  note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

==============================  ===================  ===================
class                           R15                  R16
==============================  ===================  ===================
setup at SS                     -64.6 ps, 55 ends    -6.2 ps, 1 end
hold at FF / TT / SS            -15.7 / -1.4 / +8.8  +7.0 / +16.2 / +28.6
data slew at SS                 765.9 ps, 167 pins   540.2 ps, 263 pins
clock slew at TT                243.1 ps, 495 pins   214.2 ps, 28 pins
port skew at SS                 46.4 ps, 1 over      19.2 ps, 0 over
routing, DRC, LVS               clean                fail (ECO database)
power at TT                     78.0 mW              79.95 mW
cells routed                    99,255               100,546
==============================  ===================  ===================

Every hold check passes, and the clock slew misses fell from 495 pins to 28.
Setup misses on one path by 6.2 ps.

The routing, DRC and LVS failures are not the router's: detailed route
ended at 0 violations, and R15's database, signed off without an ECO, was
clean in all three. The ECO (Vt swaps) wrote its database after
``extract_parasitics``, which drops the wire patches that detailed route
adds, so 35,895 router markers (corner spacing on M2 to M7, end-of-line
keep-outs), 23,302 judged DRC markers and 13 missing GDS wires came from
the lost patches. Since ``f85e0d5`` the swaps are applied in a session of
their own on the routed database (``flow/eco_apply.tcl``) and the routing
modes write their database before extracting.

The project's checks: SLVT 13.7% of 100,546 cells, hold buffers 3.74% of
cell area, utilization 59.7%, macro clocks -27.5 ps at worst, scan shift
through 13,843 registers in eight chains, every read port met (worst R2
+83.4 ps setup at SS), all pass; ``check-regfile`` fails on the write path
above (-6.2 ps at SS, hold +9.1 ps at FF). ``make check-views`` passes on
R16's views: every port of both models lies within 2.98 ps of the routed
block at SS and 1.58 ps at FF (largest at ``scan_in[7]``), and every mode SDC
within 0.00 ps. ``make chip-grid-check`` passes, and every bad case of the
own checks, the view checks and the chip grid check fails as it should.
The views were written from the ECO database, so their GDS carries the lost
patches.

Corrected ECO (R16e)
--------------------

R16's ``5_3_fillcell.odb`` was taken through ``make gds`` in a clone of
``f85e0d5`` (the ECO chose the same seven swaps and ``flow/eco_apply.tcl``
made them on the routed database), and ``signoff run --only
routing,drc,lvs,slack,electrical,clocks`` was run on the result. The views
and the other checks were not run again.

==============  ==================  ==================
check           R16                 R16e
==============  ==================  ==================
routing         fail, 35,895        pass
drc             fail, 23,302        pass
lvs             fail, 13 wires      pass
setup at SS     -6.2 ps, 1 end      -6.2 ps, 1 end
data slew, SS   540.2 ps, 263 pins  540.2 ps, 263 pins
clock slew, TT  214.2 ps, 28 pins   214.2 ps, 28 pins
==============  ==================  ==================

With the patches kept, the layout is clean, and what remains are the setup
path, the data slew and the clock slew above.
