Interface
=========

Sublette-ESE sits between the tester's pattern sequencer, its 256 pin
channels and the host. Every core cycle each pin brings an edge tag and
gets back a strobe code, and each comparator returns a slot tag with a
pass bit. At each repeat end of the looped pattern every edge slot moves
its strobe code by bisection or by a linear step. The host loads the
settings table, writes a batch list and starts a search over AHB-Lite,
and reads the results table when the search is done.

This page gives what is seen at the ports and registers of ``ese_top``,
fully enough to verify the design from. Cycle numbers count core
(``clk``) cycles. An input "in cycle n" is sampled by the rising edge
that ends cycle n, and an output "in cycle n" is launched by the rising
edge that starts it.

Parameters
----------

===============  =====  =================================================
name             value  meaning
===============  =====  =================================================
``PINS``         256    pins, 32 in each of the eight tiles
``SLOTS``        1      edge slots per pin (accepted range 1 to 3)
``EDGES``        16     edges per pin in the tables
``BATCHES``      16     entries of the batch list
``CODE_BITS``    11     strobe code width
``COUNT_MAX``    1023   compares counted per slot and repeat
===============  =====  =================================================

Ports
-----

Pin ``p`` lies in tile ``p / 32``. Its fields in the pin bus are
``pat_tag[2p+1:2p]``, ``cmp_result[3p+2:3p]`` and
``strobe_code[11p+10:11p]``.

=======================  =====  =====  =========  =============================================
port                     width  dir    clock      function
=======================  =====  =====  =========  =============================================
``clk``                  1      in                core clock, 1.0 GHz
``rst_n``                1      in     async      core reset, active low
``hclk``                 1      in                fabric clock, 400 MHz, asynchronous to ``clk``
``ahb_hresetn``          1      in     ``hclk``   AHB-Lite reset, active low
``ahb_hsel``             1      in     ``hclk``   slave select
``ahb_haddr``            16     in     ``hclk``   byte address
``ahb_htrans``           2      in     ``hclk``   transfer type
``ahb_hwrite``           1      in     ``hclk``   write
``ahb_hsize``            3      in     ``hclk``   transfer size, only 2 (word) is accepted
``ahb_hwdata``           32     in     ``hclk``   write data
``ahb_hready``           1      in     ``hclk``   bus ready
``ahb_hreadyout``        1      out    ``hclk``   slave ready
``ahb_hrdata``           32     out    ``hclk``   read data
``ahb_hresp``            1      out    ``hclk``   response, 1 is ERROR
``ahb_irq``              1      out    ``hclk``   search done interrupt, level
``pat_repeat_end``       1      in     ``clk``    repeat-end marker, one cycle
``pat_batch``            4      out    ``clk``    index of the batch that the slots hold
``pat_batch_valid``      1      out    ``clk``    ``pat_batch`` names a loaded batch
``pat_tag``              512    in     ``clk``    edge tag of each pin
``cmp_result``           768    in     ``clk``    slot tag (2) and pass bit of each pin
``strobe_code``          2816   out    ``clk``    strobe code of each pin
``scan_mode``            1      in     static     test mode
``scan_en``              1      in     static     shift enable in test mode
``scan_in``              32     in     shift      chain inputs
``scan_out``             32     out    shift      chain outputs
``scan_phase``           1      out    ``clk``    marks the core cycle of the top's shift pulse
=======================  =====  =====  =========  =============================================

An edge tag or a slot tag of 0 is no edge, and 1 to 3 name slots 0 to
2. The pass bit of ``cmp_result`` is bit 2 of the pin's field and the
slot tag bits 1 and 0. A tag that names a slot above ``SLOTS - 1`` is
treated as 0.

Settings and results
--------------------

Each pin has 16 edges. A settings entry is one 32-bit word.

=========  ==========  ====================================================
bits       field       meaning
=========  ==========  ====================================================
10:0       ``lower``   lower bound of the search
21:11      ``upper``   upper bound of the search
29:22      ``step``    linear step
31:30      ``mode``    0 off, 1 bisection, 2 linear, 3 reserved (acts as off)
=========  ==========  ====================================================

