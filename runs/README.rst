Runs
====

One row per run that decided something. Slack is at SS with 5% derates and
30 ps setup uncertainty, in ps. Placement runs have ideal clocks and
parasitics estimated from placement, so hold, routing overflow and DRC are
not measured there ("n/m"). Each run has a record beside this file.

=======================  ==========  ===============  ======  ===========  ====  ========  =====  ========================
Run                      Commit      Stage reached    WNS     TNS          Hold  Overflow  DRC    Area
=======================  ==========  ===============  ======  ===========  ====  ========  =====  ========================
slice-place-1            1d85342     placement        0       0            n/m   n/m       n/m    10,791 um2 placed, 53%
top-place-1              771bcc1     placement        -4,260  -9,537,458   n/m   n/m       n/m    173,672 um2 placed, 84%
=======================  ==========  ===============  ======  ===========  ====  ========  =====  ========================

Other runs that decided something: models-1 (Murphi, four rules changed) and
bench-1 (first testbench runs on the RTL, three design bugs).
