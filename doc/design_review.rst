Design review
=============

The plan of Sublette-ESE was reviewed before any design work by reviewers
who had only the requirements and the plan. They worked concrete cases
through it (area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans and the design's
own hazards) and reported only faults that they could show. All faults
were fixed, and the fixes are part of *Specification* and *Interface*.
Each row names the testbench run (``test=NAME``) or flow run that covers
it, and for a serious fault that run fails without the fix.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Nothing told the pattern sequencer that the slots had changed
       edges. After a swap from edges 3 and 4 to edges 5 and 6 the
       pattern still tagged edge 3 as slot 0, so slot 0 searched edge 3
       inside edge 5's window and stored that as edge 5's result.
     - serious
     - ``pat_batch`` gives the batch that the slots hold, and the
       pattern sequencer switches to that batch's tag map from its first
       repeat after the change.
     - ``test=batches``, whose pattern model switches its map only on
       ``pat_batch`` and ``pat_batch_valid`` and whose results are
       checked per edge.
   * - The 40-cycle swap left out the return of the last results. With
       the unload tied to the load, row 31 loaded in cycle 38 and its
       results were written in cycles 40 to 42. An AHB read of that row
       in between returned old data.
     - serious
     - The unload runs ahead of the load, since the slots are frozen
       from the batch-end decision. The swap data has no spine stage, the
       swap owns the SRAMs until its last write, and the count runs from
       the first SRAM access to the last result write (20 planned for one slot).
     - ``test=workload`` (``swap_cycles`` at most 40) and
       ``test=batches`` (an AHB read of the last result row issued
       during a swap).
   * - A batch costs more markers than its measured repeats, because a
       loaded batch skips its first marker. A full-range batch ends at
       the 12th marker, not the 11th.
     - minor
     - ``bisect_repeats`` counts measured repeat ends, and *Interface*
       states the skipped marker.
     - ``test=workload`` prints the markers of each batch beside
       ``bisect_repeats``.
   * - One batch register could not address the old results. A host that
       wrote batch {5, 6} while {3, 4} ran had the old results written to
       rows 5 and 6.
     - minor
     - A list of up to 16 batch entries with an active index. The unload
       takes its rows from the outgoing entry.
     - ``test=batches``, with three or more batches and all result rows
       checked.
   * - The AHB slave was still in reset for the first transfers after
       ``ahb_hresetn`` rose, because its reset passed through a
       synchronizer. A write in the first ``hclk`` cycle after release
       was lost with an OKAY response.
     - serious
     - ``ahb_hresetn`` is released on an ``hclk`` edge, resets the
       bus-facing registers directly and is timed like the other
       AHB-Lite inputs. A transfer that finds the crossing still clearing
       waits.
     - ``test=fabric_reset``: a read and a write in the first cycle after
       ``ahb_hresetn`` rises, and a fabric reset in each cycle of a
       transfer between the clocks.
   * - The tile root gates closed before the core reset reached the
       tiles. With ``rst_n`` falling mid-search, the sequencer cleared
       its search state and closed the gates, so strobe codes and slot
       state survived the reset and were unknown after power-up.
     - serious
     - The tile root gates stay enabled through a core reset and its
       pipeline into the tiles, and until the last unload of a search is
       written.
     - ``test=core_reset``: a core reset in mid-search, then all strobe
       codes and the next search's results checked. The four-state
       simulation of the control outputs after reset.
   * - ``scan_en`` could not change cleanly while the staggered pulses
       ran, because some group or the top pulses in each cycle. A run of
       zeros shifted through a scanned ``rst_n`` synchronizer also reset
       the phase counter and broke the stagger.
     - serious
     - The tester stops ``clk`` while it changes ``scan_en``. The phase
       counter, the root-gate enables and the ``rst_n`` synchronizer stay
       out of the chains, no scanned register resets the phase counter,
       and in test modes the synchronous resets come from ``rst_n``
       through a ``scan_mode`` mux.
     - The shift simulation through every chain on the final netlist,
       with ``scan_en`` changed while ``clk`` is stopped, random data and
       each group checked to pulse once in five cycles. ``test=shift`` on
       the RTL.
   * - The pass rule failed at both ends of the 10-bit counts. A repeat
       with no compare gave 0 >= 0, a pass, and walked the slot to code 0
       as converged. With 2,000 compares and 600 passes a wrapped compare
       count turned a fail into a pass.
     - serious
     - Both counts stop when the compare count reaches 1023. A repeat
       with no compare leaves the slot unchanged and sets
       ``no_compare``.
     - ``test=counts``, with 0, 1, 1023, 1024 and 2,000 compares in a
       repeat, and with a compare in the marker's own cycle on every pin.
       ``test=pins`` rotates five kinds of search over all 256 pins.
   * - Strobe-code sums failed at the bounds. A linear search from 1900
       with step 200 wrapped to 52, a bisection that never passed reported
       2047 as converged without strobing it, and a lower bound above the
       upper bound did not end.
     - serious
     - Sums are 12 bits wide. A step past the upper bound and bisection
       bounds that meet without a pass are out of range, and so are
       invalid settings at the first measured marker.
     - ``test=bisect`` and ``test=linear``, with bounds 0 and 2047, a
       step past 2047, a step of 0 and a lower bound above the upper.
   * - A swap could split a settings read-modify-write. If the table port
       had read a row when the swap took the SRAMs, either the write was
       dropped after OKAY or a swap row was lost.
     - minor
     - The swap always wins, and the table port keeps its merged row and
       writes it after the swap.
     - ``test=batches``, with a settings write in each cycle around a
       swap start and the table read back.
   * - The first swap after a core reset wrote the reset slot state as
       results into the rows that the reset batch index names.
     - minor
     - The first swap after a core reset only loads. The second review
       extended this to all searches.
     - ``test=core_reset``, with a core reset between two searches and
       the earlier results read back.
   * - A load and a marker could reach one slot in the same cycle. If the
       marker won, the load was lost, and if the load won without
       skipping that marker, the slot lost a measured repeat.
     - minor
     - Replaced by the second review's fix. Markers during a swap are
       neither measured nor skipped, and all slots skip the first
       marker in or after the cycle in which ``pat_batch_valid`` rises.
     - ``test=batches``, with a marker at every offset of a swap.
   * - The capture order across the groups was not stated. In a capture
       frame the top captures after the tiles, and top registers fed by a
       tile take values captured in the same frame.
     - minor
     - The order (groups 0 to 3, then the top) is given for pattern
       generation in *Integration notes*, section Scan test.
     - The shift simulation on the final netlist runs a capture frame
       and checks the captured values against that order.
   * - The strobe-code budget depended on the tiles' clock arrival.
       Budgets count from the mean arrival at the top's registers, so an
       east-column tile clocked 150 ps after that mean loses 150 ps of
       the 470 ps that the 500 ps output budget leaves. From the clock
       port, the launch path of tile 3's strobe codes was estimated at
       610 ps.
     - serious
     - ``clk`` enters at the middle of the north edge, the tile's
       insertion delay to its pin-edge registers is kept near 150 ps,
       and the top's registers are balanced against the root gate and
       that insertion delay.
     - Placed and routed timing of every ``strobe_code`` bit at the slow
       corner, and sign-off's clocks check on the registers at ports, in
       the clean-checkout ``make signoff`` run of commit ca8e681.
   * - The IR model fed each rail from every 50 um site, twice the bumps
       that the array holds. A 50 um array over the die has 40 sites, 20
       a rail. The top's drop was understated about two times.
     - serious
     - VDD and VSS alternate on one 50 um array (71 um between bumps of
       a rail). The drop is shared as 0.5% in the tile and 1.9% in the
       top at full load, and the grid is sized for that.
     - The IR estimate at placement with the planned bump sources, then
       sign-off's IR check at both levels for the functional and the
       shift workload. The built die holds 36 bumps, 18 a rail, fed
       from 144 strap points a rail (see Closure below), and the
       clean-checkout ``make signoff`` run of commit ca8e681 gives the
       drops.
   * - The 58% utilization was not tied to a stage. At global placement
       the tile reads about 50%, which a floorplan check would take as a
       miss.
     - minor
     - 58% is that of the routed tile without fill, and the floorplan
       sets the outline from the synthesized area.
     - The utilization script on the routed tile, and the floorplan
       check script on the outline.
   * - The SRAM signal pins lie on M4 along one 84 um side and face along
       the spine. A taller spine gave the hold buffers no room in front
       of them.
     - minor
     - Each SRAM is turned (R0 or MY) so that its pin side faces open
       spine holding its registers and hold buffers, in a spine of about
       90 um.
     - The floorplan check script on macro orientation, and hold at the
       SRAM pins at the fast corner.

