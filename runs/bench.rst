Testbench and mutants
=====================

``signoff run signoff/ese_top.toml --only lock,design,bench`` and then
``--only mutants`` and ``--only coverage``, each with its own ``--out``.

RTL faults found by the bench
-----------------------------

The first complete bench passed 9 of its 11 runs. The two misses were
RTL faults::

   run/test=shift: ERROR 62500 ns: scan_phase high 4 cycles after the previous pulse
   run/test=fabric_reset: a transfer sampled at the first rising edge of hclk after ahb_hresetn rises ends with ERROR

The top's root gate kept its functional enable when ``scan_mode`` rose,
so it passed one extra pulse at the first edge and ``scan_phase`` came
twice in four cycles. The test-mode enables now come straight from the
phase counter, selected by ``scan_mode`` without a register. After a
fabric reset the core-ready synchronizer reads low until it refills, and
the slave took that for a core in reset. It now waits for the crossing
to clear first, which takes exactly as long. Both runs passed after the
fix (commit 8e06a8e).

Survivors
---------

With one slot a pin, the first mutants run (commit 8e06a8e) passed its
bars with 26 of 30 and 16 of 20 caught and 8 survivors. The ``counts``
run then named slot 1 on the odd pins, which no longer exists, so half
the pins never counted. The pins now count in a slot that exists, and a
new ``pins`` run rotates five kinds of search over all 256 pins (commit
0a2289b). That caught mutants 5, 30, 94 and 95.

=======================  ===========  ===========
figure                   8e06a8e      0a2289b
=======================  ===========  ===========
runs                     11           12
simulation, all runs     7.3 s        15.9 s
mutants caught, all      26 of 30     28 of 30
mutants caught, control  16 of 20     18 of 20
line coverage            not run      100%
branch coverage          not run      100%
=======================  ===========  ===========

Four survivors remain, and we found no port-visible difference for them.
Mutant 8 adds one settings read in the first swap cycle and only moves
``LAST_SWAP`` from 19 to 20, which the specification bounds at 40 but
does not fix. Mutants 10 and 99 only differ for a core reset shorter than
its 16-cycle minimum. Mutant 103 holds a candidate clock gate open, which
costs power only. These are weaknesses of the bench, listed in the
README.

Swap length and the remaining survivors
---------------------------------------

Mutant 8 survived because the swap's length was only bounded. *Interface*
now states it exactly: ``pat_batch_valid`` is low for 16 x ``SLOTS`` + 6
cycles between two batches (22 at one slot), and ``LAST_SWAP`` reads
16 x ``SLOTS`` for a swap that only loads or only unloads and 16 x
``SLOTS`` + 3 for one that does both (16 and 19). The pin environment
checks the gap on every swap between batches in every run, and the
testbench checks ``LAST_SWAP`` exactly on every read. With mutant 8 the
bench reads 0x11 and 0x14 where it expects 16 and 19, and fails. A
scratch build at ``SLOTS = 2`` gave 35 and passed ``test=workload``,
``test=batches`` and ``test=pins``.

Runs of ``--only lock,design,bench,mutants,coverage`` on the changed bench:

=======================  ===========  ===========
figure                   ``ese_top``  ``ese_tile``
=======================  ===========  ===========
mutants caught, all      29 of 30     27 of 30
mutants caught, control  18 of 20     18 of 20
line coverage            100%         100%
branch coverage          100%         100%
=======================  ===========  ===========

Eight survivors remain, and for none of them did we find a port sequence
within the interface's rules that shows it:

* Top 10 (``ese_ahb_slave.sv:122``, abort decoded in ERROR in place of
  WAIT) lowers the request flag one ``hclk`` cycle late after the core
  goes down. A sweep over core reset lengths, 15 fabric cycles and 10
  sub-cycle offsets, in a scratch copy of the bench with a settable reset
  length, showed it only for resets of 8 cycles or less, against the
  16-cycle minimum.
* Top 99 (``ese_cdc.sv:101``, the core's request synchronizer without
  reset) shows only when a request is still up as the core reset ends,
  which in the same sweep needed a reset of 6 cycles or less.
* Top 103 (``ese_slot.sv:92``, a candidate clock gate held open)
  recomputes the candidates from state that has not changed, so only
  power differs.
* Tile 2 (``ese_tile_load.sv:91``, bit 0 of the unload slot stuck at 0)
  is never reached, because at ``SLOTS = 1`` the top always drives the
  tile's unload slot with 0.
* Tile 4 (``ese_clock_gate.sv:9``, a candidate gate on the falling edge)
  gives the candidates half a cycle early, which matters only for a
  decision in the cycle after a load or another decision. Markers at
  least 16 cycles apart, with the first marker after a load skipped,
  never give one.
* Tile 14 (``ese_slot.sv:171``, ``passed_once`` toggled by an
  invalid-settings decision) changes a flag that nothing reads before the
  next load or reset clears it.
* Tile 95 (``ese_slot.sv:88``, a load no longer opens the count gate)
  leaves counts that the skipped marker at the start of every batch
  clears before the first measured repeat end.
* Tile 105 (``ese_slot.sv:156``, ``no_compare`` without reset) changes
  only a slot that is off, and the first swap of every search loads
  every slot before anything is unloaded.

The reasons for the five tile survivors rest on reading the RTL and the
interface, with no simulation or proof behind them. The sweep also showed
that a register write cut by a core reset of 6 cycles or less is carried
out after the reset, which is outside the interface's rules.
