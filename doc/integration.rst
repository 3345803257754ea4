Integration notes
=================

Sublette-ESE is delivered as one hard block, ``ese_top``, of 470.88 x
214.11 um in ASAP7. It holds eight ``ese_tile`` blocks of 112.32 x
56.16 um in two rows and six ``fakeram_256x128`` SRAMs in the spine
between the rows. The block connects to the tester's pattern sequencer,
to the pin-electronics slices beside each tile row, to an AHB-Lite bus
and to the tester's scan interface. Signals use M1 to M7. M8 and M9 carry
a power mesh over the whole block, fed from 36 bumps, which leaves the
chip no layer for signal wiring across it. Ports, registers and
cycle-level behaviour are given in *Interface*, and the floorplan and the
budgets are derived in *Specification*.

Pins
----

Each signal pin is a 0.024 x 0.24 um rectangle on a routing track of its
layer, at the die edge. The east edge has no pins.

=====  =====  ==================================  ===============================================
edge   layer  ports                               order and pitch
=====  =====  ==================================  ===============================================
north  M5     ``pat_tag``, ``cmp_result`` and     straight above the tile pins, a 3.51 um
              ``strobe_code`` of pins 0 to 127    segment a pin from west to east, bits about
              (tiles 0 to 3)                      0.22 um apart
north  M5     ``clk``                             x = 235.452 um, in the gap between tiles 1
                                                  and 2
south  M5     the same of pins 128 to 255         as on the north edge
              (tiles 4 to 7)
west   M4     167 ports, listed below             north to south from y = 149.76 um to
                                                  y = 64.37 um, 0.48 or 0.53 um apart
=====  =====  ==================================  ===============================================

Pin ``p`` lies over tile ``p / 32``, which stands in column ``(p / 32)
mod 4``, and column ``k`` starts at x = 4.32 + 116.64 k um. Local pin ``l
= p mod 32`` owns the segment from 3.51 l to 3.51 (l + 1) um past the
column's start. Its 16 bits stand in that segment from west to east as
the word ``{strobe_code, cmp_result, pat_tag}`` of the pin, least
significant bit first. For example, pin 37 is local pin 5 of tile 1. Its
segment on the north edge runs from x = 138.51 to 142.02 um, with
``pat_tag[74]`` at 138.636 um, then ``pat_tag[75]``, ``cmp_result[111]``
to ``cmp_result[113]`` and ``strobe_code[407]`` to ``strobe_code[417]``,
which is at 141.900 um. The south tiles are mirrored about the x axis and
keep the west-to-east order, so pin 165 sits on the south edge right
below pin 37.

The west pins fill the spine's height (y = 62.10 to 152.01 um) less 2 um
at each end. Each bus runs from bit 0 at its north end.

======================================================================================  =====
west edge, from north to south                                                          ports
======================================================================================  =====
``hclk``, ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr`` (16), ``ahb_htrans`` (2),        58
``ahb_hwrite``, ``ahb_hsize`` (3), ``ahb_hwdata`` (32), ``ahb_hready``
``ahb_hreadyout``, ``ahb_hrdata`` (32), ``ahb_hresp``, ``ahb_irq``                      35
``rst_n``, ``pat_repeat_end``, ``pat_batch`` (4), ``pat_batch_valid``                   7
``scan_mode``, ``scan_en``, ``scan_phase``, ``scan_in`` (32), ``scan_out`` (32)         67
======================================================================================  =====

The pin-electronics slices should sit along the north and south edges
next to the pins that they serve, because the pin-bus budgets below leave
little room for chip wiring. The hand-off LEF gives the exact position
of each pin.

Clocks
------

==========  ================================  ====================================================
clock       frequency                         must run
==========  ================================  ====================================================
``clk``     1.0 GHz, 50% duty cycle           whenever the block works, during ``rst_n`` and in
                                              test modes
``hclk``    400 MHz, no phase relation to     during ``ahb_hresetn``, for AHB-Lite transfers and
            ``clk``                           while ``ahb_irq`` is to follow ``DONE`` and
                                              ``IRQ_EN``, held low in test modes
