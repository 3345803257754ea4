ese_top through global placement
================================

This record dates from before the flow read the mended clock-gate view,
and its placement figures were not measured again afterwards. The routed
figures of the current flow are in the run table and in *ese_top
closure*.

``make top-place top-check top-early`` at 4 threads, with the tiles by
their placement-based views (no tile clock tree yet), timed at the slow
corner with ideal clocks, placement parasitics and 5% derates.

The first top placement used the two-slot tile views (157.7 x 78.8 um),
which gave a 653.67 x 259.47 um die. With the one-slot tile (117.72 x
58.86 um) the same scripts derive a 493.13 x 219.51 um die (0.108 mm2),
near the plan's 500 x 222 um. Channels are at most 5.94 um. All floorplan
checks pass, and early sign-off passes lock, placement, exceptions,
constrained and sdc in every mode.

=========================  ==================  ==================
figure                     2-slot views        1-slot views
=========================  ==================  ==================
commit                     06c8b47             06c8b47, clean checkout
die                        653.67 x 259.47 um  493.13 x 219.51 um
func setup WNS (clk), SS   +56.3 ps            +173.7 ps
func setup WNS (hclk)      +1,003 ps           +969 ps
func hold WNS (clk)        -175.7 ps           -77.7 ps
shift setup WNS            +56.3 ps            +173.8 ps
cells placed               16,827              16,084
of them buffers            7,111               6,368
SLVT share                 0%                  0%
global route overflow      0                   0
IR, VDD / VSS              0.84% / 0.85%       1.36% / 1.47%
=========================  ==================  ==================

Every hold miss is a tile to ``strobe_code`` path, because the placement
views have no tree and give a negative minimum clock-to-output. It is
left for the views of the routed tile and for hold repair after the top's
tree.

The IR estimate spreads the plan's 250 mW of full load (2.5 mW a SRAM,
an estimate) over the placed cells and feeds the M9 straps under each
16 um bump pad on the 50 um array. The drop rose on the smaller die
because the same power comes through fewer bumps. It is computed at the
library's 0.70 V. At the slow corner's 0.63 V the same power draws 11%
more current, so we expect about 1.7% against the 1.9% share; the
sign-off run will give the figure. The first version of the script read
3.2% because it counted the cell power twice.
