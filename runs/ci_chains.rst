CI chain check
==============

Cause
-----

``make ci`` held the placed tile and the top's power grid to their
floorplan targets, but no CI step read a scan chain. The chain count and
balance were checked only by ``scripts/check_chains.tcl`` in
``make signoff``, on the filled tile and the final tops, and the chain
counts were literals in the two chain stages. A chain count of 33, a
segment cut that lengthens one chain or an ECO that adds flops to one
chain would then have shown only hours later.

Fix
---

The chain counts are now ``scan_chains`` in each level's settings, and
the top's segment cut is the proc ``segment_cut`` beside it, which the
top's chain stage stitches by. The cut gives the same stretches as the
loop that it replaced, for every flop count from 32 to 6,000 in steps of
7 (compared in tclsh), so the stitched layout is unchanged.

CI now runs three steps. ``tile-ci-chains`` runs the tile's chain stage
on the placed tile and traces the four chains. ``top-ci-chains`` reads
the top's power-grid database, which is not stitched yet, and counts each
chain as the segment that the cut gives it plus its tile chain, traced in
the stitched tile. ``eco1-ci-chains`` does the same with the scan flops
that the patched synthesis adds over the 1.0 synthesis, all counted on
the longest chain, because the ECO picks its chain by placement. Each
step fails above 32 chains or beyond 5% between the shortest and the
longest chain.

Runs
----

The three steps on commit ba9fcfd in the working checkout
(``build/*/logs/check_chains_ci.log``). Their first run, with the tile's
chain stage and the 1.1 synthesis, took 28 s::

   PASS  balance: 1068 to 1069 flops, 0.09% apart
   PASS  scan flops on a chain: 4273 of 4273 scan flops, 0 met twice
   check_chains: all checks passed on build/ese_tile/3_1_chains.odb

   PASS  chain 0: scan_in[0] through a segment of 70 top flops and u_tile_0 chain 0 (1068 flops), 1138 in all, to scan_out[0]
   PASS  chain count: 32 scan inputs and 32 scan outputs, 32 expected, at most 32
   PASS  balance: 1138 to 1139 flops, 0.09% apart
   PASS  scan flops in the cut: 2240 of 2240 scan flops in 32 segments

   PASS  ECO netlists: 2240 scan flops in build/ese_top/1_synth.v (2240 in the database), 2241 in build/ese_top_eco1/1_synth.v
         ECO scan flops: 1, counted on chain 3 (1140 in all)
   PASS  balance: 1138 to 1140 flops, 0.18% apart

These are the figures that the routed tops give (1,138 to 1,139 in 1.0,
1,138 to 1,140 in 1.1, where the flag's flop joined chain 19).

Each failing case ran on a copy of the files of commit ba9fcfd with one
change, and with a build folder of its own. The copies are not
committed.

====================================  ========  =================================================
copy                                  result    failed checks
====================================  ========  =================================================
top ``scan_chains`` 33                fails     chain plan (33 for 8 tiles of 4), chain 32 has no
                                                net, chain count (32 ports, 33 expected), balance
                                                (0 to 1,137), scan flops in the cut (2,172 of 2,240)
cut moves 120 flops from the last     fails     balance: 1,019 to 1,258 flops, 19.00% apart
stretch to the first
1.1 netlist with 60 extra flops       fails     balance: 1,138 to 1,200 flops, 5.17% apart
====================================  ========  =================================================

Not run: ``make ci`` before the change with a chain count of 33, which
passes by reading (no CI step read the chain stages), and the chain
stages themselves on a placed top, since the top was not placed here.