==========  ================================  ====================================================

All resets inside the block are synchronous, and ``clk`` must run while
``rst_n`` is low. The setup uncertainty of 30 ps on ``clk`` and 75 ps on
``hclk`` must cover the jitter of the chip's clock sources. Hold is
timed with 8 ps on both.

Each port budget counts from the mean clock arrival at the registers
that the port serves, not from the clock port. The latency from the
ports to those registers is given below for the final layout. The tiles'
registers are balanced against the top's, and sign-off holds each
register at a port within 50 ps of the mean.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - from the port to the registers (mean)
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
   * - ``clk`` to the top's registers
     - 539 ps (512 to 640)
     - 401 ps (379 to 476)
     - 322 ps (302 to 383)
   * - ``clk`` to the tiles' registers
     - 520 ps (499 to 538)
     - 391 ps (380 to 402)
     - 318 ps (311 to 326)
   * - ``clk`` to the fabric registers in test modes
     - 542 ps
     - 398 ps
     - 317 ps
   * - ``hclk`` to the fabric registers
     - 135 ps
     - 95 ps
     - 73 ps
   * - register at a port farthest from the mean (limit 50 ps)
     - 34.1 ps
     - 30.0 ps
     - 27.6 ps

The latencies come from ``scripts/report_clock_latency.tcl``, which
``make handoff`` runs at each corner on the release run's final top
(``clock_latency.txt``), and the port-register offsets from sign-off's
clocks check. The top's registers leave out the phase counter, the
root-gate enables and the ``rst_n`` synchronizer, which sit ahead of the
root gates. A tile's registers are taken at its ``clk`` pin plus the
insertion delay of the tile's view at that corner. After routing, the
top's registers arrive 19 ps after the tiles' at SS and 4 ps after at FF.

The plan put the ``clk`` latency at about 0.4 ns at SS. The tile's own
insertion delay came out at 219 ps at SS against the planned 150 ps, and
the top's registers are balanced against the tiles', which moves the
latency later than planned. At the ``clk`` port the windows of the next
section therefore move later by the ``clk`` latency. The chip clock tree
should deliver the pattern sequencer's and the pin-electronics slices'
clock at the moment that the top's registers see it. The Liberty views already count their arcs from
the clock ports with the trees included, so a chip-level timing run with
them needs no latency figure.

Port timing
-----------

Each input is timed with a ``BUFx2_ASAP7_75t_R`` driving it, and each
output with a 4 fF load. A connection with a weaker driver or a heavier
load needs a buffer at chip level. The budgets include the pin-electronics
slice's own clock-to-output, setup and wiring. All minimum delays are 0,
so an input may change right at the clock edge and an output need only
hold until the edge.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - ports
     - reference in func
     - reference in shift and capture
     - budget at the port
   * - ``pat_tag``, ``cmp_result``, ``pat_repeat_end``
     - ``clk``
     - ``clk_shift_top``
     - arrive at most 450 ps after the edge
   * - ``strobe_code``, ``pat_batch``, ``pat_batch_valid``
     - ``clk``
     - ``clk_shift_top``
     - valid at least 500 ps before the next edge
   * - ``scan_phase``
     - ``clk``
     - ``clk``
     - valid at least 500 ps before the next edge
   * - ``ahb_*`` inputs, ``ahb_hresetn`` release
     - ``hclk``
     - ``clk_shift_top``
     - arrive at most 1,000 ps after the edge
   * - ``ahb_*`` outputs
     - ``hclk``
     - ``clk_shift_top``
     - valid at least 1,000 ps before the next edge
   * - ``scan_in``
     - ``clk``, reaches no register
     - ``clk_shift_top``
     - arrive at most 2,000 ps after the top's pulse (450 ps in func)
   * - ``scan_out[c]``
     - not timed
     - ``clk_shift_g<n>`` of tile ``c / 4``
     - valid at least 2,000 ps before the group's next pulse
   * - ``rst_n``
     - asynchronous
     - changed only with ``clk`` stopped
     - none, the block bounds its own path from the port to 1,000 ps
   * - ``scan_mode``, ``scan_en``
     - held at 0
     - static
     - changed only with ``clk`` stopped

