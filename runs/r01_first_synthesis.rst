R01 first synthesis and the lane count
======================================

The whole design was synthesized with the project's flow settings
(``flow/config.mk``: hierarchical Yosys with read_slang, ``-noabc`` with an
empty adder map, LVT first with SLVT allowed, the SS corner) at both lane
counts, from commit ``c8c6a61``. The counts are the top-level cell count of
``synth_stat.txt``, macros included, before scan replacement and placement.

=====  ======  ==============  ==========================================
LANES  cells   area (um2)      notes
=====  ======  ==============  ==========================================
4      106,500 15,862          12,795 flops; 2,064 um2 of it is the seven
                               macros
2      93,336  14,279          the filter lanes halve, all else is equal
=====  ======  ==============  ==========================================

Per unit at 4 lanes (cells, submodules included): forward 14,411, intake
6,823, interpolator 13,548 plus the filter lanes, inverse 10,329, rate and
select 8,282, register file 12,791.

Both counts are well above the specification's estimate of 50,000. The
estimate's own table had 9,500 flops against the 12,795 found here, and the
gate-level adders of the ``-noabc`` map add cells. The rule is to take the lane
count whose count lies nearest 50,000, so ``LANES`` is set to 2. The
throughput goal then is 308 cycles a block (616 lane-cycles), which is 4K30
for one unit.

Not done here: no count with ABC's own mapping, and no cell count after
placement repair (see R02).
