part-route-2: detailed routing on M1
====================================

The first routed partitions left router markers that did not clear, and detailed routing took
five to eight minutes on 8 threads. The routing script then gave the detailed router M1 as its
lowest layer, although global routing and the tree used M2 to M5.

================ ============ ============ ============== ======================
Run              Lowest layer Macro clock  Router markers Detailed route (wall)
================ ============ ============ ============== ======================
``part-route-1`` M1           balanced     1              287 s
``part-route-2`` M1           balanced     6              499 s
``part-route-3`` M1           -40 ps       10             about 540 s
``part-route-4`` M2           -40 ps       0              55 s
``part-route-5`` M2           balanced     0              33 s
================ ============ ============ ============== ======================

``part-route-1`` and ``part-route-2`` ran the same scripts, and the router's count varies
between runs on a loaded machine. ``part-route-3`` and ``part-route-4`` aimed the macro clocks
40 ps early (the record ``part-route-3``).

The markers of ``part-route-2``, as the first whole sign-off run (``part-signoff-1``)
read them, lay at the south ends of the macros' pin channels and at the macros' pin edges, but
for the two on M1 in the multiplier column of lane 2:

::

   fail rules/Corner_Spacing/M1: 2 ... g_lane[2].u_lane/_0364_ at 41.787 73.273 um, g_lane[2].u_lane/u_cmac/_3108_ at 44.703 57.073 um
   fail rules/Corner_Spacing/M4: 1 ... _0926_ at 23.121 89.172 um
   fail rules/Lef58EolKeepOut/M4: 3 ... g_lane[1].u_lane/_0457_ and net2778 at 22.911 82.848 um ...
   fail rules/Metal_Spacing/M4: 1 ... inst:u_rf.u_rf_b0_h1.u_macro and net2022 at 40.041 103.260 um

The same run's DRC deck found 16 markers of ``V0.M1.AUX.3`` (a V0 cut must be as wide as the M1
over it), 15 of them at y = 77 to 83 um, where the router had drawn M1 over the cells' own
pins. Stock blocks, which the router starts at M2, show none of these.

Fix
---

The detailed router starts at M2, as global routing does. Pins on M1 are still reached by vias
from M2. The global route is unchanged by this (no overflow, and the tightest place is 114% to
116% of what detailed routing fills, just south of the macro row at the pin channels), so no
layer adjustment was made. ``part-route-5`` routed without a marker, and the whole sign-off run
``part-signoff-2`` passed its routing and DRC checks.
