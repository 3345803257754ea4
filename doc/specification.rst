Specification
=============

Sublette-ESE is the output-edge search engine of a 256-pin tester timing
ASIC. While the tester loops a pattern during device characterization,
every pin searches for the strobe delay at which its output edge passes
half the time. Each pin has ``SLOTS`` edge slots (one in this build),
and each slot moves its
11-bit strobe code by bisection or by a linear step at each repeat end
until it converges.

The block is built as eight identical hardened tiles (``ese_tile``, 32
pins each) and one top level (``ese_top``). The top holds the AHB-Lite
slave, the repeat sequencer, the batch swap, six 256x128 SRAMs and the
clock and reset control. Everything runs on the 1.0 GHz core clock
``clk`` except the AHB-Lite front end, which runs on the asynchronous
400 MHz fabric clock ``hclk``. Setup and hold close in all three modes at
the slow corner (SS, 0.63 V, 100 C) and at the fast corner (FF, 0.77 V,
0 C).

What is seen at the ports and registers (parameters, slot rules, pipeline
timing, batches, resets and test modes) is specified in *Interface*. What
chip integration and the tester must provide is in *Integration notes*.

Levels and units
----------------

=============  ==================================  ==============================================  ===============
level          instances                           contents                                        cells (estimate)
=============  ==================================  ==============================================  ===============
``ese_tile``   8 (``u_tile_0`` to ``u_tile_7``)    32 pin channels, ``SLOTS`` slot updaters per     25,000 each
                                                   pin, load and unload port, marker fan-out,
                                                   four scan chains
``ese_top``    1                                   AHB-Lite slave, clock-domain crossing, table     16,000
                                                   port, sequencer, swap, six SRAM wrappers,
                                                   spine pipelines, clock and reset control,
                                                   port buffers
=============  ==================================  ==============================================  ===============

That makes about 216,000 placed cells. The units are:

=====================  =====  ===========================================================
unit                   level  job
=====================  =====  ===========================================================
``ese_ahb_slave``      top    AHB-Lite slave on ``hclk``
``ese_cdc``            top    request and acknowledge handshake with held data
``ese_regs``           top    control and status registers, core domain
``ese_table_port``     top    AHB access to the SRAMs
``ese_sequencer``      top    repeats, batches, convergence, root-gate enables
``ese_swap``           top    batch load and unload
``ese_sram``           top    wrapper around ``fakeram_256x128`` with a test bypass
``ese_clock_ctrl``     top    root clock gates and the shift phase counter
``ese_reset_sync``     top    ``rst_n`` synchronizer
``ese_clock_gate``     both   clock gate wrapper
``ese_clock_mux``      top    clock mux wrapper
``ese_pin``            tile   tag, strobe and compare registers of one pin
``ese_slot``           tile   one slot updater
``ese_tile_load``      tile   load distribution and unload select
=====================  =====  ===========================================================

``SLOTS`` is set in the package ``ese_pkg``, and the accepted range is 1
to 3. The swap bound of 40 cycles only holds for 1 or 2 slots (see Tables
and batch swap). The estimate of 25,000 cells a tile was meant to pick the
value. The first synthesis of the tile in the flow gave 42,554 cells at
``SLOTS = 2`` and 22,793 at ``SLOTS = 1``, so we build one slot a pin,
which lands within 10% of the estimate. The RTL, the model and the
testbench all follow the package, and 2 still builds and passes the
testbench. A search of all 16 edges then takes 16 batches instead of 8.

Planned sizes
~~~~~~~~~~~~~

The planned sizes are those of the first synthesis at one slot a pin,
counted in standard cells without macros:

=============  ==========  =============  ===========================================
level          estimate    planned size   what the flow adds after synthesis
=============  ==========  =============  ===========================================
``ese_tile``   25,000      22,793         scan, clock tree, repair and hold buffers
``ese_top``    16,000      10,642         4,221 port buffers, scan, clock tree,
                                          repair and hold buffers
=============  ==========  =============  ===========================================