In shift and capture the pulses repeat every 5 ns, and the tester drives
and samples the pin bus and AHB-Lite in step with the top's pulse with
the functional budgets. ``scan_phase`` comes from a register on the
ungated ``clk`` in all modes.

Resets
------

=================  ============================  ========================================  ===============================
reset              asserted                      released                                  minimum length
=================  ============================  ========================================  ===============================
``rst_n``          at any time                   at any time, synchronized inside          16 ``clk`` cycles with ``clk``
                                                                                           running
``ahb_hresetn``    at any time                   on a rising edge of ``hclk``, within the  over one rising edge of
                                                 1,000 ps input budget                     ``hclk``
=================  ============================  ========================================  ===============================

At power-up:

#. Bring up the supplies with ``clk`` and ``hclk`` running and
   ``scan_mode`` and ``scan_en`` low.
#. Hold ``rst_n`` and ``ahb_hresetn`` low for at least their minimum
   lengths, together or apart.
#. Release them in either order.
#. The host reads ``ID`` until it gets an OKAY response. An access that
   reaches the core before its reset has reached all tiles ends with
   ERROR.

Either reset can also be used alone. What each does is given in
*Interface*, section Resets.

Pattern sequencer
-----------------

The pattern sequencer must:

#. Send each ``pat_repeat_end`` marker in a cycle after the last compare
   result of its repeat. A compare result in the marker's cycle counts
   in the next repeat.
#. Keep markers at least 16 cycles apart.
#. Start a repeat only after the previous repeat's marker, with its first
   tag at least 4 cycles after that marker.
#. Tag each repeat with the tag map of batch ``pat_batch`` from the first
   repeat that starts after ``pat_batch_valid`` rises.

The third rule and the compare return set the fixed loop gap. If the pin
electronics return a compare result L cycles after the strobe code that
it answers, the last tag of a repeat in cycle t gets its strobe code in
cycle t + 3 and its compare result in cycle t + 3 + L. The marker can then
come in cycle t + 4 + L at the earliest, and the next repeat's first tag
in cycle t + 8 + L. For example, with L = 12 the first tag of a repeat
comes at least 20 cycles after the last tag of the one before.

The tag map changes like this. Say ``pat_batch_valid`` rises in cycle
1,000, while a repeat under the old map is running. That repeat's marker,
in cycle 1,010, is the first marker in or after cycle 1,000, and all
slots skip it. The next repeat may start in cycle 1,014 under the new
map, and its marker is the first one measured. A repeat that starts no
later than the cycle in which ``pat_batch_valid`` rises may use either
map, because its marker is always the skipped one.

Markers are ignored while ``pat_batch_valid`` is low (during a swap and
outside a search), and the pattern may keep looping then. During a swap a
tag may get the old or the new code of a slot that is being loaded.
From ``START`` until ``pat_batch_valid`` first rises, and from the end of
the last batch until the tile clocks stop a few cycles after ``BUSY``
clears, ``strobe_code`` is undefined.
Outside a search the tile clocks are stopped. Pin inputs are then not
sampled, and ``strobe_code`` holds its last value (0 after a core reset).
The pin electronics should not strobe with those codes.

Scan test
---------

There are 32 chains, shifted at one bit per frame of five ``clk``
cycles. In a frame the tile groups pulse in order and the top last, and
``scan_phase`` is high in the cycle that starts with the top's pulse.
Counting that cycle as cycle 0:

=====  ==========  ====================  ====================  ============================
group  tiles       chains out            pulse at the start    strobe ``scan_out`` in cycle
                                         of cycle