A result is 16 bits, read as the low half of a word.

=====  ================  =============================================================
bit    field             set when
=====  ================  =============================================================
10:0   ``code``          the slot's strobe code when the batch ended
11     ``converged``     the search converged on ``code``
12     ``out_of_range``  the edge is outside the bounds, or the settings are invalid
13     ``no_compare``    a measured repeat ended with no compare for the slot
14     ``never_failed``  converged, and no measured repeat failed
15     ``valid``         the slot was loaded with mode bisection or linear
=====  ================  =============================================================

A slot that ends its batch with ``valid`` set and ``converged``,
``out_of_range`` and ``no_compare`` clear was stopped by the repeat limit.

Slot operation
--------------

A slot holds its bounds, step, mode and current code, a 10-bit pass
count, a 10-bit compare count, and flags. A compare result whose slot
tag names the slot adds one to the compare count, and one to the pass
count if its pass bit is set. Both counts stop once the compare count
reaches 1023, so the decision rests on the first 1023 compares of the
repeat.

A repeat end is either measured or skipped (see Batches). At a skipped
repeat end every slot clears its counts. At a measured repeat end every
active slot decides, and then clears its counts. A slot is active when
its mode is bisection or linear and it is not yet done. A slot is done
once it has converged, is out of range or has seen a repeat with no
compare, and a slot of mode off counts as done from its load.

The decision at a measured repeat end is taken in this order:

#. Invalid settings (``lower`` above ``upper`` in either mode, or a
   ``step`` of 0 in linear mode). The slot is out of range and done.
#. No compare (a compare count of 0). The slot keeps its code and
   bounds, sets ``no_compare`` and is done.
#. Otherwise the repeat passed when twice the pass count is at least the
   compare count. The mode then decides, as below.

Bisection starts at the code ``(lower + upper) / 2``, with the sum taken
over 12 bits and rounded down. At a decision:

* If the bounds are equal, the slot converges on a pass and is out of
  range on a fail, and the bounds stay as they are.
* On a pass ``upper`` becomes the code. On a fail ``lower`` becomes the
  code plus one. The new code is the midpoint of the new bounds.
* If the bounds are now equal, the slot is done. It has converged on
  that code if any measured repeat of the batch passed, and is out of
  range otherwise, because the upper bound was never strobed.

Over the full range (0 to 2047) a bisection converges at its 11th
measured repeat end. For example, with the edge between codes 1499 and
1500 the codes strobed are 1023, 1535, 1279, 1407, 1471, 1503, 1487,
1495, 1499, 1501 and 1500, and the result is 1500, converged.

Linear search starts at the code ``lower``. At a decision, a pass
converges on the current code. On a fail, the code plus ``step`` is
formed over 12 bits. If that sum is above ``upper`` the slot is out of
range and keeps its code, otherwise the sum becomes the code.

``never_failed`` is set with ``converged`` when no measured repeat of the
batch failed. It tells the host that the edge may lie at or below
``lower``.

The strobe code returned for a tag is the code of the slot that the tag
names. A tag of 0, a tag that names a missing slot and a slot of mode
off give the code 0.

Pin pipeline
------------

======================================  ================================================
event                                   effect
======================================  ================================================
``pat_tag`` of pin p in cycle n         ``strobe_code`` of pin p in cycle n + 3
``cmp_result`` of pin p in cycle c      counted in the repeat that the next marker ends
``pat_repeat_end`` in cycle m           tags from cycle m + 4 get the new codes, which
                                        reach ``strobe_code`` from cycle m + 7
======================================  ================================================

A compare result in cycle c belongs to the repeat ended by the first
marker in a cycle after c. A compare result in the same cycle as a marker
therefore counts in the next repeat, and so does every later one. Tags in
cycles m + 1 to m + 3 still get the old codes. Each pin accepts one
compare result in every cycle.

The pattern sequencer must keep its markers at least 16 cycles apart,
and a repeat starts only after the previous repeat's marker. Its fixed
loop gap must give the first tag of a repeat at least 4 cycles after the
previous marker. Markers that arrive while no search runs are ignored.

Batches and searches
--------------------

