Runs
====

Each row is a run that decided something, and its record lies beside this file. Slacks are
setup (WNS, TNS) and hold at the slow corner in mode ``func``; before the clock tree they
are taken with ideal clocks. Overflow is the total of a trial global route with 30% of every
layer held back. Area is the standard-cell area without the SRAMs.

=====================  ================  ========  ========  =========  ========  =====  ==========  ==========================
Run                    Stage reached     WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)  Record
=====================  ================  ========  ========  =========  ========  =====  ==========  ==========================
trial-core-1820        detail placement  -0.61     -1.81     not read   not run   --     901,715     ``trial_outline.rst``
trial-core-1996        detail placement  +0.04     0.00      not read   13,985    --     900,414     ``trial_outline.rst``
trial-grid-split-cuts  detail placement  +0.61     0.00      -0.66      1,004     --     878,396     ``trial_grid_vias.rst``
trial-placement        detail placement  +0.65     0.00      -0.66      0         --     829,694     ``trial_placement.rst``
=====================  ================  ========  ========  =========  ========  =====  ==========  ==========================
