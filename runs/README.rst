Runs
====

One row per run that decided something. Figures are from the run's own reports. Records of single runs are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, three to five lanes
     - ``eefa648``
     - synthesis
     - -1.04 (estimate)
     - 
     - 
     - 
     - 
     - 1,435,527 with RAMs
     - ``first_synthesis.rst``
   * - trial placement, 2,160 x 1,440 um
     - ``fb89085``
     - placement
     - +0.60
     - 0
     - -0.50 (no tree)
     - 0.097
     - 
     - 1,027,000 cells
     - 
   * - trial placement, 2,250 x 1,500 um
     - ``fb89085``
     - placement
     - -0.14
     - -0.69
     - -0.44 (no tree)
     - 0.098
     - 
     - 1,036,291 cells
     - ``reset_recovery.rst``
   * - first routed layout, whole sign-off
     - ``eefa648``
     - sign-off
     - -0.645
     - -1.03
     - +0.05
     - 16 tracks
     - 0 (main decks)
     - 
     - ``signoff_first_layout.rst``
   * - clock tree and congestion trials
     - ``eefa648``
     - global route
     - +0.06 to +1.12
     - 0
     - 
     - 3 to 1,429 tracks
     - 
     - 
     - ``clock_tree_depth.rst``, ``global_route_congestion.rst``
   * - final trial layout, 2,250 x 1,500 um, sign-off in parts
     - ``e6a5b4c``
     - sign-off
     - +0.511
     - 0
     - +0.076
     - 14 tracks
     - not run
     - 1,052,118 cells
     - ``signoff_final_layout.rst``
   * - frozen outline, 2,220 x 1,480 um, whole sign-off
     - ``adb954b``
     - sign-off
     - -0.425
     - -0.425
     - +0.059
     - 
     - 0
     - 1,047,696 cells
     - ``signoff_whole.rst``
   * - two-cycle register read, whole sign-off
     - ``546f055``
     - sign-off
     - +0.478
     - 0
     - +0.061
     - 7 tracks
     - 0
     - 1,052,400 cells
     - ``signoff_pass.rst``
   * - 30% capacitance margin, whole sign-off (PASS)
     - ``98a5d54``
     - sign-off
     - +0.379
     - 0
     - +0.068
     - 7 tracks
     - 0
     - 1,052,675 cells
     - ``signoff_pass.rst``
   * - shared units in the free corner (not adopted)
     - ``5c39eec``
     - global route
     - +1.06
     - 0
     - 
     - 6 tracks
     - 
     - 
     - ``free_corner_trial.rst``
   * - 640 spare cells and the ECO stage, sign-off in parts
     - ``87624d7``
     - sign-off
     - +0.168
     - 0
     - +0.060
     - 8 tracks
     - 0
     - 1,067,738 cells
     - ``spare_cells_eco.rst``
   * - release 1.0, clean checkout, ``make signoff`` (record check failed)
     - ``ad5a15f``
     - sign-off
     - +0.168
     - 0
     - +0.060
     - 8 tracks
     - 0
     - 1,067,747 cells
     - ``release_1_0.rst``
   * - release 1.0, clean checkout, ``make signoff``
     - ``e5ac57e``
     - sign-off
     - +0.168
     - 0
     - +0.060
     - 8 tracks
     - 0
     - 1,067,747 cells
     - ``release_1_0.rst``
   * - release 1.0 under the release bars (``--release``)
     - ``8ad37ef``
     - sign-off
     - +0.168
     - 0
     - +0.060
     - 8 tracks
     - 0
     - 1,067,747 cells
     - ``release_1_0.rst``
   * - kit's extra DRC rules on the release layout (time-out)
     - ``ad5a15f``
     - DRC
     - 
     - 
     - 
     - 
     - main decks 0, extra rules not finished
     - 
     - ``release_1_0.rst``
   * - kit's extra DRC rules on the release layout, ``patience = 4``
     - ``8ad37ef``
     - DRC
     - 
     - 
     - 
     - 
     - 0, main decks and every extra rule group
     - 
     - ``extra_drc_rules.rst``
   * - our extra DRC rules in 24 tiles, while the sign-off's run went on (withdrawn later)
     - ``c0ec754``
     - DRC
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``extra_drc_rules.rst``
   * - release 1.0 layout rebuilt, clean checkout, ``make signoff``
     - ``fccf3ad``
     - sign-off
     - +0.168
     - 0
     - +0.060
     - 8 tracks
     - 0
     - 1,067,747 cells
     - ``release_1_0.rst``
   * - bench with the front-end valid register's reset lost (ten runs pass)
     - ``8ad37ef``
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``frontend_valid_mutant.rst``
   * - metal-only ECO, two spare inverters, sign-off in parts (goals failed: tie cells left open)
     - ``145b011``
     - sign-off
     - +0.168
     - 0
     - +0.060
     - 
     - 0
     - 1,067,747 cells
     - ``metal_only_eco.rst``
   * - metal-only ECO, two spare inverters, sign-off in parts
     - ``e7b8758``
     - sign-off
     - +0.168
     - 0
     - +0.060
     - 
     - 0
     - 1,067,747 cells
     - ``metal_only_eco.rst``
   * - metal-only ECO, whole sign-off and own checks (``make signoff-metal-eco-whole``)
     - ``ba84a02``
     - sign-off
     - +0.168
     - 0
     - +0.060
     - 
     - 0
     - 1,067,747 cells
     - ``metal_only_eco.rst``
   * - metal-only ECO, the kit's extra DRC rules (``--only drc -j 4``), clean-checkout build of ``b4ec26e``
     - ``b9a99b9``
     - DRC
     - 
     - 
     - 
     - 
     - 0, main decks and every extra rule group
     - 
     - ``metal_only_eco.rst``
   * - four-lane derivative on the RTL: bench, coverage and mutants, own reset and loop latency checks
     - ``0eb50e6``
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``four_lane_function.rst``
   * - four-lane sky130 reference, whole sign-off (open on its pending rows)
     - ``f70f8dd``
     - synthesis
     - -1.29 (estimate)
     - 
     - 
     - 
     - 
     - 2,451,483 with RAMs
     - ``four_lane_reference.rst``
   * - four-lane clock tree trial, first placement, 478 um cross
     - ``67f923e``
     - routed, parasitics extracted
     - +0.822 (ECO stage)
     - 0
     - +0.030 (ECO stage)
     - 6 tracks
     - 0 (router)
     - 2,174,376 with RAMs
     - ``four_lane_clock_trial.rst``
   * - four-lane clock tree trial, cross held at 250 um (kept)
     - ``1c26e94``
     - routed, parasitics extracted
     - +0.441 (ECO stage)
     - 0
     - +0.039 (ECO stage)
     - 35 tracks
     - 0 (router)
     - 2,185,479 with RAMs
     - ``four_lane_clock_trial.rst``
   * - four-lane derivative, whole sign-off (record check only failed)
     - ``1c26e94``
     - sign-off
     - +0.489
     - 0
     - +0.042
     - 35 tracks
     - 0
     - 1,384,924 cells
     - ``release_1_1.rst``
   * - ``make signoff``, clean checkout, both levels (release 1.1)
     - ``36eb736``
     - sign-off, both levels
     - +0.168 / +0.489
     - 0 / 0
     - +0.060 / +0.042
     - 
     - 0 / 0
     - 1,067,747 / 1,384,924 cells
     - ``release_1_1.rst``
   * - four-lane derivative under the release bars (``--release``)
     - ``36eb736``
     - sign-off
     - +0.489
     - 0
     - +0.042
     - 
     - 0
     - 1,384,924 cells
     - ``release_1_1.rst``
   * - four-lane derivative, the kit's extra DRC rules (``--only drc -j 4``), not finished
     - ``1c26e94``
     - every group but LU.c
     - 
     - 
     - 
     - 
     - 0 in the finished groups
     - 
     - ``release_1_1.rst``
   * - four-lane derivative, the kit's extra DRC rules (``--only drc -j 8``, ``patience = 6``), clean-checkout build
     - ``36eb736``
     - DRC
     - 
     - 
     - 
     - 
     - 0, main decks and every extra rule group
     - 
     - ``release_1_1.rst``
   * - speed grade, first placement at 7.692 ns (estimate, ideal clocks)
     - ``73f8641``
     - placement
     - +0.184
     - 0
     - -0.468 (no tree)
     - 0.098
     - 
     - 
     - ``release_1_2.rst``
   * - speed grade, first layout, ``--only slack,electrical,clocks`` (electrical failed on the scan port nets)
     - ``ad138a4``
     - routed, sign-off timing
     - +0.313
     - 0
     - +0.039
     - 15 tracks
     - 0 (router)
     - 
     - ``release_1_2.rst``
   * - speed grade, whole sign-off with ``--record``
     - ``f6f8909``
     - sign-off
     - +0.311
     - 0
     - +0.054
     - 18 tracks
     - 0
     - 1,383,524 cells
     - ``release_1_2.rst``
   * - ``make signoff``, clean checkout, three levels (release 1.2)
     - ``b4ec26e``
     - sign-off, three levels
     - +0.168 / +0.489 / +0.311
     - 0 / 0 / 0
     - +0.060 / +0.042 / +0.054
     - 
     - 0 / 0 / 0
     - 1,067,747 / 1,384,924 / 1,383,524 cells
     - ``release_1_2.rst``
   * - speed grade under the release bars (``--release -j 4``), clean-checkout build of ``b4ec26e``
     - ``ce23494``
     - sign-off
     - +0.311
     - 0
     - +0.054
     - 
     - 0
     - 1,383,524 cells
     - ``release_1_2.rst``
   * - speed grade, the kit's extra DRC rules (``--only drc -j 4``), not finished
     - ``f6f8909``
     - every group but two
     - 
     - 
     - 
     - 
     - 0 in the main decks and the four finished rule groups
     - 
     - ``release_1_2.rst``
   * - speed grade, the kit's extra DRC rules (``--only drc -j 4``), clean-checkout build of ``b4ec26e``
     - ``ce23494``
     - DRC
     - 
     - 
     - 
     - 
     - 0, main decks and every extra rule group
     - 
     - ``release_1_2.rst``
   * - release 1.3, first layouts of the new RTL, ``--only slack,electrical`` and more (grade: electrical failed on ``scan_mode``)
     - ``a675dc1``
     - routed, sign-off timing
     - +0.041 / +0.070 / +0.293
     - 0 / 0 / 0
     - +0.066 / +0.017 / +0.056
     - 8 / 43 / 15 tracks
     - 0 (router)
     - 
     - ``release_1_3.rst``
   * - release 1.3, three lanes, whole sign-off with ``--record``
     - ``6a62b95``
     - sign-off
     - +0.373
     - 0
     - +0.055
     - 8 tracks
     - 0
     - 1,093,626 cells
     - ``release_1_3.rst``
   * - release 1.3, four lanes, whole sign-off with ``--record``
     - ``6a62b95``
     - sign-off
     - +0.298
     - 0
     - +0.025
     - 43 tracks
     - 0
     - 1,418,531 cells
     - ``release_1_3.rst``
   * - release 1.3, speed grade, whole sign-off with ``--record``
     - ``6a62b95``
     - sign-off
     - +0.310
     - 0
     - +0.051
     - 15 tracks
     - 0
     - 1,423,869 cells
     - ``release_1_3.rst``
   * - release 1.3, three lanes and four lanes, clean checkout, ``make signoff`` commands (grade: the same, +0.310, hold +0.051)
     - ``dd94a0f``
     - sign-off
     - +0.373 / +0.298
     - 0 / 0
     - +0.055 / +0.025
     - 8 / 43 tracks
     - 0 / 0
     - 1,093,626 / 1,418,531 cells
     - ``release_1_3.rst``
   * - release 1.3, the kit's extra DRC rules, three lanes (grade: the same, 0 markers)
     - ``8676192``
     - sign-off, ``--only drc``
     - 
     - 
     - 
     - 
     - 0 markers
     - 
     - ``release_1_3.rst``