=====  ==========  ====================  ====================  ============================
0      0 and 6     0 to 3, 24 to 27      1                     4 or 5
1      1 and 7     4 to 7, 28 to 31      2                     5 or 6
2      2 and 4     8 to 11, 16 to 19     3                     6 or 7
3      3 and 5     12 to 15, 20 to 23    4                     7 or 8
=====  ==========  ====================  ====================  ============================

Cycles from 5 on fall in the next frame. A ``scan_out`` is valid from 3
ns after its group's pulse until the group's next pulse. The top samples
``scan_in`` with its pulse at the start of cycle 0 of each frame.
``scan_in`` may change in cycle 0 or 1 and must then hold until the next
frame's cycle 0. These times count from the mean clock arrival at the
registers, and at the ``clk`` port they move later by the ``clk``
latency.

Chains
~~~~~~

Chain ``c`` runs from ``scan_in[c]`` through a segment of top registers
and then through chain ``c mod 4`` of tile ``c / 4`` to ``scan_out[c]``.
The top's scan flops are cut into 32 segments of about 70 flops, taken
from west to east along the spine, and each tile chain holds 1,068 or
1,069 flops. The chains are 1,138
to 1,139 flops long (0.09% apart), within the 5% balance target.

Each segment starts with a core-clock register whose clock arrives
within 25 ps of the top registers' mean at both corners. The clock tree
stage picks it after the tree is built, and ``scan_in`` therefore reaches
no fabric register. The 110 scanned fabric registers sit in chains 0 and
1, after four core registers each. The order of the segments before the
heads are picked is written to ``build/ese_top/chains.txt``, and the heads
to ``build/ese_top/reports/chain_heads.rpt``. For pattern generation the
chains are traced on the hand-off netlist (``make top-chain-check``).
The chains invert, because the scan flops have only an inverted output,
and each chain's parity follows from the final netlist.

Entering and leaving test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entering test mode:

#. With ``clk`` and ``hclk`` held low, set ``scan_mode`` and ``scan_en``
   high. ``scan_mode`` switches the fabric registers' clock from ``hclk``
   to the top's root gate, and it must change only while both clocks are
   low.
#. Run ``clk`` at up to 1.0 GHz, with ``rst_n`` high.
#. Wait for ``scan_phase``. The phase counter starts shortly after
   ``scan_mode`` rises, but the exact cycle varies by one from run to
   run. The tester must align its frames to the first cycle in which
   ``scan_phase`` is high rather than count from the mode change.

Changing ``scan_en`` (between shift and capture):

#. Stop ``clk`` after a cycle in which ``scan_phase`` is high, keeping it
   low from that cycle's falling edge. All groups and the top have then
   pulsed equally often, and the next pulse will be group 0's.
#. Change ``scan_en`` at least 2 ns after ``clk`` falls and at least 10 ns
   before ``clk`` rises again. The stop therefore lasts at least 12 ns.
#. Restart ``clk``.

``scan_en`` is not timed as a clocked input, because every mode's SDC
holds it constant. It reaches the SE pins of 36,424 scan flops (2,240 in
the top and 4,273 in each tile) and the test enables of the 1,024 leaf
clock gates in the tiles. The nine root gates of the top have their test
enable tied low. The tree was planned at under 2 ns at the slow corner.
On the final layout the top's part is a chain of 20 buffers from the
west-edge port to tile 7, the last tile on the chain, which it reaches
after 2.76 ns.

``scripts/check_scan_enable.sh`` measures the tree in ``sta`` from the
final netlists and SPEFs, with 5% OCV and the clock uncertainty of the
mode SDCs. It releases ``scan_en``, gives it an input delay of 0 on the
ungated ``clk`` and checks every SE pin against the edge that reaches its
own register or gate through the built clock tree. We count every pin as
if its root gate passed every edge, which is pessimistic, since the first
pulse after a restart reaches group 0 alone. The lead is how long before
the next rising edge at the ``clk`` port ``scan_en`` must change, and the
lag how long after the last rising edge it may change. Both include the
setup or hold time of the pin. The tile and the top were also measured
alone, the top with the tiles as their Liberty views. The figures below
come from the build of the working tree of commit bcc1e6d, with the final
netlists of 26 December 2026 (tile 12:30, top 13:54).

