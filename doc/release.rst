Releases
========

Two releases of Sublette-ESE are declared. Release 1.1 is the current
one. Release 1.0 stays as it was declared, and ``make`` still builds it.

Release 1.1
-----------

Release 1.1 adds ``LIMIT`` in ``STATUS[3]`` and the revision field in
``ID[7:4]`` to the top (*Interface*, section Registers), as a functional
ECO on the routed 1.0 top (*Specification*, section Change 1). The tiles
and every other register field are those of 1.0. Release 1.1 is the
commit that adds this section. Its design, flow, constraints and sign-off
files are those of commit 94728cd, and the commits after it change only
documents and run records.

The release run is ``make -j2 signoff THREADS=7`` in a clean clone whose
build folder started empty. It took three invocations in that clone,
described in the run record *ese_top ECO 1*, section Clean-checkout run.
The first, on commit 162aaa7, built the tile and the 1.0 top from the
RTL to GDS and signed the tile off, but make had no rule for the 1.0
netlist that the ECO reads, so it skipped every 1.1 target. Commit
94728cd adds that rule and lets the ECO stages run ahead of the checks,
and it differs from 162aaa7 in those two make rules only. The third
invocation, on 94728cd, found the content stamps of the tile, the 1.0
top and the 1.1 synthesis unchanged and did not run those stages again.
It built the ECO from its planner to GDS and ran every sign-off and
every project check of the tile, the 1.0 top and the 1.1 top. The
figures in these documents come from it.

What is released
~~~~~~~~~~~~~~~~

================  ===================  ========================================  ===================================================
level             size                 cells                                     views
================  ===================  ========================================  ===================================================
``ese_tile``      112.32 x 56.16 um    25,441, as in 1.0                         as in 1.0
``ese_top`` 1.1   470.88 x 214.11 um   18,693 (the 1.0 cells, 66 of the ECO and  GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
                                       6 repair buffers)                         SDC of each mode, clock latency, in
                                                                                 ``build/handoff/ese_top_eco1``
================  ===================  ========================================  ===================================================

Sign-off
~~~~~~~~

=========================================  ==================================================
check                                      result in the release run
=========================================  ==================================================
``ese_tile`` sign-off                      SIGNOFF PASS, 27 checks
``ese_top`` 1.0 sign-off                   SIGNOFF PASS, 29 checks
``ese_top`` 1.1 sign-off                   SIGNOFF PASS, 30 checks (``--release``: PASS)
1.1 against the routed 1.0 top             0 cells moved (goal 0), 72 added (at most 82),
                                           198 nets rerouted (at most 239)
project's own checks                       all pass, on both tops
CI (``.ci/run``)                           passed in 29 minutes on 4 threads, commit
                                           94728cd, empty ``HOME``
=========================================  ==================================================

The 1.1 top keeps the pins, pin order, outline and placement of 1.0 and
its clock tree except the leaf that takes the flag, so the LEF, the bump
map and the power grid are unchanged. What 1.1 changes for the chip is
listed in *Integration notes*, section Release 1.1.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

* ``STATUS[3]`` (``LIMIT``) and ``ID[7:4]`` (revision 1), from the RTL
  patch in ``eco/``, which ``make`` applies to a copy of the sources.
* The flag's scan flop is on chain 19, which is one flop longer (1,140).
* The read path of ``ahb_hrdata[3]`` and ``[4]`` gains one ``OR2`` gate
  ahead of its response register.
* The testbench and the reference model check ``LIMIT`` and ``ID`` in
  every run, with the limit cases that *Interface* gives. Mutants and
  coverage of the patched copy meet the same bars as 1.0.
* The ``scan_en`` tree is measured (``make scan-enable``), the reference
  model's swap timing follows ``SLOTS``, and the top's rows of
  ``runs/signoff.csv`` come from a ``--record`` run that passed.

Rebuilding release 1.1 is the same as for 1.0 below: ``make -j2 signoff
THREADS=7`` in a clean clone of its commit builds both tops, and the 1.1
top's report is ``build/ese_top_eco1/signoff_full/report.json``.

Release 1.0
-----------

Release 1.0 of Sublette-ESE is the commit that adds this note. It holds
both levels, the hardened tile ``ese_tile`` and the top ``ese_top`` with
its eight tiles and six SRAMs, together with their hand-off views. Its
design, flow, constraints and sign-off files are those of commit
ca8e681, and the commits after it change only documents and run records.
The release run is one ``make -j2 signoff THREADS=7`` in a clean clone of
commit ca8e681, started with an empty build folder. It rebuilt both
levels from the RTL to GDS, ran the whole sign-off of each level and the
project's own checks, and wrote the views. The figures in these
documents come from it. Its top is the same, file for file, as the
working tree's 8-thread build of commit c3b0ed7.

