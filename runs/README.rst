==============
QUAIL-AEQ Runs
==============

The runs that decided something are listed below, failed ones included. WNS
and TNS are setup slack at the slow corner (1.08 V, 125 C) with 5% OCV and
225 ps of uncertainty on clk_core, with ideal clocks before the clock tree.
Area is standard-cell area without fill. A dash marks a figure that the stage
does not give.

========== =============================== ======== ======== ===== ======== ===== ==========
Run        Stage reached                   WNS (ns) TNS (ns) Hold  Overflow DRC   Area (um2)
========== =============================== ======== ======== ===== ======== ===== ==========
synth-16   synthesis, NTAPS = 16           -        -        -     -        -     889,303
synth-12   synthesis, NTAPS = 12           -        -        -     -        -     774,533
place-1    detailed placement              -0.083   -0.351   -     0.196    -     892,906
place-2    global placement, unit seeds    -0.520   -27.5    -     0.173    -     -
place-3    global placement, unit centres  -0.978   -149.5   -     -        -     -
place-4    detailed placement              -0.181   -0.381   -     0.199    -     885,516
place-5    detailed placement              -0.194   -0.443   -     0.099    -     877,197
place-6    make ci-flow, clean build       -0.194   -0.443   -     0.099    -     877,197
cts2       clock tree and repair           -0.000   -        0.049 -        -     -
grt2       global route, stopped           -        -        -     > 62,290 -     -
grt3       global route, density 0.45      -        -        -     > 68,240 -     -
cts4       tree, 0.45, split-cut grid      +0.004   0.000    0.046 -        -     -
grt4       global route, stopped           -        -        -     > 20,934 -     -
========== =============================== ======== ======== ===== ======== ===== ==========

Overflow is the global placer's final overflow. Records:

- ``synth.rst``: the first synthesis and the choice of NTAPS.
- ``place.rst``: placement on the designed floorplan.
- ``route.rst``: the clock tree and the first global routes.

After the clock tree, WNS is the slow corner's and Hold the worse of the
slow and fast corners' worst hold slack, with placement parasitics. Global
route overflow is a lower bound from the first congestion report.