=========  ======  ======  ===============  =================  ========  =======
design     corner  pins    latest arrival   earliest arrival   lead      lag
=========  ======  ======  ===============  =================  ========  =======
tile       SS       4,401  355 ps           86 ps              367 ps    88 ps
tile       FF       4,401  197 ps           55 ps              191 ps    77 ps
top        SS       2,240  2,757 ps         54 ps              2,433 ps  471 ps
top        FF       2,240  1,510 ps         28 ps              1,318 ps  304 ps
flat       SS      37,448  3,144 ps         54 ps              2,924 ps  471 ps
flat       FF      37,448  1,724 ps         28 ps              1,567 ps  304 ps
=========  ======  ======  ===============  =================  ========  =======

The flat design at SS sets both sides. The largest lead belongs to the
test enable of a leaf clock gate in tile 7, which ``scan_en`` reaches
after 3.13 ns and the clock 0.33 ns after the edge. The stop must
therefore end at least 2.92 ns, or 3 cycles, after ``scan_en`` changes,
and the 10 ns leave 7.08 ns of margin. The largest lag belongs to a top
register on the first buffer after the port, which ``scan_en`` reaches
after 55 ps and the clock after 515 ps. A change 471 ps after the last
rising edge meets its hold time. That is 29 ps before ``clk`` falls, so
no wait is needed after the fall, and the 2 ns are all margin. At FF the
clock arrives earlier and both figures are smaller.

A capture takes one frame. Load the chains, stop ``clk``, lower
``scan_en`` and apply the primary inputs. Run ``clk`` for five cycles,
the last with ``scan_phase`` high, and stop it again. Measure the primary
outputs while ``clk`` is stopped, then raise ``scan_en`` and shift out.
Primary inputs hold through the whole frame. The capture is slow, and
at-speed test is not supported.

For pattern generation the frame has five capture clocks, each pulsing
once in this order:

=====  =====================  =====================================  =================================================
order  clock                  registers                              capture values from
=====  =====================  =====================================  =================================================
1      ``clk_shift_g0``       tiles 0 and 6                          the shift load
2      ``clk_shift_g1``       tiles 1 and 7                          the shift load
3      ``clk_shift_g2``       tiles 2 and 4                          the shift load
4      ``clk_shift_g3``       tiles 3 and 5                          the shift load
5      ``clk_shift_top``      all top registers, fabric side         the shift load, and for inputs fed by a tile the
                              included                               values that the tile captured in this frame
=====  =====================  =====================================  =================================================

Tiles never feed each other directly, so the order matters only for the
top. The SRAMs are bypassed in test modes and need no memory model.
``rst_n`` drives the synchronous resets directly in test modes, and it
can be used as a primary input in capture. It must be high during shift.
The phase counter, the root-gate enables, ``scan_phase``, the ``rst_n``
synchronizer and the first stage of each synchronizer in the clock-domain
crossing are not scanned (18 registers) and are not controlled by
patterns.

To leave test mode, stop ``clk``, lower ``scan_en`` and ``scan_mode``,
and apply both resets before functional use, because the registers hold
pattern data.

Bumps and power
---------------

The block takes its supply from a 9 x 4 array of bumps on a 50 um pitch.
VDD and VSS alternate, so each rail has 18 bumps, and a rail's nearest
bumps are 71 um apart on the diagonal. Bump site (i, j), with column i
from 0 to 8 and row j from 0 to 3, stands at

   x = 37.716 + 50 i um,  y = 33.353 + 50 j um,

and is VDD when i + j is even and VSS otherwise. The table has north at
the top, with the rows at y and the columns at x:

=========  =======  =======  =======  =======  =======  =======  =======  =======  =======
(um)       37.716   87.716   137.716  187.716  237.716  287.716  337.716  387.716  437.716
=========  =======  =======  =======  =======  =======  =======  =======  =======  =======
183.353    VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS
133.353    VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD
83.353     VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS
33.353     VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD
=========  =======  =======  =======  =======  =======  =======  =======  =======  =======