What is released
~~~~~~~~~~~~~~~~

============  ===================  ====================================================  ===================================================
level         size                 cells                                                 views
============  ===================  ====================================================  ===================================================
``ese_tile``  112.32 x 56.16 um    25,441                                                GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
                                                                                         SDC of ``func``, ``shift`` and ``capture``
``ese_top``   470.88 x 214.11 um   18,621                                                the same, and the power and IR figures of the
                                                                                         sustained search, the idle run and shift
============  ===================  ====================================================  ===================================================

``make handoff`` collects the views in ``build/handoff/``. What each view
holds, and what chip integration must know about pins, clocks, budgets,
scan and bumps, is given in *Integration notes*. The power and IR figures
of the top are estimates, because the SRAMs are taken at 2.5 mW each.

Sign-off
~~~~~~~~

=========================  ==================================================
check                      result on the release commit
=========================  ==================================================
``ese_tile`` sign-off      SIGNOFF PASS, 27 checks (``--release``: PASS)
``ese_top`` sign-off       SIGNOFF PASS (29 checks; ``--release``: PASS)
project's own checks       all pass (chains, shift simulation, targets,
                           routed floorplan, power and IR, flat timing,
                           four-state check)
CI (``.ci/run``)           passed in 18 minutes on 4 threads, commit bf33f5a
                           (same design files), empty ``HOME``
=========================  ==================================================

The design counts as signed off only when both levels give SIGNOFF PASS
and the project's own checks pass in the release run, and both did. No
check is pending.

The tile was signed off before at commit 1dc13a6 (SIGNOFF PASS, 27
checks) and in a clean clone of commit 435b32d. The release run rebuilt
it from the same RTL and scripts, with a typical Liberty view and SPEF
added to its views, and the tile's figures in *Integration notes*
and the README are those of its sign-off.

Changes since the previous routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The previous routed top (commit de805c0, with the functional SDC of
commit ed6794f) was left open on setup from ``scan_in`` into two fabric
chain heads, on the port skew of one chain head and on the equivalence
and RTL checks, and its bumps fed VSS from half as many points as VDD.
This release changes:

* Every top chain segment starts with a core-clock register whose clock
  arrives within 25 ps of the top registers' mean at both corners. The
  clock tree stage picks it after the tree is built. The fabric registers
  sit in chains 0 and 1 behind four core registers each, and ``scan_in``
  reaches none of them.
* The 36 bumps sit on the gaps between the mesh straps, so each 16 um
  pad covers 2 M9 and 3 M8 straps of its own rail and both rails have 144
  feed points. The M8 pitch went from 6 um to 6.25 um.
* The tile writes a typical Liberty view, and the top's SDC derates only
  the SRAMs by 10%. The top's hand-off writes a typical view too.
* The equivalence and RTL checks of the top hold the tiles' ``scan_in``
  pins at 0 beside ``scan_en``, and pass.
* The testbench checks the length of every swap at the ports and in
  ``LAST_SWAP`` against the exact figures that *Interface*, section
  Batches and searches, now gives.

Closed and open
~~~~~~~~~~~~~~~

Closed: the functional setup and the port skew of the chain heads
(+6.3 ps and 34.1 ps at SS in the release run), the
equivalence and RTL checks of the top, and the VSS feed points. Open
items and known weaknesses are listed in *Integration notes*, section
Open items and known weaknesses, and the runs that decided them are
recorded under ``runs/``.

Rebuilding
~~~~~~~~~~

The release builds from its own checkout and the installed tools:
``signoff`` 1.6d, OpenROAD and OpenROAD-flow-scripts (``FLOW_HOME`` set
to the flow's folder), OpenSTA, Yosys with ``read_slang``, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and tclsh with tcllib.

#. Clone the repository at the release commit into an empty folder.
#. Run ``make -j2 signoff THREADS=7``.
   It takes hours and ends with ``make handoff``. Detailed routing
   repeats exactly only at a fixed thread count, so the release's
   figures hold at that count.
#. Compare each level's ``report.json`` under
   ``build/ese_tile/signoff_full`` and ``build/ese_top/signoff_full`` with
   the figures above.

``.ci/run`` runs the checks that CI runs on every landing (``make ci``).
