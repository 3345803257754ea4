Runs
====

One row a run that decided something. Setup and hold are at the slow
(SS) and fast (FF) corners of the ``func`` mode with ideal clocks unless
the stage says otherwise. ``SLOTS`` is 2 before commit 8e06a8e and 1
from it on. Records: *ese_tile through global placement*, *ese_top through
global placement*, *ese_top second pass: pin edge, fabric clock and ECO*,
*ese_top closure: chain heads, bump feeds and flat case analysis*,
*ese_top chain order*, *ese_top ECO 1*, *Testbench and mutants*,
*CI chain check*, *ese_tile clock tree and global route, one slot a
pin*, and the tile's chain, tree, route and sign-off records beside this
file (the routed row is the one-slot tile of those records).

=====  ========  ======================  =========  =====  =========  ========  =====  ========================
level  commit    stage reached           setup WNS  TNS    hold WNS   overflow  DRC    area
=====  ========  ======================  =========  =====  =========  ========  =====  ========================
tile   f9b7479   global placement        +15.8 ps   0      -35.1 ps   0         --     49.6% of 12,232 um2
tile   2283318   global placement        +104.8 ps  0      -35.1 ps   0         --     49.7% of 12,232 um2
tile   04622ec   global placement        +12.2 ps   0      -34.9 ps   --        --     12,232 um2 core
tile   dc186fc   global placement        +132.1 ps  0      -35.1 ps   0         --     49.5% of 6,777 um2
tile   8c1247b   global route            +7.9 ps    0      +5.1 ps    0         --     1,287 hold buffers
tile   routed    sign-off, GDS           +46 ps     0      +0.8 ps    0         0      53.0% of 6,777 um2
top    06c8b47   global placement        +56.3 ps   0      -175.7 ps  0         --     653.67 x 259.47 um die
top    06c8b47   global placement        +173.7 ps  0      -77.7 ps   0         --     493.13 x 219.51 um die
tile   d76385f   sign-off, GDS           +86.8 ps   0      +3.4 ps    0         0      57.1% of 6,283 um2
tile   ccbb057   sign-off, GDS           +22.4 ps   0      +2.2 ps    0         0      58.6% of 6,163 um2
top    42b73b6   global route            +5.8 ps    0      +0.3 ps    0         --     57.1% tile, SS balance
top    1dc13a6   global route            -229.1 ps  --     -246.9 ps  0         --     stopped in repair
top    f6096ee   global route            -1,114 ps  --     -105.7 ps  0         --     stopped in repair
top    72d3384   global route            +6.5 ps    0      +5.0 ps    0         --     475.85 x 215.19 um die
top    72d3384   final, GDS              -103.9 ps  -437   -4.2 ps    0         129    475.85 x 215.19 um die
top    7f0c97c   global route            +21.4 ps   0      +5.0 ps    0         --     470.88 x 214.11 um die
top    435b32d   ECO, final, GDS         +5.4 ps    0      +2.2 ps    0         0      hold buffers 6.40%
top    de805c0   global route            +11.6 ps   0      +5.0 ps    0         --     470.88 x 214.11 um die
top    de805c0   ECO, final, GDS         +18.8 ps   0      +4.7 ps    0         0      hold buffers 6.76%
top    c3b0ed7   global route            +27.6 ps   0      +5.1 ps    0         --     470.88 x 214.11 um die
top    c3b0ed7   ECO, final, GDS         +6.3 ps    0      +7.2 ps    0         0      hold buffers 5.80%
tile   ca8e681   clean make signoff      +22.4 ps   0      +2.2 ps    0         0      58.6% of 6,163 um2
top    ca8e681   clean make signoff      +6.3 ps    0      +3.8 ps    0         0      hold buffers 5.80%
top    7e6c753   ECO 1, final, GDS       +6.3 ps    0      +7.1 ps    0         0      failed equiv, 18,693 cells
top    44156bb   ECO 1, final, GDS       +6.3 ps    0      +7.1 ps    0         0      18,693 cells
tile   94728cd   clean make signoff      +22.4 ps   0      +2.2 ps    0         0      58.6% of 6,163 um2
top    94728cd   clean make signoff      +6.3 ps    0      +3.8 ps    0         0      hold buffers 5.80%
top    94728cd   ECO 1, clean signoff    +6.3 ps    0      +4.1 ps    0         0      18,693 cells
=====  ========  ======================  =========  =====  =========  ========  =====  ========================

The first top row uses the two-slot tile views and the second the
one-slot views. The top's hold misses all lie on tile to ``strobe_code``
paths of views that have no tree yet. Routed rows give sign-off's figures (tile) or the flow's final report
(top). The top's global-route rows give the flow's slack on global-route
parasitics after repair, except where the run was stopped, where they are those before repair.
The 42b73b6 row read the 57.1% tile's views and balanced the tree at SS
only (the commit's scripts less the two-corner balance). The 1dc13a6 row
is the route before the root gates moved and the f6096ee row the one
before the layer adjustment fell from 0.25 to 0.10 (*ese_top clock tree, routing
and sign-off*). The tile rows of d76385f and ccbb057 are in *ese_tile
outline for the 58% utilization target*.

The rows of 7f0c97c, 435b32d and de805c0 are in *ese_top second pass:
pin edge, fabric clock and ECO*. The c3b0ed7 rows (working tree, 8
threads) and the ca8e681 rows (``make -j2 signoff THREADS=7`` in a clean
clone) are in *ese_top closure: chain heads, bump feeds and flat case
analysis*, and the chain order before and after in *ese_top chain order*. The 435b32d top is the 7f0c97c route
with the first ECO; its DRC count is sign-off's, and the flow's figures
there are on extracted parasitics. The ca8e681 rows give sign-off's
worst setup and hold over every mode and corner.

The 7e6c753 and 44156bb rows are the 1.1 top, ECO 1 on a working-tree
rebuild of the 1.0 top (``THREADS=4`` and ``8``), with the flow's
final-stage figures, in *ese_top ECO 1*. The first failed equiv and rtl
on two read bits. A ``signoff run --record`` of that rebuilt 1.0 top
passed (29 checks) and wrote the top's rows of ``signoff.csv`` again,
with the values that they already held.

The 94728cd rows are release 1.1's run (``make -j2 signoff THREADS=7``
in a clean clone, in three invocations, *ese_top ECO 1*, section
Clean-checkout run), with sign-off's worst setup and hold over every
mode and corner. Its tile and 1.0 top give the figures of the ca8e681
rows.

Layout pictures: ``ese_tile_final.png`` and ``ese_top_final.png`` are the
final stage's ``reports/final.png`` of each level, reduced with
``convert -resize 900x -colors 64``.