The array is not centred to the micron. The power grid stage puts the
origin on the gap between a VDD strap and the VSS strap beside it, on M9
across and on M8 along, so that each 16 um pad lies over 2 M9 straps and
3 M8 straps of its own rail. M9 straps are 4 um wide on a 10 um pitch,
and M8 straps 2 um wide on a 6.25 um pitch. Both pitches divide the bump
pitch, so the same holds at all 36 sites. The LEF gives each rail's pins
as the M9 strap pieces under its pads, four along each strap, which makes
144 feed points a rail.

The power figures come from sign-off's power run on the final netlist
with its parasitics, over the testbench's sustained search, its idle run
and its shift run with random data. The project's power check adds the
eight tiles to the top at the power of the tile's own sustained search.
The IR drop is given as a share of the nominal 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 22 18 18

   * - workload
     - mode
     - top, standard cells
     - top and 8 tiles, standard cells
     - top in sign-off, SRAMs included
     - static IR drop in the top, VDD and VSS
   * - sustained search on all pins (full load)
     - func
     - 8.05 mW
     - 60.3 mW
     - 77.3 mW (estimate)
     - 0.82% and 0.57% (estimate)
   * - idle, clock running and no search
     - func
     - 5.60 mW
     - 5.69 mW, which is 9.43% of full load
     - 74.8 mW (tiles at full load)
     - not run
   * - shift with random data
     - shift
     - 4.22 mW
     - 48.5 mW
     - 60.5 mW (tiles at full load)
     - 0.68% and 0.43%

``fakeram_256x128`` has no power model, so each SRAM is taken at 2.5 mW
at one access per cycle, 15 mW for the six. All figures that include
the SRAMs are estimates, and so is the top's IR drop, which the SRAM
power feeds. The idle ratio compares standard-cell power alone and must
stay under 15%. In the shift run each tile is counted at the power of its
sustained search, which is above its shift power.

At 0.7 V the full load draws
110 mA (77.3 mW),
which is 6.1 mA a VDD bump, and 1.25 times that
at the 3% limit's load. The limit is a 3% drop per rail
at 1.25 times full load, which leaves 2.4% at full load. The tile's share is
0.5% and the top's 1.9%, measured from the bumps inward. The drop in the
package and in the bumps comes on top of them. The test head's cooling is
sized for mostly idle operation, and the full-load figure is a peak
during a search.

Hand-off views
--------------

``make handoff`` writes both levels' views into ``build/handoff/ese_tile``
and ``build/handoff/ese_top``, and ``make signoff`` ends with it. The
parts can be built alone:

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - view
     - files of each level
     - make target
     - note
   * - GDS
     - ``ese_tile.gds``, ``ese_top.gds``
     - ``tile-gds``, ``top-gds``
     - The top's GDS holds the tile's. The SRAM cells are empty, and the
       chip's memory layout goes in their place.
   * - LEF abstract
     - ``ese_tile.lef``, ``ese_top.lef``
     - ``tile-views``, ``handoff``
     - Pins, and obstructions over all layers in use (M1 to M6 in the
       tile, M1 to M9 in the top).
   * - Liberty
     - ``*_slow.lib``, ``*_typical.lib``, ``*_fast.lib``
     - ``tile-views``, ``handoff``
     - SS, TT and FF, each written in a session of its own from an SDC
       with the functional clocks through the built trees and no driving
       cell, load, derate or uncertainty. Functional mode only.
   * - netlist
     - ``ese_tile.v``, ``ese_top.v``
     - ``tile-views``, ``handoff``
     - Final Verilog. The top instantiates ``ese_tile`` and
       ``fakeram_256x128`` by name.
   * - SPEF
     - ``*_slow.spef``, ``*_typical.spef``, ``*_fast.spef``
     - ``tile-views``, ``handoff``
     - One file a corner, all from the kit's single RC model, so the
       three hold the same parasitics.
   * - SDC
     - ``ese_tile_func.sdc``, ``ese_top_func.sdc``, and the same for
       ``shift`` and ``capture``
     - ``handoff``
     - One file a mode, read on the final database with its parasitics
       and written back by the timer, so that it stands alone. Port
       budgets refer to the register clock pin at the mean arrival
       (``-reference_pin``).
   * - clock latency
     - ``clock_latency.txt`` (top)
     - ``handoff``
     - The mean latency from ``clk`` and ``hclk`` to the registers at
       SS, TT and FF, as given under Clocks.
   * - power and IR
     - ``build/power/``
     - ``tile-power``, ``top-power``
     - Sign-off's power and IR reports of the three workloads. Estimates,
       because they include the SRAM power.

