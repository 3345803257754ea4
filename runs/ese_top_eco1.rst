ese_top ECO 1: repeat-limit flag and revision field (release 1.1)
=================================================================

Release 1.1 adds ``STATUS[3]`` (``LIMIT``) and the revision field
``ID[7:4]`` to the routed 1.0 top as a functional ECO. This is an
all-layer ECO, because the release carries no spare cells: the new cells
take free sites, and their wires use every routing layer of the top. The
first two runs below are working-tree builds on a 1.0 top rebuilt from
the release 1.0 files (``make -j2 signoff THREADS=7``, 3 h 19 min,
SIGNOFF PASS at both levels). The clean-checkout run at the end gives
release 1.1's figures. The stage scripts are ``flow/ese_top_eco1``, the planner
``eco/plan_patch.py``, and the bounds are derived in *Specification*,
section Change 1.

The difference
--------------

The planner simulated the patched RTL, the patched synthesis and the
routed 1.0 netlist from the same 8,192 random vectors and kept every 1.0
net whose values matched a net of the patched synthesis. The difference
it gave is 66 cells, each driving one new net, fed by 90 nets of 1.0:

==========================  =====  ===============================================================
part                        cells  cells
==========================  =====  ===============================================================
flag                        1      ``SDFHx1`` named ``u_regs.limit_q$_SDFFE_PP0P_``, as synthesis
                                   names it
result-word detectors       32     16 ``OR4x1`` and 16 inverters, one pair a result word, fed by
                                   the nets that carry ``valid``, ``converged``, ``out_of_range``
                                   and ``no_compare`` into the two result wrappers
their reduction and set     5      two ``AND4x1``, two ``AND5x1`` and the ``AO21x1`` with the
                                   write request
``START`` terms             13     the part of the ``START`` decode that the stimulus seldom
                                   moved, copied from the patched synthesis
next state                  1      ``AOI211x1`` with the flag, the set, ``START`` and the reset
read terms                  14     the select of a register read of offset 0 or 2 that the
                                   crossing answers and the table port doesn't, the terms of
                                   bits 3 and 4, and one ``OR2x2`` at the output of each bit's
                                   1.0 mux
==========================  =====  ===============================================================

The nets that the planner reused include the write request, the reset,
``answer`` of the crossing, the table response, the address bits and the 64
nets of the result words. The ``START`` decode is present in 1.0 as part
of the sequencer's logic but not as one net, and the stimulus set it in
too few vectors to match, so its last levels were copied.

The flag took the clock leaf ``clknet_leaf_84_top_clk`` (buffer
``clkbuf_leaf_84_top_clk``), beside ``u_settings_0.rdata[63]``, the
scan enable net of that register, and its place in the chain between
``u_settings_0.rdata[63]`` and ``u_settings_0.rdata[60]``, whose net
``_01215_`` was cut.

First run: the read term decoded the wrong region
-------------------------------------------------

The first run placed and routed the difference with the read terms gated
by ``in_registers``. Sign-off of that database failed in equiv and rtl:

::

    FAIL  equiv        5 of 6 items passed, 174 s
            fail registers: 2 of 2268 registers' next states differ from the
            synthesised netlist: u_cdc.fabric_rdata[3], u_cdc.fabric_rdata[4]

Simulating both netlists from the planner's vectors showed the cause. The
register read word in ``ese_regs`` decodes the offset (``addr[6:2]``)
alone, whatever the region, and only the table response takes its place.
An answered request to the settings region at offset 2 with no table
response therefore reads ``STATUS`` there, flag included, while the patch
read 0. The state can't be reached, since such a request always gets a
table response, but the next-state functions differ and the checks are
right to fail. The planner now builds the select from the answer, the
table response and the offset alone.

The same run failed frozen because its ``except`` list named the leaf
buffer as well as the flag. The check reports only the new sink as a
change of the clock tree and refuses an ``except`` name that matches no
change, so the leaf is named in the reason instead.

Its other figures, for comparison: 66 cells added by the patch and 6
buffers and 2 resizes by the repair (``cells_added`` 72,
``nets_rerouted`` 203, no cell moved or removed), func setup +6.3 ps at
SS, hold +7.1 ps at FF, and slack, gatesim, crossings, electrical and
placement passed before the run was stopped.

