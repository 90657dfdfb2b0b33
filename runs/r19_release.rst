R19 release run
===============

``signoff run signoff/dalea_ifs.toml --release -j 8 --out
build/signoff/release`` on R19's build (clean clone of ``8075eae``, the same
files that ``make signoff`` judged: ``6_final.odb``, ``6_final.gds``,
``1_2_yosys.v``), run after R19's own checks had ended, from 22:12 to 22:34.
The verdict, as it came::

  FAIL  electrical   10 of 19 items passed, 423 s
  FAIL  clocks       12 of 15 items passed, 808 s
  SIGNOFF FAIL dalea_ifs (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars the pending rows do not hold, so ``electrical`` and
``clocks`` fail where R19's recorded run read them open. The failing items
are the two open classes of the README: data slew at 660.6 ps against
320 ps at SS on 106 register-file pins (71 at TT, 82 at FF), and clock slew
at 81.08 ps against 60 ps at TT on 5 register clock pins. Every other check
passed, with the same figures as R19's recorded run (``r19_closing``);
``record`` passes here because the run writes no record. ``lock`` is not
applicable in the clean clone, where the tool found nothing to compare the
locked limits with (so also in R18's runs).

Release 1.0 is therefore made from a database that is not signed off, as
the README's release section states.
