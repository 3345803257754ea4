ese_top clock tree, routing and sign-off
========================================

The top went from its placed database through ``flow/ese_top/chains.tcl``,
``cts.tcl``, ``grt.tcl``, ``drt.tcl``, ``fill.tcl`` and ``final.tcl``
(``make top-route``, then ``make top-gds``), on 8 threads. The first
passes read a copy of the 57.1% tile's views and the later ones the
58.6% tile's. Each pass below was stopped at the stage that showed its
fault, and the fix went into the next.

Registers behind the top's root gate were untimed
-------------------------------------------------

In a scratch clock-tree session every register behind the top's root gate
had no rising clock arrival. In ``func`` the gate's enable is
``!scan_mode || phase_q == 4``, which case analysis holds at 1, and the
kit's ICG view puts a condition on the GCLK falling arc that then
disables its default arc::

   rise -> rise   network latency u_clock_ctrl.phase_q[0]$_SDFF_PP0_/CLK
   fall -> fall   network latency repeat_end_stage2_q[7]$_DFF_P_/CLK

So the flow, placement included, had never timed the top's own registers.
``flow/common/asap7.tcl`` now reads a run-time copy of the SEQ Liberty
without that condition, as the sign-off command does, and fails if it
finds none to remove. The placement figures in ``ese_top_place.rst`` come
from before this fix.

SRAM clocks and the tile root gates
-----------------------------------

The first tree (scratch, on the stitched top) gave the SRAMs a macro tree
of their own, 26 delay buffers long, and their clock pins arrived about
450 ps after the wrapper registers that feed them::

   u_settings_3.we_q$_DFF_P_ -> u_settings_3.u_ram   -433.2 slack (VIOLATED), hold, FF

The SRAM clock pins are now taken off before the tree and joined after it
to the leaf of their nearest wrapper register. The same session showed
the ICGx1 root gate taking 124 ps to drive a tile's clk pin, while the
tile's view assumes a sharp edge, so the eight tile root gates are sized
to ICGx4 in the placement stage.

Balance
-------

The tile's views give its registers' insertion (``max_clock_tree_path``):
202 ps at SS and 99 ps at FF. Balancing at SS alone left the top's
registers 56 ps after the tiles' at FF, because the top's tree has long
spine wires whose delay does not scale with the corner. The stage now
puts delay buffers ahead of the top's root gate, or of every tile's, until
the mean of the two corners' offsets is under 9 ps. On the 58.6% tile
this took three buffers ahead of the top's gate:

=====  ==================  ===================
SS     top 586.2 ps        tiles 578.4 ps
FF     top 339.4 ps        tiles 350.2 ps
=====  ==================  ===================

Port references read before any parasitics
------------------------------------------

The port budgets count from the registers' mean clock arrival, which the
SDC takes when it is read. The global-route stage read it before any
parasitics existed; it now reads it again on the routes.

Clock input of the tile root gates
----------------------------------

Global routing on the 58.6% tile left hold at -247 ps on the tiles' pin
inputs, because one tile root gate's clock arrived 790 ps late at FF::

   19.7  203.7 ^ max_length12990/Y (BUFx24_ASAP7_75t_L)
  784.5  988.2 ^ u_clock_ctrl.u_gate_tile_0.u_icg/GCLK (ICGx4_ASAP7_75t_L)

The net into the gate was 120 um long on the placement estimate, but its
global route ran west to the die edge, along the north channel over the
tile row and back, about 700 um, mostly on M2 and M4. The gate stood in
the strip between the tile's edge and the top of settings SRAM 0, where
the load bus from the SRAM to the tile's pins uses the layers above the
SRAM. Raising the M2 adjustment to 0.6 moved the detour to M4 and did not
shorten it. The gates now stand 8 um into the spine and 3 um east of the
tile's clk pin.

Global-route layer adjustment
-----------------------------

With the gates moved, global routing at the flow's adjustment of 0.25 on
M2 to M7 needed 44 extra passes to clear overflow, at 12% track usage
over the die, and detoured signal and clock nets by hundreds of microns
(494,000 um of wire, one clock net of 163 um HPWL on 628 um of guides,
setup -1,114 ps and hold -106 ps on its parasitics). A copy of the same
database routed at 0.10 needed 4 passes and gave 404,000 um, setup
-28.1 ps and hold -25.5 ps, repaired to +6.5 and +5.0 ps with 175 hold
buffers. The stage takes 0.10.

Routed top
----------

Commit 72d3384 and later, 8 threads. The tree took one delay buffer ahead
of the top's root gate (top registers 545.3 ps against the tiles' 536.8 ps
at SS, 325.7 against 333.7 ps at FF on placement parasitics). Detailed
routing ran its 64 passes and ended with 129 markers, all on M5 at
y = 208.3 um along the pin edge of the north tiles, between pin-bus nets
and VSS::

   114 M5 208   (rules: Short 60, Metal Spacing 38, Lef58EolKeepOut 16; pass 15)

The flow's final report (``reports/final_summary.rpt``, extracted
parasitics, ``func.sdc``)::

   slow: setup WNS -103.9 ps, TNS -436.5 ps, hold WNS 5.7 ps, TNS 0.0 ps
   slow: top registers 131.6 to 589.9 ps, mean 536.5 ps; tile registers 501.3 to 538.3 ps
   fast: setup WNS 161.5 ps, TNS 0.0 ps, hold WNS -4.2 ps, TNS -19.9 ps
   fast: top registers 69.8 to 365.4 ps, mean 328.0 ps; tile registers 305.9 to 332.3 ps
   hold buffers 1330, 97.0 um2, 4.37% of the cell area
   SLVT share 0.0% of 18136 cells