The top's estimate counted the port buffers of the pin bus, about one for
each of the 4,096 pin-bus bits, which synthesis does not make. They go in
at placement, together with buffers on the AHB-Lite and scan ports, so the
synthesized top is about a third under its estimate while the placed top
is above it. The sign-off size check holds each level under a ceiling of
twice its estimate, since synthesis settings alone move the count by half.

Slot updater
------------

The slot rules are given in *Interface*, section Slot operation. A slot
keeps its settings, its code, the width of its open range, its counts and
its flags. It keeps the code and the width rather than both bounds, so
each next code is a single add. The codes and widths that a pass and a
fail would give are registered during the repeat, and the update at a
marker is only the pass decision and one 2:1 selection.

That matters because the marker is the widest fan-out in the tile. The
tile registers the marker once and drives the update of all 32 slots
from that register, several thousand flop loads in one cycle.

Pipelines and latency
---------------------

=============================================  =======  =====
path                                           planned  limit
=============================================  =======  =====
``pat_tag`` to ``strobe_code``                 3        5
``pat_repeat_end`` to the next strobe codes    7        8
batch swap, first SRAM access to last write    20       40
=============================================  =======  =====

A tag is registered at the pin edge, selects its slot's code in the next
stage, and the code is registered again at the output, three cycles in
all. The input and output registers sit at the pin edge, which keeps each
pin-bus port path a single register-to-port path.

The marker enters on the west edge and has to reach 256 slot updaters in
eight tiles. It takes seven registers from the port to the strobe code:

====  ===============================  =====================================
step  register                         where
====  ===============================  =====================================
1     marker input register            top, west end of the spine
2     first spine stage                top, spine
3     second spine stage               top, spine, in front of each column
4     tile marker register             tile, spine edge
5     slot update                      slot
6     slot select                      pin
7     strobe code output               pin edge
====  ===============================  =====================================

The two spine stages are placed so that all columns get the marker in
the same cycle, which gives all pins their new codes from cycle m + 7 for
a marker in cycle m. The one spare cycle under the limit of 8 is the only
room for a third spine stage, and the spine path is one of the first we
check after placement.

The marker reaches a slot four cycles after it enters, and the pin delays
its compare results by the same amount. A compare result from the
marker's cycle then reaches the slot together with the decision and
starts the next repeat's counts, as *Interface*, section Pin pipeline
requires. Each pin takes one compare result per cycle without a stall,
which makes the testbench's ``compare_accept_pct`` 100 by construction.

Tables and batch swap
---------------------

The settings table holds 4,096 entries (256 pins by 16 edges, 32 bits),
which is 131,072 bits or four 256x128 SRAMs. The results table holds
4,096 results of 16 bits, which fills two more. All six SRAMs use
the same row address ``{edge, pair}`` (edge in the upper four bits and
the local pin pair in the lower four). One access reaches all eight
tiles at once, and no staging buffer is needed.

===============  ========  ===================================================
SRAM             count     a row holds
===============  ========  ===================================================
settings ``j``   4         local pins ``2*pair`` and ``2*pair+1`` of tiles ``j``
                           and ``j+4`` (four entries of 32 bits)
result ``k``     2         the same pins of the tiles in columns ``2k`` and
                           ``2k+1`` (eight results of 16 bits)
===============  ========  ===================================================

Every tile therefore takes two settings entries (64 bits) and returns two
results (32 bits) a cycle during a swap, always from the SRAMs of its
column. For example, a load of edge 5 into slot 1 reads rows
``{5, 0}`` to ``{5, 15}`` of all four settings SRAMs at once, one row a
cycle, and row ``{5, 3}`` fills slot 1 of local pins 6 and 7 in all eight
tiles.

A swap moves 16 rows a slot, which is 16 rows for ``SLOTS = 1`` at one
row a cycle. The unload of a pin pair runs a few cycles ahead of its
load, because the slots are frozen from the batch-end decision, and its
results go to the rows that the outgoing batch entry names. The swap data needs no
spine stage, because each SRAM stands in the column of the tiles that it
serves. The unload pipeline of the last row (slot select, tile unload
register, top register and the SRAM write) adds about four cycles at the
end:

