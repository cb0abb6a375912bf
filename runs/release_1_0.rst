Release 1.0
===========

Release 1.0 is commit 7c76292. A clean checkout of it ran ``make signoff SIGNOFF_FLAGS=--record``
(both levels, 30.5 minutes on 8 threads) and then ``make handoff``. The base was built from
synthesis to its GDS, and the revised design from the base's routed database by the ECO
script. The sign-off command gave::

    SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tcr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with, among the items::

    PASS  frozen       6 of 6 items passed                   (tcr_eco)
    PASS  goals        6 of 6 items passed                   (tcr_eco: die area, throughput,
                                                              stalls 0, cells added 73, moved 4)
    PASS  drc          3 of 3 items passed                   (both, main rules)
    PASS  lvs          12 of 12 items passed                 (both)
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 662 of 17980 compare points rest on 20000 random cycles

``runs/signoff.csv`` holds both levels' recorded figures from this run. The base's figures
equal those of run f1-reclose, and both final DEFs equal those of the working builds on which
the extra-rule DRC ran (the GDS files differ only in their time stamps).

Own checks
----------

Every own check passed at both levels, and every fault run failed as it must. The make target
returned 0.

=========================================  =====================  =====================
Check                                      tcr                    tcr_eco
=========================================  =====================  =====================
clock tree, slow: insertion, skew          1.376 ns, 210 ps       1.376 ns, 209 ps
clock tree, worst slew, every corner       109 ps                 110 ps
leaves within 100 um of the arbiter        144, at most 6 sinks   145, at most 8 sinks
outline: die, core, utilization            1,962.24 x 1,307.88,   same, 56.15%
                                           1,939.20 x 1,292.76,
                                           56.13%
pin edges                                  pass                   pass
scan shift, all 8 chains                   5,393 flops, 674-675   5,394 flops, 674-675
four-state, RTL and final netlist          no unknown control     no unknown control
loop delays, timing and carrier            14, 14                 14, 14
sustained run: symbols per kcycle          533.33                 533.33
ring read stalls, sustained run            1,427                  0
own SRAM models, port paths                pass                   pass (back end and
                                                                  whole block)
revised unit runs (arbiter, meet)          --                     pass
=========================================  =====================  =====================

The equivalence proof of the revised routed netlist against the patched RTL (``make
eco-equiv``, scan_en low) was not part of this commit's ``make signoff``. It ran afterwards on
the same revised netlist, EQUIVALENT at both steps (RTL to resynthesized netlist, and that to
the routed one), and joined ``make signoff`` in the next commit. The sign-off command's own
equiv and rtl checks at tcr_eco passed in this run.

Extra DRC rules
---------------

``make drc-extra-tcr`` and ``make drc-extra-tcr_eco`` ran the kit's extra rules (862 rules) on
each revision's final GDS: no marker on either (``drc_extra.rst``). Density rules were not run.

Hand-off
--------

``make handoff`` wrote ``build/handoff/`` (967 MB) with ``manifest.tsv``. Some of its lines::

    eco/eco.tcl                 17223      889b2e2845524c06639a0125184fe8625cc71b79c1849a5cd2cf7fdb4c898cf5
    eco/tcr_pilot_arbiter.patch 1639       ab7263b9129415f31c5ea1b108aa1adf3fabd12db2c184016914a71a3e1b72b1
    tcr/tcr.def                 69423463   b57919d2fff0a38fe39be8abbfe891260801c9701ad0117aac24ae8c10915fe2
    tcr/tcr.gds                 71327164   97c1e758c3c2d221a95fa01affc3df4657e5fc10220badc7ec46843b4af50778
    tcr/tcr.odb                 115908160  329fc56ab3f37de1c28c60a3d8718b5688b20b716720663108d292bdcf5a4e57
    tcr_eco/tcr.def             69466503   866b26e76bfc7717ed2d99ef00cc1c05c6c228351c9a1cc5e5005080c0a72926
    tcr_eco/tcr.gds             71373810   367ea031e63fbc43dfeed4dfe24b7c94597f6f46af4c002080fcf13af624319f
    tcr_eco/tcr.odb             115966193  88224e54f8f4037c85f1302844333699a02b0a4173b92143f30e5da7110c1ba1

Each revision's folder holds the DEF, routed database, GDS, LEF, netlist, Liberty and SPEF at
the slow, typical and fast corners, and the SDC of both modes (29 files in all). The three SPEF
files of a revision are one nominal extraction, since the platform's rules hold one model; the
sign-off command's maximum and minimum RC are not in the views. The measured stall counts are
in the table above and in the README, not in the folder. The manifest lists the ECO's main
script, while its helpers (``flow/eco_config.tcl``, ``flow/eco_timing.tcl``,
``scripts/eco_cones.py``) stay in the repository at this commit.

Not run
-------

- The density DRC rules, on either revision (the block has no metal fill of its own).
- Equivalence and the rtl check with scan_en high; the scan shift simulation covers shift.
- 662 of 17,980 compare points of the rtl check rest on random simulation, not proof.
- No chip-level flow has read the LEF or Liberty views, and no DRC of mirrored instances ran.