A batch list of up to 16 entries names, for each slot, the edge that it
searches. The host writes the settings table and the list, then starts a
search. A search runs the batches from entry 0 to entry
``BATCH_COUNT - 1``.

Each batch goes through these steps:

#. A swap loads the batch. For every slot and every pin the swap reads
   the settings entry of the edge that the batch entry names for that
   slot, and loads the slot with it. The first swap of a search only
   loads, because the previous search has written all its results.
#. When the last load has reached the slots, ``pat_batch`` takes the
   batch index and ``pat_batch_valid`` rises. The pattern sequencer
   applies that batch's tag map from its first repeat that starts after
   ``pat_batch_valid`` rises.
#. The first marker in or after the cycle in which ``pat_batch_valid``
   rises is skipped, because its repeat may have started with the old
   map. Every slot clears its counts there. Each later marker is
   measured.
#. The batch ends when every slot is done, or when ``REPEAT_LIMIT`` is
   not 0 and that many measured repeat ends have passed.
   ``pat_batch_valid`` then falls in cycle m + 2 after a marker in cycle
   m that reaches ``REPEAT_LIMIT``, in cycle m + 9 after one that leaves
   every slot done, and 4 cycles after it rose for a batch with no
   active slot. No later marker of this batch is measured.
#. The next swap unloads the batch's results and loads the next one.
   Each slot's result goes to the results entry of the edge that the
   outgoing batch entry names for it. After the last batch a swap only
   unloads. The search is then done.

A full-range bisection batch therefore takes one skipped and 11 measured
repeat ends. While a swap runs, markers are neither measured nor counted
as skipped, and tags may get the old or the new code of a slot that is
being loaded. From ``START`` until ``pat_batch_valid`` first rises, and
from the end of the last batch until the tile clocks stop a few cycles
after ``BUSY`` clears, ``strobe_code`` is undefined. ``LAST_REPEATS``
gives the number of measured repeat ends of the last batch that ended.

A swap has a fixed length, because it walks 16 table rows a slot at one
row a cycle. Between two batches of a search ``pat_batch_valid`` is low
for exactly 16 x ``SLOTS`` + 6 cycles, which is 22 cycles at
``SLOTS = 1``. ``LAST_SWAP`` counts the last swap from its first table
access to its last, both ends included, as follows:

=======================================  ====================  =================
swap                                     ``LAST_SWAP``         at ``SLOTS = 1``
=======================================  ====================  =================
first of a search, loads only            16 x ``SLOTS``        16
between two batches, unloads and loads   16 x ``SLOTS`` + 3    19
after the last batch, unloads only       16 x ``SLOTS``        16
=======================================  ====================  =================

All of them stay within the bound of 40 cycles for one or two slots.

Address map
-----------

Only word transfers (``ahb_hsize`` of 2) at word-aligned addresses are
accepted. Any other size, an unaligned address, an unmapped address and
the cases named below end with an ERROR response and have no effect.

===================  ==============  =======================================================
address              region          access
===================  ==============  =======================================================
0x0000 to 0x007C     registers       see Registers
0x4000 to 0x7FFC     settings table  read and write; entry of pin p, edge e at 0x4000 + 64p + 4e
0x8000 to 0xBFFC     results table   read only; result of pin p, edge e at 0x8000 + 64p + 4e
===================  ==============  =======================================================

Registers
---------

========  ================  ======  =======================================================================
offset    name              access  fields
========  ================  ======  =======================================================================
0x000     ``ID``            RO      [31:16] 0x5E5E, [7:4] revision, [3:0] ``SLOTS``
0x004     ``CTRL``          RW      [0] ``START``, write 1 to start a search, reads 0; [8] ``IRQ_EN``
0x008     ``STATUS``        RO      [0] ``BUSY``; [1] ``DONE``, write 1 to clear; [2] ``SWAP``; [3] ``LIMIT``; [7:4] active batch
                                    (the batch that the running swap loads, from the swap's start; the last batch after a
                                    search; 0 after a core reset); [8] ``pat_batch_valid``