* ``SLOTS = 1``: 16 row cycles and about 4 more, 20 cycles against 40.
* ``SLOTS = 2``: 32 and 4, 36 cycles.
* ``SLOTS = 3``: 48 and 4, 52 cycles, which misses the bound.

The built swap takes 3 cycles less than this plan, 16 x ``SLOTS`` + 3
from its first table access to its last result write (19 at ``SLOTS =
1``). *Interface*, section Batches and searches, gives the exact counts.

The swap owns the SRAMs from its first access to its last write.
Because ``fakeram_256x128`` has no bit mask, an AHB settings write is a
read-modify-write of the 128-bit row in ``ese_table_port``. How it meets
a swap is given in *Interface*, section Where requests meet.

With its skipped marker, a full-range bisection batch takes about 12
loops of the pattern. With a loop of 2,000 cycles that is 24 us plus a
swap. A search of all 16 edges of all pins, which is 16 batches of one
slot, takes about 400 us.

Clocks and test modes
---------------------

======================================  ==============================  ====================  ==============
clock                                   source                          period                modes
======================================  ==============================  ====================  ==============
``clk``                                 port                            1.0 ns                all
``hclk``                                port, asynchronous to ``clk``   2.5 ns                func
``clk_shift_g0`` to ``clk_shift_g3``    tile root gate outputs          5.0 ns, ``g<n>``      shift, capture
                                                                        rises n ns after
                                                                        ``g0``
``clk_shift_top``                       top root gate output            5.0 ns, rises 4 ns    shift, capture
                                                                        after ``g0``
======================================  ==============================  ====================  ==============

``ese_clock_ctrl`` holds nine root clock gates, one for each tile and one
for the top's registers. In func a tile's gate is enabled while a
search runs, until the last unload of the search is written. It is also
enabled throughout a core reset and the reset's pipeline into the tiles,
because all resets in the design are synchronous. Outside those times
the tiles get no clock, which is what keeps idle power under 15% of full
load. The top's gate stays enabled in func.

In shift and capture a phase counter on the ungated ``clk`` enables each
group's two gates in one cycle of five and the top's gate in the fifth
(groups and order in *Interface*, section Test modes). Each group pairs a
north and a south tile in different columns. A pulse then clocks at most
one tile of a column, and the shift current is spread along the spine. In
test modes ``ese_clock_mux`` clocks the fabric-domain registers from the
top's root gate instead of ``hclk``, and all chains run on clocks derived
from ``clk``. Capture uses the same pulses with ``scan_en`` low.
It is a slow capture, and at-speed test is not in scope.

The ASAP7 scan flops have only an inverted output and no asynchronous
reset. All resets are therefore synchronous, and the chains invert. In
test modes the synchronous resets come from the ``rst_n`` port through
a ``scan_mode`` mux, and the leaf clock gates take ``scan_en`` as their
test enable. The phase counter, the root-gate enable registers and the
``rst_n`` synchronizer stay out of the chains, and no scanned register
can reset the phase counter. We keep them out because a run of zeros
shifted through a scanned synchronizer would restart the counter and
break the stagger. The phase counter depends on ``scan_mode`` alone, and
patterns can drive ``rst_n`` in capture without disturbing the pulses.
The SRAM wrappers bypass the macro in test modes, and no capture reads an
SRAM output.

Each tile chain holds about 1,400 flops (5,600 over four chains), and the
top's scan flops are cut into 32 equal segments. Since the tiles are
identical, the 32 chains differ by at most one top register, far inside
the 5% balance target. At one bit per five-cycle frame, a chain of about
1,500 flops (1,400 in the tile and its top segment) loads in 7.5 us.

The shift hop from a top segment into a tile launches on the top's pulse
and is captured by the next pulse of the tile's group, 1 to 4 ns later.
For group ``g`` that leaves ``g + 1`` ns for setup and ``4 - g`` ns of
hold margin, and the hops need no special care. The paths that fight hold
are the functional paths between the top and the tiles at the fast
corner, where a tile's clock arrives through its root gate and the tile's
tree (see Clock tree).

Resets
------