Second review
-------------

A second review of the fixed plan and the interface found five more
faults. The last row is one that we found ourselves while writing the
interface.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Slots loaded before a marker that fell inside a swap measured a
       repeat that still used the old batch's tag map, and bisected the
       wrong edge.
     - serious
     - Slots measure nothing until the whole batch is loaded.
       ``pat_batch_valid`` rises when the last load reaches the slots,
       all slots skip the first marker in or after that cycle and
       clears its counts there, and a repeat starts only after the
       previous repeat's marker.
     - ``test=batches``, with markers at every offset of a swap and
       pattern loops shorter than a swap. ``test=workload``.
   * - The first swap of a later search unloaded the old slots into rows
       that the new batch list names, which overwrote other edges'
       results.
     - serious
     - The first swap of each search only loads, because the previous
       search wrote its last unload.
     - ``test=batches``, with a second search over a different list and
       the other edges' results read back unchanged.
   * - ``ahb_hresetn`` may be asserted asynchronously but is timed as a
       synchronous input. It could reset some flops of a pending
       request and not others and pass a corrupted write to the core.
     - serious
     - The request's held address and data registers have no reset, so
       the request that reaches the core is consistent and either
       completes as issued or is dropped. Only the request flag is reset.
     - Simulation cannot show a partial reset.
       ``scripts/check_held_request.tcl`` (``make ci-held``) fails when
       ``ahb_hresetn`` reaches the inputs of a held address, data or
       control register, and was seen to fail on a copy of the RTL with a
       reset on the held address. ``test=fabric_reset`` covers the rest.
   * - No port gave the tester the phase of the divided shift clocks, and
       the phase counter can start one cycle earlier or later from run to
       run, so a tester that stopped ``clk`` one cycle off corrupted a
       pattern.
     - serious
     - The output ``scan_phase``, timed to ``clk``, is high in the cycle
       of the top's pulse. ``scan_in``, ``scan_out`` and the ``clk`` stop
       around a ``scan_en`` change are specified against it.
     - ``test=shift`` checks that ``scan_phase`` is high exactly one
       cycle in five. The shift simulation on the final netlist aligns
       to it.
   * - A bisection whose bounds were already equal did not end after a
       fail. The lower bound became the upper plus one, and at 2047 the
       sum wrapped to 0.
     - serious
     - Bounds that are equal at a measured marker stay as they are, and
       the slot converges on a pass and is out of range on a fail. Bounds
       that meet after an update end the search at once.
     - ``test=bisect``, with equal bounds at 700 and the edge later, and
       equal bounds at 2047.
   * - After a core reset ``pat_batch`` reads 0, and the first batch of a
       search has index 0 too, so the pattern sequencer could not see
       the change of batch.
     - minor
     - The output ``pat_batch_valid``.
     - ``test=batches`` and ``test=core_reset``.

