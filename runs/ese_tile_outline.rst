ese_tile outline for the 58% utilization target
===============================================

Cause
-----

The first routed one-slot tile read 53.0% (cells, taps, tree and repair
over the core, without fill) against the 58% target. The floorplan had
sized the core for a growth of 16% from the scan netlist to the routed
tile, which the plan estimated, while the tile grew by about 9%. The
outline comes from ``area_growth`` in ``flow/ese_tile/settings.tcl``, so
that figure was set from the measured growth and the tile was rebuilt
from its scan netlist. The core also rounds up to an even row count on a
2:1 outline, which adds up to 3% of core area.

Runs
----

Both runs went from the scan netlist through routing, extraction and the
views with ``make tile-views tile-chains tile-check``. The first ran on
8 threads in the project's build, the second on 4 threads in a scratch
checkout with only ``area_growth`` changed. Figures from
``reports/final_summary.rpt``:

===============  ==============  ==========  ===========  ==========  =============
``area_growth``  die (um)        routed      setup (SS)   hold (FF)   hold buffers
===============  ==============  ==========  ===========  ==========  =============
1.16             117.72 x 58.86  53.0%       +46.3 ps     +0.3 ps     2.63%
1.07             113.40 x 56.70  57.1%       +86.8 ps     +3.4 ps     2.55%
1.05             112.32 x 56.16  58.6%       +22.4 ps     +2.2 ps     3.14%
===============  ==============  ==========  ===========  ==========  =============

At 1.05 detailed routing started from 5,872 violations (about twice as
many as at 1.16) and ended with none, and the pin edge keeps 3.51 um a
pin. The settings took 1.05, and the project's build was rebuilt from the
scan netlist with it. Its own figures are in the sign-off record.

Rebuild
-------

The project's build, rebuilt from the scan netlist on 8 threads with the
settings of commit ccbb057, gave the same figures as the 4-thread trial to the last
digit: 58.6%, setup +22.4 ps at SS, hold +2.2 ps at FF, 1,546 hold
buffers, chains of 1,068 to 1,069 flops. ``make tile-targets`` passes
(utilization 58.6%, SLVT 0.00%, hold buffers 3.14%).