0x00C     ``BATCH_COUNT``   RW      [4:0] number of batches, 1 to 16, reset 1
0x010     ``REPEAT_LIMIT``  RW      [15:0] measured repeat ends per batch, 0 for no limit, reset 0
0x014     ``LAST_REPEATS``  RO      [15:0] measured repeat ends of the last batch that ended
0x018     ``LAST_SWAP``     RO      [7:0] cycles of the last swap
0x040     ``BATCH_ENTRY``   RW      16 words at 0x040 + 4n; [3:0] edge of slot 0, [7:4] slot 1, [11:8] slot 2;
                                    fields of slots above ``SLOTS`` - 1 are unused
========  ================  ======  =======================================================================

Offsets 0x01C to 0x03C are unmapped. Unused bits read 0 and ignore
writes. Fields without a stated reset value reset to 0. Writes to
``ID``, ``LAST_REPEATS`` and ``LAST_SWAP`` are ignored with OKAY. Writes
to the results table end with ERROR.

``BUSY`` is set by ``START`` and cleared when the last unload of the
search is written, in the same cycle as ``DONE`` is set. ``ahb_irq`` is
high while ``DONE`` and ``IRQ_EN`` are both set. It follows them within
one ``clk`` cycle and three ``hclk`` cycles, and it is low from the
first ``hclk`` edge of ``ahb_hresetn`` until two ``hclk`` cycles after
its release.

``LIMIT`` tells the host that ``REPEAT_LIMIT`` stopped at least one slot
of the search, so it need not read all 4,096 results to find out. It is
set when a swap writes a result with ``valid`` set and ``converged``,
``out_of_range`` and ``no_compare`` clear (see Settings and results).
It is cleared when a write of 1 to ``START`` is accepted and by the core
reset, and writes to ``STATUS`` leave it unchanged. A read that returns
``DONE`` set and ``BUSY`` clear returns the final ``LIMIT`` of the search
that set ``DONE``, including a slot stopped in its last batch, because
that batch's results are written before ``DONE`` is set. A batch whose
last active slot converges at the marker that reaches ``REPEAT_LIMIT``
writes that slot as converged, so it does not set ``LIMIT``.

The revision field of ``ID`` is 0 in release 1.0 and 1 in release 1.1.
``LIMIT`` first appears in revision 1, and in revision 0 ``STATUS[3]``
reads 0.

While ``BUSY`` is set, a write of 1 to ``START`` and any write to
``BATCH_COUNT``, ``REPEAT_LIMIT`` or ``BATCH_ENTRY`` end with ERROR and
change nothing. A write of 0 to ``START`` (to change ``IRQ_EN``) is
accepted while ``BUSY`` is set. A write whose bits [4:0] give a
``BATCH_COUNT`` of 0 or above 16 ends with ERROR.

Where requests meet
-------------------

=========================================  ===================================================================
case                                       outcome
=========================================  ===================================================================
table access during a swap                 the access waits (``ahb_hreadyout`` low) until the swap's last
                                           SRAM access, then completes
settings write whose read was done when    the merged entry is written after the swap, so it misses the batch
a swap starts                              that the swap loads
settings write and table read of one       taken in bus order; a read after an OKAY write returns the new value
entry
settings write under way when              may or may not reach the batch that the next swap loads; one
``pat_batch_valid`` falls                  answered before the fall reaches it
results read whose address phase comes     waits for the swap, so it returns what the swap wrote
after ``pat_batch_valid`` falls
two slots of one batch entry that name     the highest slot's result is written
the same edge (``SLOTS`` above 1)
marker during a swap                       not measured, not skipped
compare result in a marker's cycle         counts in the next repeat
marker in the cycle ``pat_batch_valid``    that marker is the skipped one
rises
``DONE`` cleared as a search ends          ``DONE`` is set
``START`` with ``DONE`` set                accepted; ``DONE`` stays set until the host clears it
``START`` with ``DONE`` and ``LIMIT`` set  accepted; ``LIMIT`` clears, ``DONE`` stays set, and ``LIMIT``
                                           then belongs to the running search
``LIMIT`` set and ``START`` in one cycle   cannot meet, because ``START`` is refused while ``BUSY`` is
                                           set and results are written only while it is set
