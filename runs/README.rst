Runs
====

Each row is a run that decided something, and its record lies beside this file. Slacks are
setup (WNS, TNS) and hold at the slow corner in mode ``func``; before the clock tree they
are taken with ideal clocks. From the clock tree on, hold is the worse of the slow and fast
corners, and slacks after routing are on extracted wires. Overflow is the total of a trial
global route with 30% of every layer held back, and after placement that of the flow's own
global route. Area is the standard-cell area without the SRAMs and fill. Rows at the
sign-off stage give the sign-off command's own slacks, and -- marks a figure that was not
kept. The cell count at each prototype length is in ``prototype_taps.rst``.

The releases, each with its commit, the change it made, its sign-off run and its record, are
listed in ``releases.rst``.

======================  ================  ========  ========  =========  ========  =====  ==========  =======================
Run                     Stage reached     WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)  Record
======================  ================  ========  ========  =========  ========  =====  ==========  =======================
trial-core-1820         detail placement  -0.61     -1.81     not read   not run   --     901,715     ``trial_outline.rst``
trial-core-1996         detail placement  +0.04     0.00      not read   13,985    --     900,414     ``trial_outline.rst``
trial-grid-split-cuts   detail placement  +0.61     0.00      -0.66      1,004     --     878,396     ``trial_grid_vias.rst``
trial-placement         detail placement  +0.65     0.00      -0.66      0         --     829,694     ``trial_placement.rst``
trial-clock-stock       clock tree        +0.30     0.00      -1.47      --        --     --          ``clock_tree.rst``
trial-clock-trunk       clock tree        +0.34     0.00      -1.20      --        --     --          ``clock_tree.rst``
trial-route-wide-strap  detail route      +0.54     0.00      +0.10      97        5,698  --          ``routing.rst``
trial-route-hold        final             +0.36     0.00      -0.027     0         0      905,224     ``routing.rst``
signoff-56              sign-off          +0.38     0.00      +0.086     0         0      902,697     ``signoff_first.rst``
prototype-taps          synthesis         --        --        --         --        --     733,663     ``prototype_taps.rst``
taps5-first-route       sign-off          -0.139    -0.509    +0.085     --        0      881,457     ``signoff_taps5.rst``
taps5-margin            sign-off          +0.113    0.00      +0.075     --        0      882,105     ``signoff_taps5.rst``
signoff-taps5           sign-off          +0.277    0.00      +0.081     7         0      883,371     ``signoff_taps5.rst``
f1-reclose              sign-off          +0.415    0.00      +0.060     --        0      880,788     ``signoff_f1.rst``
eco-dev-frozen          ECO sign-off      --        --        --         --        --     --          ``eco_trials.rst``
eco-dev-logic2          ECO sign-off      --        --        --         --        --     --          ``eco_trials.rst``
eco-dev-run2b           ECO sign-off      +0.415    0.00      +0.060     --        0      881,191     ``eco_trials.rst``
release-1.0 tcr         sign-off          +0.415    0.00      +0.060     --        0      880,788     ``release_1_0.rst``
release-1.0 tcr_eco     sign-off          +0.415    0.00      +0.060     --        0      881,191     ``release_1_0.rst``
drc-extra-base          extra DRC rules   --        --        --         --        0      --          ``drc_extra.rst``
drc-extra-tcr_eco       extra DRC rules   --        --        --         --        0      --          ``drc_extra.rst``
r1.0-power              power check       --        --        --         --        --     --          ``clock_gating.rst``
gating-trial            power check       --        --        --         --        --     --          ``clock_gating.rst``
lane-trial              power check       --        --        --         --        --     --          ``clock_gating.rst``
cts-skew-0.10           final             --        --        --         --        --     --          ``clock_gating.rst``
cts-skew-0.14           final             +0.574    0.00      +0.097     --        --     --          ``clock_gating.rst``
cts-skew-0.16           final             +0.665    0.00      +0.090     --        --     --          ``clock_gating.rst``
cts-skew-0.20           final             +0.355    0.00      +0.092     --        --     --          ``clock_gating.rst``
rehearsal-1.1 tcr       sign-off          +0.590    0.00      +0.058     --        0      872,730     ``release_1_1.rst``
rehearsal-1.1 tcr_eco   sign-off          +0.591    0.00      +0.058     --        0      872,962     ``release_1_1.rst``
first-1.1 both levels   sign-off          --        --        --         --        --     --          ``release_1_1.rst``
release-1.1 tcr         sign-off          +0.079    0.00      +0.077     2         0      870,555     ``release_1_1.rst``
release-1.1 tcr_eco     sign-off          +0.111    0.00      +0.077     --        0      870,763     ``release_1_1.rst``
drc-extra-1.1           extra DRC rules   --        --        --         --        0      --          ``release_1_1.rst``
timing-correlation      sign-off          +0.751    0.00      +0.093     --        0      906,819     ``timing_correlation.rst``
clock-trials-1.2        final             --        --        --         --        --     --          ``release_1_2.rst``
eco-metal-trials        ECO sign-off      +0.686    0.00      +0.083     --        --     --          ``release_1_2.rst``
release-1.2 tcr         sign-off          +0.686    0.00      +0.083     1         0      912,424     ``release_1_2.rst``
release-1.2 tcr_eco     sign-off          +0.686    0.00      +0.083     --        0      912,424     ``release_1_2.rst``
drc-extra-1.2           extra DRC rules   --        --        --         --        0      --          ``release_1_2.rst``
area-breakdown-1.1      area breakdown    --        --        --         --        --     870,555     ``area_recovery.rst``
area-breakdown-1.2      area breakdown    --        --        --         --        --     912,424     ``area_recovery.rst``
area-trials-1.3         final             +0.087    0.00      --         0         --     876,310     ``release_1_3.rst``
release-1.3 tcr         sign-off          +0.104    0.00      +0.090     0         0      875,112     ``release_1_3.rst``
release-1.3 tcr_eco     sign-off          +0.104    0.00      +0.090     --        0      875,112     ``release_1_3.rst``
area-breakdown-1.3      area breakdown    --        --        --         --        --     875,112     ``area_recovery.rst``
drc-extra-1.3           extra DRC rules   --        --        --         --        0      --          ``release_1_3.rst``
pin-trials-1.4          final             +0.095    0.00      --         --        0      881,826     ``release_1_4.rst``
layout-trials-1.4       final             +0.106    0.00      +0.098     4         0      874,795     ``release_1_4.rst``
release-1.4 tcr         sign-off          +0.108    0.00      +0.098     4         0      874,795     ``release_1_4.rst``
release-1.4 tcr_eco     sign-off          +0.108    0.00      +0.098     --        0      874,795     ``release_1_4.rst``
drc-extra-1.4           extra DRC rules   --        --        --         --        0      --          ``release_1_4.rst``
clock-trials-1.5        final             +0.115    0.00      +0.098     4         0      874,695     ``release_1_5.rst``
clock-variants-1.5      final             --        --        --         --        --     --          ``release_1_5.rst``
release-1.5 tcr         sign-off          +0.115    0.00      +0.104     4         0      874,695     ``release_1_5.rst``
release-1.5 tcr_eco     sign-off          +0.115    0.00      +0.104     --        0      874,695     ``release_1_5.rst``
density-1.5             density rules     --        --        --         --        --     --          ``release_1_5.rst``
drc-extra-1.5           extra DRC rules   --        --        --         --        0      --          ``release_1_5.rst``
clock-trials-1.6        final             --        --        --         --        0      --          ``release_1_6.rst``
rehearsal-1.6 tcr       sign-off          +0.102    0.00      +0.103     0         0      874,341     ``release_1_6.rst``
clock-variants-1.6      final             --        --        --         5, 2      0      --          ``release_1_6.rst``
release-1.6 tcr         sign-off          +0.102    0.00      +0.103     0         0      874,341     ``release_1_6.rst``
release-1.6 tcr_eco     sign-off          +0.102    0.00      +0.092     --        0      874,341     ``release_1_6.rst``
density-1.6             density rules     --        --        --         --        --     --          ``release_1_6.rst``
drc-extra-1.6           extra DRC rules   --        --        --         --        0      --          ``release_1_6.rst``
relayout-1.7 tcr        sign-off          +0.101    0.00      +0.108     --        0      877,007     ``release_1_7.rst``
relayout-1.7b tcr       sign-off          +0.093    0.00      +0.104     3         0      877,320     ``release_1_7.rst``
tree-trials-1.7         final             +0.109    0.00      +0.098     1         0      --          ``release_1_7.rst``
eco-trials-1.7          ECO timing        -0.617    --        +0.067     --        --     --          ``release_1_7.rst``
release-1.7 tcr         sign-off          +0.109    0.00      +0.098     1         0      877,206     ``release_1_7.rst``
release-1.7 tcr_eco     ECO timing        -0.617    --        +0.067     --        --     --          ``release_1_7.rst``
ci-1.7                  RTL sign-off      --        --        --         --        --     --          ``release_1_7.rst``
clock-variants-1.7      final             --        --        --         0, 3      0      --          ``release_1_7.rst``
density-1.7             density rules     --        --        --         --        --     --          ``release_1_7.rst``
drc-extra-1.7           extra DRC rules   --        --        --         --        0      --          ``release_1_7.rst``
eco-trials-1.8          ECO timing        +0.109    --        +0.098     --        --     --          ``release_1_8.rst``
release-1.8 tcr         sign-off          +0.109    0.00      +0.098     1         0      877,206     ``release_1_8.rst``
release-1.8 tcr_eco     sign-off          +0.109    0.00      +0.098     --        0      877,206     ``release_1_8.rst``
ci-1.8                  RTL sign-off      --        --        --         --        --     --          ``release_1_8.rst``
clock-variants-1.8      final             --        --        --         0, 3      0      --          ``release_1_8.rst``
density-1.8             density rules     --        --        --         --        --     --          ``release_1_8.rst``
drc-extra-1.8           extra DRC rules   --        --        --         --        0      --          ``release_1_8.rst``
======================  ================  ========  ========  =========  ========  =====  ==========  =======================
