ese_top ECO 1: repeat-limit flag and revision field (release 1.1)
=================================================================

Release 1.1 adds ``STATUS[3]`` (``LIMIT``) and the revision field
``ID[7:4]`` to the routed 1.0 top as a functional ECO. This is an
all-layer ECO, because the release carries no spare cells: the new cells
take free sites, and their wires use every routing layer of the top. The
runs below are this session's working-tree builds on the 1.0 top of the
same session, which is the release 1.0 design rebuilt from its own files
(``make -j2 signoff THREADS=7``, 3 h 19 min, SIGNOFF PASS at both
levels). The stage scripts are ``flow/ese_top_eco1``, the planner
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