``rst_n`` is synchronized to ``clk`` in ``ese_reset_sync`` and pipelined
as a synchronous reset to the top's registers and to all tiles. The tile
root gates stay open while it travels. ``ahb_hresetn`` resets the slave's
bus-facing registers directly, with no synchronizer. It is released on a
rising edge of ``hclk`` and is timed like the other AHB-Lite inputs,
so the slave is out of reset for the first transfer after release.

``ahb_hresetn`` can still be asserted at any time, and an asynchronous
assertion can reach some flops of a pending request and not others. The
held address and data registers in ``ese_cdc`` therefore have no reset,
and only the request flag is reset. Whatever request reaches the core is
then consistent, and it either completes as issued or is dropped. The
core side of the crossing is reset by ``rst_n``. Minimum lengths and the
behaviour of each reset alone are in *Interface*, section Resets.

Floorplan
---------

The block is two rows of four tiles with a spine of SRAMs and shared
logic between them. In the sketch below, which is not to scale, S marks a
settings SRAM and R a result SRAM.

::

                                       clk
                                        |
    +-----------------------------------+-----------------------------------+
    |          north edge: pin-bus ports of pins 0 to 127                   |
    |  +------------+   +------------+  |  +------------+   +------------+  |
    |  |  tile 0 R0 |   |  tile 1 R0 |  |  |  tile 2 R0 |   |  tile 3 R0 |  |
    |  +------------+   +------------+  |  +------------+   +------------+  |
  W |  shared    S0      R0      S1  ---+---     S2      R1      S3         |
    |  logic                                                                |
    |  +------------+   +------------+     +------------+   +------------+  |
    |  |  tile 4 MX |   |  tile 5 MX |     |  tile 6 MX |   |  tile 7 MX |  |
    |  +------------+   +------------+     +------------+   +------------+  |
    |          south edge: pin-bus ports of pins 128 to 255                 |
    +-----------------------------------------------------------------------+

Tile
~~~~

The synthesized tile has 22,793 cells, of which 4,273 are flops, in
2,980 um\ :sup:`2`. Swapping every flop for its scan twin brings that
to about 3,290 um\ :sup:`2`. The first routed tile grew by 7% over its
scan netlist through taps, the clock tree and timing repair (49.5% at
placement, 53.0% routed), so the routed tile needs about 3,290 x 1.07 =
3,520 um\ :sup:`2`. At the 58% target (cells, taps, tree and repair over
the core, without fill) the core is 3,520 / 0.58 = 6,070 um\ :sup:`2`,
and the 2:1 outline on the row and track grid is about 112.3 x 56.2 um.
The floorplan sets the outline from the synthesized area in this way. At
global placement the tile then reads about 54%, and only the routed tile
is held to 58%.