slot converges at the limit's marker       written as converged, so ``LIMIT`` is not set by it
``LIMIT`` set and core reset               the reset clears ``LIMIT``
=========================================  ===================================================================

AHB-Lite transfers
------------------

A transfer is accepted when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. IDLE and BUSY transfers get a zero-wait OKAY.
Every accepted transfer is passed to the core clock domain, so it takes
several wait states. The number of wait states is not fixed, and a test
must accept any number. An ERROR takes two cycles, the first with
``ahb_hreadyout`` low. Read data is valid in the cycle in which
``ahb_hreadyout`` is high with an OKAY response.

Resets
------

``rst_n`` resets the core domain. It is asynchronous, is synchronized to
``clk`` and reaches the tiles through a short pipeline. It must stay low
for at least 16 ``clk`` cycles, which covers the synchronizer, the
pipeline into the tiles and the fabric side seeing the core go down and
dropping its request.

``ahb_hresetn`` resets the fabric side of the AHB-Lite slave. It may fall
at any time, and it rises on a rising edge of ``hclk``. It must stay low
over at least one rising edge of ``hclk``.

==================================  ==================================================================
situation                           behaviour
==================================  ==================================================================
core in reset                       markers and compare results from the cycle in which ``rst_n`` falls
                                    have no effect; ``strobe_code`` 0 from 10 cycles
                                    after ``rst_n`` falls; ``pat_batch`` 0, ``pat_batch_valid`` 0
AHB access while the core is in     ends with ERROR, no effect
reset, or before it is ready
core reset during an AHB access     the access ends with ERROR; a table write may or may not have
                                    been done
core reset during a search          the search is abandoned; the tables keep their contents, results
                                    of the unfinished batch are not written; a swap that the reset
                                    cuts may have written part of its results
fabric reset during an AHB access   the access is done completely in the core or not at all; the core
                                    side returns to idle without a response
first transfer after                waits until the crossing has cleared, then completes
``ahb_hresetn`` rises
==================================  ==================================================================

The core is ready 11 ``clk`` cycles after ``rst_n`` rises, and the
fabric side sees it up to three ``hclk`` cycles later. A transfer that
finds the core in reset or not ready ends with ERROR, and one that a
core reset cuts ends with ERROR within 4 ``clk`` cycles and 5 ``hclk``
cycles of the fall. Registers take their reset values, the batch list
is all zero and no search runs. The settings and results tables are not reset.

Test modes
----------

=========  ===============  =============  ===================================================
mode       ``scan_mode``    ``scan_en``    clocks
=========  ===============  =============  ===================================================
func       0                0              ``clk`` and ``hclk``
shift      1                1              one ``clk`` pulse in five to each tile group and
                                           the top, staggered by 1 ns
capture    1                0              as shift
=========  ===============  =============  ===================================================

A phase counter on ``clk`` runs from 0 to 4 while ``scan_mode`` is high.
At phase 0 to 3 tile groups 0 to 3 get one clock pulse, and at phase 4
the top's registers, fabric side included, get theirs. Group 0 is tiles
0 and 6, group 1 tiles 1 and 7, group 2 tiles 2 and 4 and group 3 tiles
3 and 5. ``scan_phase`` is high in the cycle of the top's pulse, and it
is low in func.

Chain ``c`` runs from ``scan_in[c]`` through a segment of top registers
and then through chain ``c mod 4`` of tile ``c / 4`` to ``scan_out[c]``.
``scan_in`` is sampled at the top's pulse, and ``scan_out[c]`` changes
after the pulse of tile ``c / 4``'s group. The chains invert, because
the scan flops have only an inverted output. In a capture frame the
groups capture in order 0 to 3 and the top last, so top registers fed by
a tile take values that the tile captured in the same frame. The SRAMs
are bypassed in test modes. The tables' contents are undefined after a
test mode. The pin-edge registers are on the chains, so in test modes
``strobe_code`` carries scan data, and it returns to 0 with the next
core reset in func. The tester changes ``scan_en`` only with
``clk`` stopped after a cycle in which ``scan_phase`` is high.