Second run
----------

With the read terms fixed, ``make eco1-final THREADS=8`` rebuilt the
patched synthesis, the plan and every ECO stage from the routed 1.0 top.
The planner gave the same 66 cells, with an ``AND3x1`` in place of the
``AND4x1`` that had taken ``in_registers``. The patch and route stage
took 25 minutes and the repair's route 22 minutes, each a whole
detailed-route pass over the top, though only the ECO's nets had lost
their wires. The router ended with no violation both times.

The repair, on the extracted patch, found two slew misses on the long
nets from the result-word detectors to the reduction (``eco1_u35/A`` at
325.8 ps and ``eco1_u36/C`` at 322.5 ps, limit 320 ps), fixed with six
``BUFx2`` buffers, and a setup miss of -64.9 ps at the flag's ``D`` at
SS, fixed by upsizing ``eco1_u32`` to ``OR4x2`` and moving ``eco1_u36``
to LVT. It found no hold miss, in functional or in test mode. Every start
cell was held by ``set_dont_touch`` and the stage stops if one changes.
Both extractions, after the patch route and in the final stage, covered
the whole top.

=========================================  ===================  ===================
figure                                     1.0                  1.1
=========================================  ===================  ===================
cells (fill and taps aside)                18,621               18,693
func setup WNS, SS (final stage)           +6.3 ps              +6.3 ps
func hold WNS, FF (final stage)            +7.2 ps              +7.1 ps
hold buffers                               5.80% of cell area   5.79%
SLVT share                                 0%                   0%
chains                                     1,138 to 1,139       1,138 to 1,140 (chain 19)
=========================================  ===================  ===================

Sign-off of the second run: ``signoff run signoff/ese_top_eco1.toml
--record`` gave SIGNOFF PASS, 30 checks passed (antenna, rebuilt, faults
and record not applicable), equiv and rtl included. It ran beside the
1.1 top's own checks and power runs and a CI run in a clone, and wrote
the 1.1 rows of ``signoff.csv``.

::

    PASS  frozen       6 of 6 items passed, 240 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS ese_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================  ==================  =====
frozen figure          1.1                 bound
=====================  ==================  =====
``cells_added``        72 (66 and 6)       82
``cells_removed``      0
``cells_resized``      0
``cells_moved``        0                   0
``nets_rerouted``      198                 239
=====================  ==================  =====

