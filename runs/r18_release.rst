R18 release run
===============

``signoff run signoff/dalea_ifs.toml --release -j 4 --out
build/signoff/release`` on R18's build (clean clone of ``4990ecf``, the
same files that ``make signoff`` signed: ``6_final.odb``, ``6_final.gds``,
``1_2_yosys.v``), started beside the end of R18's own checks. It ran about
66 minutes. The verdict, as it came::

  FAIL  electrical   10 of 19 items passed, 1987 s
  FAIL  clocks       12 of 15 items passed, 3271 s
  SIGNOFF FAIL dalea_ifs (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars the pending clock-slew row does not hold, so
``clocks`` fails where R18's recorded run read it open. The failing items
are the two open classes of the README: data slew at 654.5 ps against
320 ps at SS on 105 register-file pins (83 at TT, 95 at FF), and clock slew
at 110.47 ps against 60 ps at TT on 7 register clock pins. Every other
check passed, with the same figures as R18's recorded run
(``r18_closing``).

Release 1.0 is therefore made from a database that is not signed off, as
the README's release section states.
