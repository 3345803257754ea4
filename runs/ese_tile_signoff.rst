ese_tile sign-off of the routed tile
====================================

Second run: the 58.6% tile
--------------------------

The tile was rebuilt from its scan netlist with the outline of
``ese_tile_outline.rst`` and a flow that reads the mended clock-gate view.
``signoff run -j 4 signoff/ese_tile.toml --out build/ese_tile/signoff_full``
first ran with ``--record``, which wrote the tile's row of
``runs/signoff.csv``. Its ``gatesim`` and ``record`` passed and failed
only on their pending rows, which were then removed. The next whole run
(commit 1dc13a6, 16 minutes) gave::

   SIGNOFF PASS ese_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

=================================  =================================
figure                             value
=================================  =================================
setup, func SS                     +22.4 ps
setup, shift and capture SS        +423 ps
hold, every mode FF                +2.2 ps
clock latency, skew                219 ps, 24 ps
port registers off the mean        13.2 ps (limit 50)
utilization                        58.6%
router and DRC violations          0 and 0
IR drop, sustained search          0.36% (limit 0.5%)
power, sustained search            6.54 mW
coverage                           100% lines, 100% branches
mutants                            90% and 90%
=================================  =================================

The power run now takes the window of the sustained search
(``search_start_ns`` to ``search_end_ns``), as the top's does. Over the
whole workload, table loads included, the tile drew 1.12 mW and showed
0.095% of drop, which understated full load by nearly six times. The
project's own checks on the same database: ``make tile-power`` gives idle
at 0.17% of full load (0.0108 mW, leakage only, against 6.536 mW) and
0.088% of shift IR drop at 5.53 mW; ``make tile-shift`` passes through the
four chains (1,068 to 1,069 flops, 22,131 bits compared);
``make tile-targets`` passes.

First run: the 53.0% tile
-------------------------

Run
---

``signoff run -j 4 signoff/ese_tile.toml --out build/ese_tile/signoff_full``
on the one-slot tile, with ``[files]`` pointing at ``6_final.odb`` and
``6_final.gds``. The whole run took 14 minutes::

   SIGNOFF FAIL ese_tile (not signed off): 25 passed; failed: gatesim, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Results
-------

Slack in ns, worst of each kind, from ``report.json``:

=======  ======  =====  =====  =====
mode     corner  setup  hold   TNS
=======  ======  =====  =====  =====
func     SS      0.046  0.021  0
func     FF      0.289  0.001  0
shift    SS      0.427  0.021  0
shift    FF      0.552  0.001  0
capture  SS      0.427  0.021  0
capture  FF      0.552  0.001  0
=======  ======  =====  =====  =====

The worst setup path runs from ``u_load.load_valid_q`` to the enable of a
leaf clock gate. The worst hold paths are chain hops (QN to SI) and the
``unload_data`` outputs.

=================================  =================================
figure                             value
=================================  =================================
mean clock arrival SS / TT / FF    213 / 155 / 122 ps
clock skew                         30 ps
port registers off the mean        17.6 ps (limit 50)
clock pin slew                     20.3 ps (limit 60 at TT)
utilization                        53.0%
router and DRC violations          0 and 0 (13,730 stock markers)
antennas                           no rules in the kit
IR drop                            0.096% (0.67 mV, limit 0.5%)
power, u_tile_0 in the workload    1.13 mW
=================================  =================================

Failures
--------

``gatesim`` fails on the final netlist in ``test=shift`` only::

   ERROR at 57.5 ns, cycle 55: strobe code not 0 with no batch loaded since reset
   BENCH FAIL: 2030 errors

The testbench checks that every strobe code stays 0 until a batch is
loaded, and it keeps checking while ``scan_mode`` and ``scan_en`` are
high. The stitched chains run through the ``strobe_code`` output
registers, so the codes carry scan data from the first shift pulse. The
RTL and the synthesized netlist have no chains, which is why the same test
passes there. The fix belongs in the testbench, which should not check
strobe codes in the test modes. The tile's scripts can't avoid it, since
every scan flop must be on a chain.

``record`` has no row for ``ese_tile`` in ``runs/signoff.csv`` yet. A run
with ``--record`` writes it and should follow the testbench fix.

Not checked
-----------

A shift simulation through every chain on the final netlist, flat timing
with the top, and the top's balance against the routed views.