Closure
-------

The first whole sign-off of the routed top, and a reading of its
figures, found these faults in the built design. Each fix is in the flow
or the testbench, and each row is covered by the clean-checkout
``make signoff`` run of commit ca8e681 (*ese_top closure* in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The fabric registers headed chains 0 and 1, so ``scan_in[0]``
       and ``scan_in[1]``, with the 450 ps input delay of a core port,
       reached ``hclk`` registers under the 1 ns bound on every ``clk``
       to ``hclk`` path and missed setup by 223.5 ps at SS.
     - serious
     - Every chain segment starts with a core flop. The fabric
       registers sit behind four core flops in chains 0 and 1.
     - Sign-off's slack in ``func`` at SS, TT and FF, and flat timing.
   * - A chain head is a port register of its ``scan_in``, and the first
       flop of a stretch of the spine could sit on a late leaf: chain
       21's head arrived 63.4 ps from the top registers' mean against 50.
     - serious
     - The clock tree stage picks each head after the tree, a core flop
       within 25 ps of the mean at both corners and on no SRAM's leaf.
     - Sign-off's clocks check (port skew at every corner and mode).
   * - The tree's register mean took in the fabric registers, because
       their keys were database names that the timer's names never
       matched, which put the mean about 20 ps early.
     - minor
     - The keys are the timer's names.
     - The balance lines of the clock tree stage's log, and the clocks
       check.
   * - Each VSS bump pad covered one M9 strap of its rail and each VDD
       pad two, so VSS had 72 feed points against 144.
     - minor
     - Pads are centred on the gap between a VDD and a VSS strap on M9
       and M8, and the M8 pitch of 6.25 um divides the 50 um bump pitch.
       The power grid stage stops when two pads cover different numbers
       of straps.
     - The power grid stage's log, and sign-off's ir for both rails and
       both workloads.
   * - Equivalence read the 32 tile ``scan_in`` pins, which the top's
       chain segments feed after synthesis, as differing.
     - minor
     - The comparison holds them at 0 with ``scan_en`` low, where every
       tile register ignores them, as the tile's own equivalence proves.
     - Sign-off's equiv and rtl.
   * - The swap's length was bounded (40 cycles) but not stated, so a
       swap one cycle longer passed the testbench (top mutant 8).
     - minor
     - *Interface* states the exact swap length, and the testbench
       checks it on every swap.
     - ``test=workload`` and the other runs, and sign-off's mutants.


Change review: release 1.1
--------------------------

The change request for the repeat-limit flag and the revision field was
reviewed before work began, by reading *Interface*, *Specification* and
the top's RTL. The reviewer looked for ambiguity, for requests that meet
at the limits, and for ECO steps that contradict each other. The fixes
are in *Interface* and in the change section of *Specification*.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Search A ends limited (``DONE`` and ``LIMIT`` set). The host
       writes ``START`` without clearing ``DONE``, which is accepted and
       clears ``LIMIT``. A read then gives ``DONE`` set with ``LIMIT``
       clear, which is neither A's final value nor B's.
     - high
     - ``LIMIT`` is final in a read that returns ``DONE`` set and
       ``BUSY`` clear, for the search that set ``DONE``. A ``START``
       accepted with ``DONE`` set clears ``LIMIT``, and ``DONE`` stays
       set.
     - ``test=pins`` (``START`` with ``DONE`` and ``LIMIT`` set, and the
       first read with ``BUSY`` clear checked in every search).
   * - Only read bits 3 and 4 change, but their fan-in cones hold the
       read-word mux over all six SRAM wrappers, which is spine-long and
       was repaired in 1.0. Taking whole cones would put unrepaired logic
       in its place.
     - medium
     - The patch is the logic difference. It keeps every 1.0 net whose
       function the patched synthesis needs, and adds the term of each
       read bit at the output of that bit's 1.0 mux.
     - The ECO's run record (its cell list), and sign-off's equiv
       against the patched synthesis.
   * - A repair after fill finds no free site, an upsized start cell
       can't be legalized with no cell moved, and the route and
       extraction are then stale. The repair buffers and the scan, clock,
       reset and input nets fall outside bounds taken from the cone.
     - medium
     - The stage order is place, route, extract, repair (buffers and new
       cells only), route, fill and extract. The bounds add a repair
       allowance, the nets that take new pins and a rip-up allowance,
       and fill is counted apart.
     - The 1.1 sign-off's frozen check and its goals.
   * - A new sink joins an existing clock leaf, which then carries more
       load, so "clock tree frozen except new sinks" can't hold.
     - medium
     - The frozen table's ``except`` names the flag and the leaf that
       takes it. The run record gives the arrival shift of the leaf's
       other sinks in every mode at SS and FF.
     - The 1.1 sign-off's frozen check, and the ECO's run record.
   * - Batch 0's limit sets ``LIMIT``. Batch 1's last slot then
       converges at the limit's marker. "Leaves ``LIMIT`` clear" is
       false, because the flag is sticky.
     - low
     - Such a batch does not set ``LIMIT``.
     - ``test=pins`` (the last active slots converge at the 11th marker,
       once alone and once after a batch that set the flag).