The pin edge is a long edge (north in the tile's frame). Each pin has
16 bits (tag 2, compare 3, strobe code 11), and 32 pins x 16 bits over a
112.3 um edge leaves 3.51 um a pin, or 0.22 um a bit. On M5 at a 0.048 um
pitch that is about five tracks a bit. Each pin's bits stand in pin order
in its segment, with its registers and slots behind them. The spine
edge opposite carries about 120 signals: the load and unload words, the
marker and control, four chain inputs and outputs, and ``clk`` and
``rst_n`` at its centre. The tile routes on M1 to M6 and brings VDD and
VSS out on M6.

Top
~~~

The north row places tiles 0 to 3 as R0 and the south row tiles 4 to 7 as
MX. The pin edges then face the die edges and the spine edges face the
spine. MX keeps the west-to-east pin order, and pins 0 to 127 run west to
east along the north edge and pins 128 to 255 along the south edge.

``fakeram_256x128`` is 16.72 x 84 um with its signal pins on M4 along one
84 um side. The six SRAMs stand upright in the spine with the pin side
facing along the spine, and each is turned (R0 or MY) so that it faces an
open stretch of spine with its registers and the hold buffers that its
50 ps pin hold needs. Settings SRAM ``j`` sits in column ``j``, across
from tiles ``j`` and ``j+4``. Result SRAM 0 stands between columns 0 and 1
and result SRAM 1 between columns 2 and 3. The SRAMs take 6 x 16.72 =
100 um of the spine's length. The shared logic sits at the west end,
where AHB-Lite enters.

The die follows from the tiles and the spine:

* Width: four tiles of 120 um and five channels of 4 um (between the
  tiles and at the east and west edges), 4 x 120 + 5 x 4 = 500 um.
* Height: two tiles of 60 um, a spine of 84 + 2 x 3 = 90 um (the SRAM
  height and 3 um clearance on each side) and two edge channels of 6 um,
  2 x 60 + 90 + 2 x 6 = 222 um.
* Area: 500 x 222 um = 0.111 mm\ :sup:`2`.

==================================  =======  ==================================================
region                              width    contents
==================================  =======  ==================================================
north and south edge channels       6 um     pin-bus port buffers and their hold buffers
between the tiles of a row          4 um     no standard cells, the ``clk`` trunk between
                                             tiles 1 and 2
east and west ends of the rows      4 um     no standard cells
spine                               90 um    SRAMs, shared logic, spine stages, root gates
==================================  =======  ==================================================

All channels are within the 12 um target. We cut no rows in the 4 um
channels, which then need no taps and hold no cells. The edge channels hold
2,048 port buffers each, which at 0.073 um\ :sup:`2` a buffer fill about
5% of a 500 x 6 um channel and leave room for hold buffers. The pin-bus
ports stand on the north and south edges right over the tile pins that
they serve, 3.75 um a pin as in the tile. The west edge carries 167
ports (AHB-Lite, resets, ``hclk``, the pattern sequencer's marker and
batch signals, and scan), placed along the spine's 90 um at about
0.54 um a port. The top routes signals on M1 to M7, and M8 and M9 carry
only power.

Clock tree
----------

``clk`` enters on the north edge in the channel between tiles 1 and 2, at
the middle of the die. The trunk runs down that channel and into the
spine (6 + 60 + 45 = 111 um to the spine's centre line), then along the
spine at most 250 - 64 = 186 um to the centre of column 0 or 3 (column 0
is centred at 4 + 60 = 64 um). The trunk to the nine root gates is
therefore at most about 300 um. The two
root gates of a column sit in the spine near the column centre, and
each drives 45 um to its tile's clock pin at the middle of the spine
edge. The top's root gate sits where the trunk meets the spine.

Port budgets count from the mean clock arrival at the top's registers, and the tiles' pin-edge registers must arrive within 5% of
the period (50 ps) of that mean. We keep the tile's insertion delay to its
pin-edge registers short (about 150 ps at the slow corner, planned) and
balance the top's registers against the root gate, the 45 um branch and
the tile's insertion delay as its timing views give it. A late tile
clock costs hold on the pin-bus inputs at the fast corner, and an early
one costs setup on the strobe codes. The insertion from the ``clk`` port
to the top's registers is planned at about 0.4 ns at the slow corner, and
the timing views of the routed top give the figure.

The pin bus shows how the budgets divide. The top's port buffer and at
most 12 um of channel wire take about 40 ps at the slow corner.

====================  ================================  ==============================
path                  at the top port                   left inside the tile
====================  ================================  ==============================
``strobe_code`` out   1,000 - 500 - 30 = 470 ps         470 - 40 - 50 = 380 ps
``pat_tag``,          1,000 - 450 - 30 = 520 ps         520 - 40 - 50 = 430 ps
``cmp_result`` in
AHB-Lite in and out   2,500 - 1,000 - 75 = 1,425 ps     (top only)
``scan_in``,          5,000 - 2,000 - 30 = 2,970 ps     (shift clocks)
``scan_out``
====================  ================================  ==============================

The tile then keeps 380 ps for its output register's clock-to-output and
its few microns of wire, and 430 ps from its pin to the input register.
Without the balance, a tile in the east column whose pin-edge registers
arrived 150 ps after the mean would have lost 150 ps of the 470 ps.

Hold on the pin-bus inputs is the other side of the same window. An
input may change right at the clock (0 ps minimum input delay), the port
buffer gives at least 10 ps at the fast corner, and a tile clock up to
50 ps late leaves the tile 40 ps short before the register's hold time. The tile
covers that with hold buffers on its input paths, which count toward the
8% hold-buffer area target.

Power grid and IR drop
----------------------

The tile has M1 and M2 rails and M5 and M6 straps, and its supply pins
are its M6 straps. The top adds M7 straps that join the tiles' M6 pins,
and an M8 and M9 mesh fed from bumps on a 50 um area array.

The array over a 500 x 222 um die has 10 x 4 = 40 sites. VDD and VSS
alternate on it, which gives each rail 20 bumps, with a rail's nearest
bumps 50 x 1.41 = 71 um apart on the diagonal. The bumps are given to
sign-off as source points over each bump's pad.

The limit is a 3% drop per rail at 1.25 times the full-load power, which
is 3 / 1.25 = 2.4% at the full-load power that sign-off simulates. The
drops of the two levels add, and we share the 2.4% out between them:

=====  ==========  ============  ========================================
level  share       at 0.7 V      why
=====  ==========  ============  ========================================
tile   0.5%        3.5 mV        fed over all its M6 straps from the M7
                                 straps right above it
top    1.9%        13.3 mV       carries the current sideways from bumps
                                 71 um apart
=====  ==========  ============  ========================================

The same split holds for the functional workload and for shift with
random data. In shift only two tiles pulse in each cycle, at 200 MHz each.

The full-load power is estimated at 250 mW, about 1.2 uW a cell at
1 GHz, which is 250 / 0.111 = 2.3 W/mm\ :sup:`2`. Of that, the six SRAMs
are taken at 2.5 mW each at one access per cycle, 15 mW in all. This is
an estimate, because ``fakeram_256x128`` has no real power model, and the
power and IR figures that include it are marked as estimates. At 0.7 V
the full load draws 357 mA, or 446 mA at 1.25 times, which is about 22 mA
a VDD bump at 1.25 times and 18 mA at full load. As a guide, 18
mA through a bump's share of the top grid must drop at most 13.3 mV,
about 0.7 ohm from a bump to the tile straps that it feeds. This is the
tightest budget of the plan, and we first estimate it at placement with
the planned bump sources.

Idle power (clock running, no search) must stay under 15% of the
full-load standard-cell power, 0.15 x 235 = 35 mW on the estimate. With
the tile gates closed, idle is mostly the trunk, the top's tree and
leakage.

Sign-off
--------

The levels are ``ese_tile`` and ``ese_top``, configured in
``signoff/ese_tile.toml`` and ``signoff/ese_top.toml``, with the modes
``func``, ``shift`` and ``capture``. The top's testbench prints these
figures from its sustained workload (``test=workload``):

=================================  ============  =======
figure                             bound         planned
=================================  ============  =======
``compare_accept_pct``             at least 100  100
``tag_to_strobe_cycles``           at most 5     3
``repeat_end_to_strobe_cycles``    at most 8     7
``swap_cycles``                    at most 40    20
``bisect_repeats``                 at most 11    11
=================================  ============  =======

The project's scripts measure what ``signoff`` does not: tile
utilization, channel widths, the SLVT share, hold-buffer area, the
idle-to-full-load ratio from ``test=idle`` and ``test=workload``, shift
IR, chain balance, a shift simulation through every chain on the final
netlist, a four-state simulation of the control outputs after reset, and
flat timing across the hierarchy. A floorplan check holds the placed
design to the floorplan and scan targets (utilization, pin sides, macro
orientation, chains, routing layers). The faults that the design review
found and the runs that cover them are listed in *Design review*.

Change 1: repeat-limit flag (release 1.1)
-----------------------------------------

After a search the test program had to read all 4,096 result words to
learn whether ``REPEAT_LIMIT`` had stopped any slot short. Release 1.1
adds ``STATUS[3]`` (``LIMIT``), which is set by a swap that writes such a
result, and a revision field in ``ID[7:4]``, which reads 1. *Interface*
gives both fields, the cases where requests meet, and the revision in
which each field appears. Everything else is unchanged, and the tiles are
not touched.

The flag is set from the result write request, that is the swap's write
valid and the unload data at the result SRAMs' wrapper inputs, so it
rises one cycle before the SRAM write and two before ``DONE``. A read
that returns ``DONE`` set and ``BUSY`` clear therefore always sees the
search's final value.

How the ECO is built
~~~~~~~~~~~~~~~~~~~~

Release 1.0 stays buildable as it was. Its RTL, constraints and flow
scripts are unchanged, so ``make`` still builds the 1.0 top and
``signoff/ese_top.toml`` still signs it off. The RTL change and the
testbench and model change are patches in ``eco/``, which ``make``
applies to a copy of the sources in ``build/eco1``. The patched RTL is
synthesized with the 1.0 top's settings, and that netlist is the
reference for sign-off's equivalence check.

No tool computes a functional patch, so ``eco/plan_patch.py`` works out
the logic difference. It simulates the patched RTL (in Yosys's generic
cells, for its signal names), the patched synthesis and the routed 1.0
netlist from the same random register, port and macro-output values, and
takes a net of the patched synthesis from the 1.0 netlist wherever their
values agree. Matching values on random stimulus is not a proof, and the
equivalence check is what proves the result. A net that the stimulus
seldom moves is never matched, and its logic is copied instead. The
difference then holds:

* the flag's scan flop, named as synthesis names it, and its next-state
  cone, copied from the patched synthesis down to the 1.0 nets that carry
  the result words, the write request, the reset and the decoded
  ``START`` terms;
* for read bits 3 and 4, a term that enters at the output of each bit's
  1.0 mux, so the buffered and repaired read-word mux along the spine is
  kept. The term is the crossing's answer, no table response, and the
  offset of ``STATUS`` (with the flag) or of ``ID``, since the register
  read word is decoded from the offset alone.

The ECO is a scripted stage on the routed 1.0 database
(``flow/ese_top_eco1``):

#. The new cells are placed at the mean place of the cells on their nets,
   in free sites, with every start cell locked. The final top has fill in
   every free site, so the fill is taken out and put back at the end.
#. The flag joins the clock leaf of the nearest register on the top's
   root gate, the scan enable of its neighbour, and the chain segment of
   the nearest top scan flop, between that flop and the next.
#. Every net that took or lost a pin is routed again, and the routed
   database is extracted in a session of its own.
#. Repair may add buffers and may resize new cells only, without margins
   so that it takes up only what the patch made worse. Whatever it
   changes is legalized with every other cell locked and routed.
#. The fill goes back, and the 1.0 top's final stage extracts and reports
   the result.

The 1.1 top has its own sign-off configuration,
``signoff/ese_top_eco1.toml``, with the locked limits of the top, every
item of the 1.0 top's sign-off, the routed tile's views for its levels
check, and a frozen table against the routed 1.0 top that keeps pins,
pin order, outline, placement and the clock tree.

Bounds of the ECO
~~~~~~~~~~~~~~~~~

The 1.1 sign-off holds the frozen figures to these goals. The planner
gives the difference as 66 cells (the flag, 51 cells of its next-state
cone and 14 of the read terms), each driving one new net, and 90 nets of
1.0 that feed them, among them the reset, the write request, the result
words, the ``START`` terms and the two read bits' mux outputs.

=================  =====  ==================================================================
figure             bound  derivation
=================  =====  ==================================================================
``cells_moved``    0      every start cell is locked while the new cells are placed
``cells_added``    82     66 cells of the difference, and a repair allowance of 16, one
                          buffer for each result word's detector output, whose nets are the
                          ones that cross the spine. Fill is not counted.
``nets_rerouted``  239    66 nets of the difference; 93 nets that take or lose a pin (the
                          90 input nets, the clock leaf, the scan enable and the chain net
                          that is cut); 32 for the repair allowance (each buffer adds a net
                          and splits one); and a rip-up allowance of 48, a quarter of those
                          191, for neighbours that the router reroutes to clear spacing
=================  =====  ==================================================================

Fill is taken out and put back whole, and the fill stage gives every
filler its row and site in its name, so only the fill beside the new
cells differs from 1.0. Sign-off counts neither the fill that went nor
the fill that came.
