DRC with the kit's extra rules
==============================

The release configuration runs the kit's DRC deck with its main rules only (``[decks]
extra_rules = false``), which the sign-off command allows over 10,000 cells, because the extra
rules take about an hour on this core on one thread. Review finding F4 asked for them once on
each revision's final GDS. ``make drc-extra-tcr`` (and ``drc-extra-tcr_eco``) runs the DRC check
alone from a copy of the level's configuration with ``extra_rules = true``.

Base, run drc-extra-base, on the GDS of run f1-reclose, whose final DEF equals that of run
release-1.0::

    PASS  drc          3 of 3 items passed, 1337 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist,
                  RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules, against 590 with the main rules alone, and found no marker.

Revised design, run drc-extra-tcr_eco, on the GDS of the working build whose final DEF equals
that of run release-1.0::

    PASS  drc          3 of 3 items passed, 1296 s

Again 862 rules and no marker. The release run's GDS files differ from the checked ones only in
their time stamps, since the final DEFs are equal.

The density rules were not run on either revision. They judge metal and active coverage over a
filled chip, and the block carries no metal fill of its own: the chip's fill covers it.