The stages routed 165 nets (the difference's 66, the 93 that took or
lost a pin, and the repair's 6), so the router rerouted 33 nets beside
them of its own accord.

=========================================  ===================  ===================
sign-off figure                            1.0 (same session)   1.1
=========================================  ===================  ===================
worst setup, every mode and corner         +6.3 ps              +6.3 ps
worst hold, every mode and corner          +3.8 ps              +4.1 ps
IR, full load, VDD / VSS                   0.82% / 0.57%        0.82% / 0.57%
IR, shift, VDD / VSS                       0.68% / 0.43%        0.68% / 0.43%
power of the sustained search              77.261 mW            77.264 mW
idle, share of the chip's full load        9.43%                9.43%
wire length                                366,370 um           369,940 um
=========================================  ===================  ===================

Flat timing of both netlists passed in every mode at SS and FF. Its one
new figure is the worst setup in ``shift`` and ``capture`` at SS, +11.8 ps
against +90.1 ps in 1.0, on the path from tile 3's unload register
(group 3's pulse) to the flag, which the top's pulse captures 1 ns
later. In ``func`` the flag's worst setup is +6.3 ps at SS, as before.

Clock arrival at the other sinks of the flag's leaf
(``clknet_leaf_84_top_clk``), ``make eco1-record``:

=======  ======  ====================  ================
mode     corner  1.0                   shift in 1.1
=======  ======  ====================  ================
func     SS      543.7 to 544.2        +1.00 to +1.26
func     FF      327.8 to 328.4        +0.45 to +0.74
shift    SS      4,543.7 to 4,544.2    +1.00 to +1.26
shift    FF      4,439.1 to 4,439.7    +0.43 to +0.73
capture  SS      4,543.7 to 4,544.2    +1.00 to +1.26
capture  FF      4,439.1 to 4,439.7    +0.43 to +0.73
=======  ======  ====================  ================

Arrivals are in ps from the ``clk`` port. In the test modes they include
the 4 ns at which the top's pulse follows group 0's.

The project's own checks on the 1.1 top passed: routed floorplan, SLVT
share (0%) and hold buffers (5.79%), chains (32, 1,138 to 1,140 flops,
0.18% apart, chain 19 with the flag), the shift simulation through every
chain with the staggered pulses, power (idle 9.43% of the chip's full
load, shift IR 0.68% against 1.9%), flat timing, and the ``scan_en``
tree (3,150 ps latest at SS flat, a lead of 2,930 ps). The hand-off
views were written to ``build/handoff/ese_top_eco1``, and the clock
latency at SS is 539.1 ps to the top's registers (538.8 ps in 1.0).

``ese_top_eco1.png`` shows the 1.1 top with the ECO's cells in green,
and ``ese_top_eco1_west.png`` the west end of the spine, where the flag,
the ``START`` terms and the read terms sit beside the registers that
they read. The result-word detectors lie along the spine beside the
result wrappers' inputs.

The working-tree runs read the patch plan of the working tree's
synthesis and took their placement and routing at 4 and 8 threads.

Clean-checkout run
------------------

Release 1.1's figures come from ``make -j2 signoff THREADS=7`` in a
fresh clone whose build folder started empty. It took three invocations
of that target in the same clone and build folder.

The first, on commit 162aaa7, rebuilt the tile and the 1.0 top from the
RTL to GDS in 2 h 12 min and signed the tile off (SIGNOFF PASS, 27
checks). It could not start the ECO::

   make[1]: *** No rule to make target 'build/ese_top/6_final.v', needed by 'build/ese_top_eco1/stamps/plan.sha'.

The planner reads the 1.0 netlist, which the 1.0 final stage writes
beside its database, but only the database had a rule. In the working
tree the netlist always existed, so this never showed. Under ``make -k``
every 1.1 target was skipped while the 1.0 targets went on, and the run
was stopped during the 1.0 top's checks. Commit b42f3ae gives the
netlist a rule, and a dry run of ``make signoff`` in an empty build
folder then found a rule for every file (the same dry run at 162aaa7
stops at this line).

The second invocation, on b42f3ae, showed that ``make -j2`` starves the
ECO chain when all the goals share one list. Make starts one step of the
chain (most are content stamps that take a second), goes on down the
list and hands the other job slot to the next long check. Each of the
chain's steps then waits for a 1.0 check to end. After 40 minutes the
chain had not reached the planner, and the run was stopped. Commit
94728cd runs ``eco1-gds``, ``tile-signoff`` and ``top-signoff`` in a
first make and every other check in a second. It differs from 162aaa7
in these two make rules only.

The third invocation, on 94728cd, is the release run. The content
stamps of the tile, the 1.0 top and the 1.1 synthesis were unchanged, so
it ran none of their stages again, and its log has no stage script of
either level before the ECO. It signed off the tile and the 1.0 top
again, and ran the ECO from the planner on while the 1.0 top's sign-off
ran.

The planner gave the same 66 cells and the same rewiring as in the
working tree. The patch route took 30.6 min (peak 23.8 GB), the repair
found the same two slew misses and the -64.9 ps setup miss at the flag,
and fixed them with the same six ``BUFx2``, one upsize and one LVT swap.
Its route took 25.8 min. Both routes ended with no violation.

=========================================  ===================  ===================
figure                                     working tree         release run
=========================================  ===================  ===================
cells (fill and taps aside)                18,693               18,693
final stage, func setup WNS at SS          +6.3 ps              +6.3 ps
final stage, func hold WNS at FF           +7.1 ps              +7.1 ps
hold buffers                               5.79% of cell area   5.79%
wire length in sign-off                    369,940 um           369,940 um
=========================================  ===================  ===================

The make's sign-off of the 1.1 top
(``build/ese_top_eco1/signoff_full``, some of its lines)::

   PASS  equiv        6 of 6 items passed, 122 s
   PASS  frozen       6 of 6 items passed, 234 s
   PASS  rtl          6 of 6 items passed, 248 s
   PASS  slack        54 of 54 items passed, 716 s
   PASS  lvs          7 of 7 items passed, 781 s
   PASS  ir           2 of 2 items passed, 1327 s
   PASS  routing      6 of 6 items passed, 1967 s
   PASS  mutants      2 of 2 items passed, 2906 s
   PASS  drc          3 of 3 items passed, 3174 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS ese_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

It ran beside the 1.0 top's power runs, the 1.1 top's own checks and,
for most of its time, the release run below. ``lock`` was not
applicable in the clean clone, which has no locked limits beside it, and
``signoff lock`` in the working checkout passed. The tile's sign-off in
the same invocation gave SIGNOFF PASS, 27 checks, and the 1.0 top's
SIGNOFF PASS, 29 checks, with the figures of release 1.0.

Every figure of the 1.1 sign-off equals the working tree's:

=========================================  ===================  ===================
sign-off figure                            1.0                  1.1
=========================================  ===================  ===================
worst setup, func, SS                      +6.3 ps              +6.3 ps
worst setup, shift and capture, SS         +90.1 ps             +21.6 ps
worst hold, every mode and corner          +3.8 ps              +4.1 ps
registers at ports, worst offset           34.2 ps              34.2 ps
IR, full load, VDD                         0.82%                0.82%
power of the sustained search              77.261 mW            77.264 mW
wire length                                366,369 um           369,940 um
cells moved, added, nets rerouted                               0, 72, 198
=========================================  ===================  ===================

The shift and capture setup of 1.1 at SS is the path from tile 3's
unload register (``clk_shift_g3``) to the flag, which the top's pulse
captures 1 ns later. The earlier runs of this record gave the flat
session's +11.8 ps for this path and left out sign-off's +21.6 ps,
which is the same in the working tree's sign-off.

Release run
~~~~~~~~~~~

``signoff run signoff/ese_top_eco1.toml --release`` ran on the same
build, with its own output folder, from the moment the 1.1 GDS was
written::

   PASS  frozen       6 of 6 items passed, 214 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  routing      6 of 6 items passed, 1815 s
   PASS  mutants      2 of 2 items passed, 2790 s
   PASS  drc          3 of 3 items passed, 3062 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS ese_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its record check found every figure within 2% of the 1.1 rows of
``signoff.csv``, which the working tree's ``--record`` run wrote, so the
rows were left as they are.

Own checks
~~~~~~~~~~

Every project check of the run passed, on both tops, and the make ended
without an error after 3 h 19 min (the third invocation alone):

===========================  ==========================================  ==========================================
check                        1.0 top                                     1.1 top
===========================  ==========================================  ==========================================
routed floorplan, targets    pass, channels 5.94 um, SLVT 0%             pass, channels 5.94 um, SLVT 0%,
                                                                         hold buffers 5.79%
chains                       1,138 to 1,139, 0.09% apart                 1,138 to 1,140, 0.18% apart (chain 19)
shift simulation             pass, 71,952 bits compared                  pass, 71,950 bits compared
power                        idle 9.43%, shift IR 0.68%                  idle 9.43%, shift IR 0.68%
flat timing                  pass, shift and capture setup +90.1 ps      pass, shift and capture setup +11.8 ps
``scan_en``, flat at SS      3,144 ps latest, lead 2,924 ps              3,150 ps latest, lead 2,930 ps
hand-off views               ``build/handoff/ese_top``                   ``build/handoff/ese_top_eco1``, clock
                                                                         latency 539.1 ps at SS
===========================  ==========================================  ==========================================

The tile's checks (targets, shift simulation, power and the four-state
check) passed as well. The flag leaf's arrival shifts were not measured
again in this run, since ``make eco1-record`` is not part of
``make signoff``. The figures given above are those of the working tree,
whose 1.1 top gave the same sign-off figures.