The top's LEF, netlist, Liberty and SPEF have no target of their own and
are built by ``make handoff``. Paths through the SRAMs rest on a
typical-only model with a 10% derate in the SDC, so they are estimates
at all corners. The tile has its own typical view, and the top's SDC
times it without a derate of its own beyond the 5% of on-chip variation.

The mode SDCs in ``constraints/`` read ``common.sdc`` and ``test.sdc``
by their path from the project's root, and take the port budgets'
reference from the sign-off command's ``at_mean_arrival``. The hand-off
SDCs are those files read on the final database and written back by the
timer, so they need neither.

Release 1.1
-----------

Release 1.1 adds ``LIMIT`` in ``STATUS[3]`` and the revision field in
``ID[7:4]`` (*Interface*, section Registers). Software can tell the two
releases apart by the revision, 0 in 1.0 and 1 in 1.1, and can read
``LIMIT`` once ``DONE`` is set and ``BUSY`` clear instead of reading all
4,096 results. The tiles are the same in both releases.

For the chip, 1.1 is the 1.0 block with 66 cells added and 6 buffers of
their repair, built as an ECO on the routed 1.0 database. The frozen
check holds its pins, pin order, outline and the place of every 1.0 cell
unchanged, so the LEF, the bump map and the power grid are those of 1.0.
What does change:

* The flag's scan flop joins chain 19 after ``u_settings_0.rdata[63]``,
  which makes that chain one flop longer (1,140). Test patterns
  must be generated from the 1.1 netlist, since every bit after the flag
  on that chain moves by one place and changes its polarity.
* The flag sits on the clock leaf ``clknet_leaf_84_top_clk``. The run
  record *ese_top ECO 1* in ``runs/`` gives the arrival shift of its
  other five sinks. Port budgets and the clock latency are those of 1.0.
* The read path of ``ahb_hrdata[3]`` and ``[4]`` gains one ``OR2`` ahead
  of its response register in the core domain.
* In shift and capture the worst setup is now the path from tile 3's
  unload register, on group 3's pulse, to the flag, on the top's pulse
  1 ns later. It has +21.6 ps at SS in sign-off and +11.8 ps in the flat
  session, where 1.0's worst was +90.1 ps.

``make handoff`` writes the 1.1 top's views into
``build/handoff/ese_top_eco1`` beside those of 1.0, with the same files
and the same notes as above (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, the SDC of each mode and the clock latency). Its targets
are ``eco1-gds`` and ``eco1-handoff``, and ``eco1-power`` writes its
power and IR reports.

Open items and known weaknesses
-------------------------------

Release 1.0's figures come from one clean-checkout ``make signoff`` run
of commit ca8e681, which gave SIGNOFF PASS for the tile (27 checks) and
for the top (29 checks), and in which every one of the project's own
checks passed. Release 1.1's come from the clean-checkout run that ended
on commit 94728cd, which gave SIGNOFF PASS for the tile, the 1.0 top
(29 checks) and the 1.1 top (30 checks), with every project check
passing on both tops, and ``signoff run --release`` passed on the 1.1
top. No check is open, and there is no ``signoff/pending``.

Closed for this release:

* ``scan_in`` reached the fabric registers at the heads of chains 0 and
  1, which missed functional setup by 223.5 ps at SS under the 1 ns bound
  on every ``clk`` to ``hclk`` path, and the head of chain 21 sat 63.4 ps
  from the mean against 50. With each segment headed by a core register
  near the mean both go away. The release run gives setup
  +6.3 ps and a port-register offset of 34.1 ps.
* The equivalence and RTL checks of the top read the 32 tile ``scan_in``
  pins that the top's segments feed as differing. They now pass with
  those pins held at 0 beside ``scan_en``, because no tile register reads
  ``scan_in`` while ``scan_en`` is low, as the tile's own equivalence
  check shows.
* The VSS bumps covered half as many M9 straps as the VDD bumps (72 feed
  points against 144). With the 6.25 um M8 pitch and the pads on the
  strap gaps, both rails have 144.
* The top timed the tile's typical corner with the slow view and a 10%
  derate. The tile now writes a typical view, and the top's hand-off
  writes one too.

Open, or known weaknesses:

* The ``clk`` latency is later than planned (see Clocks), because the
  tile's insertion delay is 219 ps at SS against the planned 150 ps. The
  tile still signs off, and its views were kept so that the top stays
  built on them.
* In test modes the fabric registers take the top's pulse through the
  fabric clock mux, 3.4 ps after the top's registers at SS and 5.9 ps
  before them at FF on the final layout. The ECO's test-mode hold pass
  repairs the shift paths between the two.
* The SRAM model has a typical timing view only and no power model or
  layout. Timing through the SRAMs, and all power and IR figures of the
  top, are estimates.
* In 1.1, ``LIMIT`` is checked exactly only in the testbench runs that
  write every pin's settings (``test=pins`` and parts of ``test=regs``
  and ``test=core_reset``). In the other runs, unwritten settings
  entries could set it, so the testbench holds only the rules that do
  not depend on the table there.
* The ECO's planner matches nets by their values on 8,192 random
  vectors, which is not a proof. Sign-off's equivalence check of the 1.1
  top against the patched synthesis is what proves the patch.
* The ``scan_en`` tree is held by case analysis in every mode and is
  timed only by ``scripts/check_scan_enable.sh``. Its latest arrival is
  3.14 ns at SS on the final layout against the planned 2 ns, because
  the top drives it through a chain of 20 buffers. A change must come
  2.92 ns before ``clk`` restarts, and the 10 ns of the scan protocol
  leave 7.08 ns of margin.
* Eight mutants survive at the two levels. For none of them was a port
  sequence within *Interface* found that shows it, and the reasons for
  the five tile survivors rest on reading the RTL only (*Testbench and
  mutants* in ``runs/``).
* A register write cut by a core reset of 6 cycles or less is carried
  out after the reset. That is outside the 16-cycle minimum.
* The Liberty views cover functional mode only. A chip-level timing run
  of shift or capture needs the netlists, the SPEFs and the mode SDCs.
* The three SPEF files of a level are the same, because the kit has one
  RC model.
* The tile's global-route stage reads its SDC before any parasitics
  exist, so its port references there come from an unrouted tree. The
  routed tile signs off, and the stage was left as it is so that the
  tile's views stay those that the top was built on.
* The placement figures in the run record *ese_top through global
  placement* date from before the flow read the mended clock-gate view,
  so the top's own registers were untimed there.
* ``check_setup`` lists the 113 fabric registers as clocked by both
  ``clk`` and ``hclk`` in ``func``, in the flat session and in OpenROAD
  alike, because it follows the clock network through the fabric clock
  mux whatever the case values. The timer gives them ``hclk`` alone, and
  the flat session fails unless every register of the top takes exactly
  one clock.
* Mutants of the top's testbench that survive in the release run:
  10, 99 and 103 (29 of 30 and 18 of 20 caught). The tile's run
  leaves 2, 4, 14, 95 and 105 (27 of 30 and 18 of 20 caught).
