Extra DRC rules
===============

The kit's extra DRC rules have now passed on the release layout. The sign-off leaves them out of a release of over
10,000 cells and of the main configuration, so they run from ``signoff/incheon_qtr_extra_rules.toml``, which holds only
the layout's files and ``patience = 4``. The sign-off runs them over the whole die with one core for each rule group and
no tiles. Two earlier runs had met the command's 180-minute time-out: the release layout's first run (``-j 2``, one
process for the whole deck) and the run on the layout of ``98a5d54`` (``-j 4``, six groups, of which groups 0 and 4
did not finish).

Sign-off run
------------

``signoff run signoff/incheon_qtr_extra_rules.toml --only drc -j 4 --out build/signoff/extra_rules``, from a checkout
of ``8ad37ef`` on the build of ``e5ac57e`` (the release layout)::

    PASS  drc          3 of 3 items passed, 13144 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL incheon_qtr_extra_rules (not signed off): 1 passed; not run: lock, design, ...

The verdict is partial only because ``--only drc`` leaves the other checks out, which the main configuration passes on
the same layout.

.. list-table::
   :header-rows: 1

   * - Run of the deck
     - Rules
     - Time
     - Markers
   * - main deck: wells, front end, back end (the last two in tiles)
     - every main rule
     - 10 to 16 min each
     - 0
   * - extra group 0
     - 194 rules not in the groups below
     - 9,015 s
     - 0
   * - extra groups 1, 2 and 3
     - LU.a, LU.d, LU.d1
     - 20, 22 and 19 min
     - 0
   * - extra group 4
     - LU.c, LU.c1
     - 12,785 s
     - 0
   * - extra group 5
     - metal, via and slot rules
     - 11 min
     - 0

Why it takes so long
--------------------

The deck's run time grows much faster than the area. While the run went on we timed the two long group decks on
windows cut from the release GDS, as a diagnosis and not as a check: a sixteenth of the die took 54 s (group 0) and
32 s (group 4), and a quarter took 1,237 s and 1,268 s. KLayout's profile of the small window puts most of group 0's
time in the enclosure rules and most of group 4's in the stepwise growth of each tie inside its well
(``ext_enlarge_inside``). Both run flat over merged well and substrate regions that span the die. The whole die took
2.5 h and 3.6 h, less than the quarter windows suggested, so a next run can expect about four hours at ``-j 4``, with
the configuration's patience allowing twelve.

While it ran
------------

The sign-off's run was not expected to finish within the working day, so a check of our own ran the kit's whole deck
(``sg13g2_maximal.drc``, 272 rules) on 24 overlapping tiles of 370 x 370 um, each with 50 um of layout around it, and
counted a marker only in the tile that held its centre (commit ``c0ec754``). On the release layout it found no marker
in 48 minutes at 8 jobs. Its tiles' reports held 48,256 markers, every one within 0.84 um of a window's cut edge. Once
the sign-off's run had passed, the check was withdrawn (``fb4c82a``), since it repeats the kit's deck, which the
sign-off runs itself.