Of the eight setup misses at SS, the two worst run from ``scan_in`` to the
SI pins of fabric flops (-103.9 and -86.8 ps). Those paths act only in
shift, the repair view leaves their setup out, and the functional SDC
still gives them the 450 ps budget, so the SDC and the repair view
disagree; the functional SDC needs a reasoned exception for them. The
other misses are core paths from ``u_table_port`` into the response
register of the crossing (-56.2 ps), which met with 6.5 ps to spare on
global-route parasitics and lost it on the extracted routes. The tiles'
registers arrive up to 35 ps before the top's mean at SS and within 22 ps
of it at FF, inside the 50 ps window.

Own checks on the routed top
----------------------------

``scripts/check_shift_sim.sh top build/ese_top/6_final.v
build/ese_tile/6_final.v`` passed: 36,424 scan flops in 32 chains of
1,138 to 1,139, 71,952 bits compared with no mismatch, no pulse or
``scan_out`` timing error in 22,619 cycles, and the capture pulses in the
order of groups 0 to 3 and then the top (Verilator build 295 s, run
12 s).

``scripts/check_flat_timing.sh`` (both netlists and SPEFs, a mode and
corner a session) failed, in ps:

========  ======  =====================  =====================
mode      corner  setup (TNS, endpoints)  hold (TNS, endpoints)
========  ======  =====================  =====================
func      SS      -103.5 (-435.7, 13)    -29.5 (-109.7, 19)
func      FF      +160.9                 -24.5 (-697.9, 95)
shift     SS      -134.9 (-134.9, 1)     -658.8 (-55,053, 92)
shift     FF      +295.1                 -390.0 (-33,167, 96)
========  ======  =====================  =====================

Every session also failed its annotation check: 5,045 drivers had no full
parasitics, so these figures rest on partly estimated wires, and that
fault of the flat session (or of the SPEFs) is open. The functional hold
misses run through the tiles' pins, up to -24.5 ps at
FF, where the tiles' views had shown the top +5.7 ps. The shift hold
misses end on the SI pins of the 110 fabric flops from ``scan_in`` and
the core flops, because in test modes those flops take the top's pulse
through the fabric clock mux and the flow repairs only the functional
view, where that mux passes ``hclk``. The capture rows had not finished
when this record was written.

Whole sign-off run
------------------

``signoff run -j 8 signoff/ese_top.toml --out build/ese_top/signoff_full``
on the routed top (commit 3319327), 31 minutes::

   SIGNOFF FAIL ese_top (not signed off): 20 passed; failed: equiv, rtl, structure, routing, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The passing checks also include parasitics, corners, mutants, levels (on
the tile's passing run) and goals. The failing ones:

============  ======  ==========================================================
check         result  first failing item
============  ======  ==========================================================
lock, size,   pass
design,
bench,
coverage,
gatesim,
placement,
power,
crossings,
grid,
exceptions,
constrained,
sdc, macros,
ir
structure     fail    ``ahb_htrans[0]`` unread; since listed under ``[[allow]]``
                      (``--only structure`` then passed)
equiv, rtl    fail    the 32 tile ``scan_in`` pins that the top's segments feed
                      (a ``tool:`` row in ``signoff/pending``)
electrical    fail    slew 0.3585 ns against 0.32 at ``u_settings_3.wdata_q[42]``
slack         fail    setup -103.5 ps (func SS), hold -4.2 ps (func FF), shift
                      hold -658.9 ps on fabric SI pins, shift setup -200.1 ps
                      from ``u_cdc.core_wdata[14]`` into ``u_tile_0/scan_in[0]``
lvs           fail    one short of VSS to three signal nets (the M5 markers)
routing       fail    60 shorts, 38 spacing and 31 end-of-line markers on M5
drc           fail    47 of M5.AUX.3 (M5 may not bend) at y = 208.30 um
record        fail    no ``ese_top`` row in ``runs/signoff.csv`` yet
clocks        fail    clock slew 108.7 ps at ``u_reset_sync.sync_q[0]`` (TT);
                      port skew of the fabric flops in shift, 0.607 ns
============  ======  ==========================================================

Sign-off's power run of the sustained search gives 77.4 mW (69.2 mW of
it in the tiles and SRAMs) and 0.93% of IR drop (6.49 mV) against 1.9%.

The shift misses have one cause. In test modes the 110 fabric flops take
the top's pulse through the fabric clock mux after ``hclk``'s own tree,
about 0.6 ns after the top's other flops, and the flow repairs only the
functional view. The chain stage also put the fabric flops at the head of
chains 0 and 1, whose tile (group 0) captures 1 ns after the top's pulse,
where a tile of group 3 would give 4 ns.

``make top-targets`` passes (SLVT 0.00% of 18,136 cells, hold buffers
4.37% of the cell area), ``make top-chain-check`` passes (32 chains of
1,138 to 1,139 flops, 0.09% apart) and ``make top-check-routed`` passes.
The top's power runs (``build/power/ese_top_*``, then
``scripts/check_power.tcl``) give::

   ese_top  full load   8.1786 mW, idle   5.7493 mW (standard cells)
   chip     full load  60.4693 mW, idle   5.8359 mW (with 8 tiles)
   chip     idle / full load   9.65% (at most 15%)
   ese_top  shift IR drop   0.5834% (at most 1.9%), IR check pass

The top's own cells keep 70% of their power when idle, because the top's
root gate is always open in ``func``; the tiles' gates close.
``make handoff`` wrote both levels' GDS, LEF, Liberty, netlist, SPEF and
SDC into ``build/handoff/``.

Not yet done
------------

An ECO
round of setup, hold and slew repair on the routed database, the M5
markers at the north pin edge, the fabric clock's balance in test modes,
and a functional exception for ``scan_in`` to the SI pins. What each
stands at is in ``signoff/pending``.
