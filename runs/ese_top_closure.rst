ese_top closure: chain heads, bump feeds and flat case analysis
===============================================================

The top of commit de805c0 (SDC of ed6794f) was left open on two layout
items and two tool rows: functional setup of -223.5 ps at SS from
``scan_in[0]`` and ``scan_in[1]`` into the fabric registers that headed
chains 0 and 1, a port skew of 63.4 ps (limit 50 ps) at
``u_results_0.rdata[30]``, the head of chain 21, and equiv and rtl, which
read the tiles' ``scan_in`` pins as differing. Its VSS bumps also fed
half as many strap points as its VDD bumps. This pass fixed each at its
cause and took the top from the power grid through the ECO again.

Chain heads
-----------

Both layout misses came from the order of the chains. The chain stage put
the 110 fabric registers at the front of the order, so they headed chains
0 and 1. In ``func`` those registers sit on ``hclk``, and ``scan_in``
carries the 450 ps input delay of a core port, which the 1 ns bound on
every ``clk`` to ``hclk`` path cannot hold. The other heads were simply
the first flop of each stretch of the spine, whatever its clock arrival.

The chain stage (``flow/ese_top/chains.tcl``) now puts four core flops
ahead of the fabric registers in each segment that takes some, and the
clock tree stage (``flow/ese_top/cts.tcl``, section Chain heads) picks
each chain's head once the tree is built. Among the first 16 flops of a
segment it moves to the front the core flop whose arrival lies nearest
the top registers' mean at both corners. Fabric flops, flops on a leaf
that also clocks an SRAM, and flops joined to a neighbour through a
buffer are never taken. A segment without a head within 25 ps stops the
stage.

The first run of the new stage stopped with no good head for several
chains (0 to 3 and 6 among them), whose best flops lay 38 ps from a mean
of 561.8 ps at SS. The mean was wrong: the fabric registers were meant to
stay out of it, but their keys were database names with escaped
brackets, which the timer's names never matched, so about 100 fabric
registers at 157 ps pulled it some 20 ps early. In that run the tile
balance, which reads the same mean, had also put a delay buffer ahead of
the top's root gate. With the keys in the timer's
names the mean is 558.6 ps (SS) and 328.3 ps (FF), the balance needs no
delay buffer, and every chain finds a head::

   top register mean 558.6 ps (slow), 328.3 ps (fast)
   chain 0: u_swap.write_addr\[0\]$_DFFE_PP_ (flop 0 of the segment), 18.2 ps from the mean
   chain 3: u_regs.batch_entry\[51\]$_SDFFE_PN0P_ (flop 12 of the segment), 20.6 ps from the mean
   chain 21: u_results_0.wdata_q\[29\]$_DFF_P_ (flop 13 of the segment), 22.1 ps from the mean

The chains stay 1,138 to 1,139 flops long. Before and after, from
``scripts/chain_order.py`` on the final netlists (the first five chains;
the full tables are in *ese_top chain order*)::

   before (de805c0)                                 after
   0  u_ahb_slave.addr[1]$_DFFE_PP_  (fabric)       u_swap.write_addr[0]$_DFFE_PP_
   1  u_cdc.core_wdata[7]$_DFFE_PP_  (fabric)       u_swap.elapsed_q[3]$_SDFFE_PP0P_
   2  u_swap.access_q$_SDFF_PN0_                    u_swap.read_valid$_SDFF_PN0_
   3  u_regs.batch_entry[21]$_SDFFE_PN0P_           u_regs.batch_entry[51]$_SDFFE_PN0P_
   4  u_settings_0.rdata[50]$_DFFE_PP_              u_settings_0.rdata[35]$_DFFE_PP_

Bump feeds
----------

The M9 straps (4 um wide, VDD and VSS 5 um apart, 10 um pitch) ran under
the 16 um pads with each pad centred on a strap, so every VSS pad covered
one VSS strap and every VDD pad two VDD straps (72 against 144 feed
points). The power grid stage now centres every pad on the gap between a
VDD strap and the VSS strap beside it, on M9 across and on M8 along, and
the M8 pitch went from 6 um to 6.25 um so that the 50 um bump pitch is a
whole number of strap pitches on both layers. The array moves by less
than a quarter of a strap pitch from the die's centre. The stage stops
when two pads cover different numbers of straps of their rail; run on the
old bump positions it stopped with
``bump pads cover unequal numbers of straps of their rail (M9 M8): {1 2} {2 3}``.
Now::

   bumps: array at 37.716 33.353 um, 36 pads, each over 2 M9 and 3 M8 straps of its rail, 144 VDD and 144 VSS feed points

equiv and rtl
-------------

``[[inserted]]`` takes ``INSTANCE/PIN`` and ``CELL/PIN`` in its ``hold``
table. With ``"u_tile_*/scan_in*" = 0`` beside ``scan_en = 0``, and with
``"ese_tile/scan_in*" = 0``, equiv passed on the top of de805c0 (6 of 6
items each), and rtl passed with the first form. The configuration keeps
the instance form, with the reason that every tile register ignores
``scan_in`` while ``scan_en`` is low, as the tile's own equiv proves.

Flat timing case analysis
-------------------------

The flat ``func`` session's ``check_setup`` lists 113 fabric registers
with several clocks. OpenROAD on the same database and ``func.sdc``, the
timer that sign-off runs, lists the same 113 pins: the check follows the
clock network through the fabric clock mux whatever the case values. The
timer itself gives those registers ``hclk`` alone (the worst path into
``u_ahb_slave.ahb_hresp`` is captured by ``hclk`` only). So the flat
session had exactly the case analysis of the mode's SDC, which it reads
alone. It now checks that: it reads ``scan_mode`` and ``scan_en`` off the
timer and fails unless they hold the mode's values, and it fails unless
every register of the top takes exactly one clock in the timer's
arrivals. On the top of de805c0 this gave 2,258 of 2,258 in ``func`` and
``shift``. With ``scan_mode`` left free in a copy of ``func.sdc`` the
session failed on both counts::

   case analysis: scan_mode X
   registers of the top on one clock: 2145 of 2258
   FAIL: scan_mode is X in func, where its SDC holds it at 0; 113 registers of the top with no clock or several clocks in func; ...

Results
-------

Working tree of commit c3b0ed7, 8 threads, from the power grid to GDS
(the flow's own figures on extracted parasitics, ``func.sdc``):

==========================  =================  =================
item                        de805c0            c3b0ed7
==========================  =================  =================
setup WNS, SS               +18.8 ps           +6.3 ps
hold WNS, FF                +4.7 ps            +7.2 ps
detailed route, ECO route   0 and 0 markers    0 and 0 markers
hold buffers                6.76%              5.80%
cells                       18,950             18,621
bump feed points            144 VDD, 72 VSS    144 VDD, 144 VSS
==========================  =================  =================

The clean-checkout run (``make -j2 signoff THREADS=7`` in a fresh clone,
build folder empty) was cloned at commit da36683 and fast-forwarded to
commit ca8e681 while the top was in detailed routing. The two differ only
in ``runs/signoff.csv``, which no stage reads and which the top's record
check compares against, so that check saw the renewed slack. Its top is
the same, file for file, as the working tree's 8-thread build: netlist,
DEF, SPEF, database and GDS match in size, the netlists byte for byte,
and every figure below is the same in both.

The run took 2 h 54 min and ended with exit status 0, so every one of
the project's own checks passed as well. Sign-off of its top
(``build/ese_top/signoff_full``, some of its 34 lines)::

   PASS  equiv        6 of 6 items passed, 114 s
   PASS  rtl          6 of 6 items passed, 186 s
   PASS  slack        54 of 54 items passed, 521 s
   PASS  clocks       24 of 24 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1219 s
   PASS  routing      6 of 6 items passed, 1498 s
   PASS  mutants      2 of 2 items passed, 2009 s
   PASS  drc          3 of 3 items passed, 2493 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS ese_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

=====================================  =================  =====================
item                                   de805c0            ca8e681 (clean run)
=====================================  =================  =====================
func setup, SS                         -223.5 ps          +6.3 ps
shift and capture setup, SS            +91.5 ps           +90.1 ps
hold, worst mode and corner            +4.7 ps (FF)       +3.8 ps (shift, FF)
port registers, worst offset, SS       63.4 ps            34.1 ps
IR, full load, VDD and VSS             0.81%, --          0.82%, 0.57%
IR, shift, VDD and VSS                 0.67%, --          0.68%, 0.43%
feed points, VDD and VSS               144, 72            144, 144
flat timing                            func SS -224.5 ps  every mode met
hold buffers                           6.76%              5.80%
=====================================  =================  =====================

The VSS drops of de805c0 were not read off its reports. Flat timing of
the clean run, from ``scripts/check_flat_timing.sh``::

   mode     corner   setup_ps setup_tns_ps  count    hold_ps  hold_tns_ps  count   time_s  result
   func     slow          6.3          0.0      0       18.5          0.0      0      396  PASS
   func     fast        263.0          0.0      0        2.2          0.0      0      402  PASS
   shift    slow         90.1          0.0      0       11.0          0.0      0      343  PASS
   shift    fast        283.4          0.0      0        2.2          0.0      0      348  PASS
   capture  slow         90.1          0.0      0       11.0          0.0      0      369  PASS
   capture  fast        283.4          0.0      0        2.2          0.0      0      359  PASS

The worst path of each check in each mode and corner, from the same
flat sessions (tile paths carry the ``u_tile_N/`` prefix). The hold
figures at FF are the tile's own, inside tile 2, and the top's worst
hold in sign-off is +3.8 ps (shift and capture, FF)::

   =======  ======  =====  ========  ==============================================================  ==========================================================
   mode     corner  check  slack_ps  startpoint                                                      endpoint
   =======  ======  =====  ========  ==============================================================  ==========================================================
   func     SS      setup  6.3       u_results_1.rdata[89]$_DFFE_PP_                                 u_cdc.fabric_rdata[9]$_DFFE_PP_
   func     SS      hold   18.5      scan_in[22]                                                     u_results_0.rdata[52]$_DFFE_PP_
   func     FF      setup  263.0     scan_in[28]                                                     u_results_1.wdata_q[66]$_DFF_P_
   func     FF      hold   2.2       u_tile_2/g_pin[14].u_pin.g_slot[0].u_slot.pass_code[0]$_DFF_P_  u_tile_2/g_pin[14].u_pin.g_slot[0].u_slot.width[0]$_DFF_P_
   shift    SS      setup  90.1      u_clock_ctrl.scan_phase$_DFF_P_                                 scan_phase
   shift    SS      hold   11.0      ahb_hsize[0]                                                    u_ahb_slave.size_ok$_DFFE_PP_
   shift    FF      setup  283.4     u_clock_ctrl.scan_phase$_DFF_P_                                 scan_phase
   shift    FF      hold   2.2       u_tile_2/g_pin[14].u_pin.g_slot[0].u_slot.pass_code[0]$_DFF_P_  u_tile_2/g_pin[14].u_pin.g_slot[0].u_slot.width[0]$_DFF_P_
   capture  SS      setup  90.1      u_clock_ctrl.scan_phase$_DFF_P_                                 scan_phase
   capture  SS      hold   11.0      ahb_hsize[0]                                                    u_ahb_slave.size_ok$_DFFE_PP_
   capture  FF      setup  283.4     u_clock_ctrl.scan_phase$_DFF_P_                                 scan_phase
   capture  FF      hold   2.2       u_tile_2/g_pin[14].u_pin.g_slot[0].u_slot.pass_code[0]$_DFF_P_  u_tile_2/g_pin[14].u_pin.g_slot[0].u_slot.width[0]$_DFF_P_
   =======  ======  =====  ========  ==============================================================  ==========================================================

Not run in this pass: a measurement of the ``scan_en`` tree's latest
arrival, which every mode's SDC holds constant.

Release and record runs
-----------------------

On the clean build, ``signoff run --release`` gave SIGNOFF PASS at both
levels (tile 27 checks, top 29). A separate ``--record`` run of the top,
side by side with the make's own sign-off and the release run, wrote the
top's rows of ``runs/signoff.csv``. Its routing check was killed
(``openroad exited with -9``) while three sign-off runs and their DRC
jobs shared the machine's memory, so that run's own verdict is SIGNOFF
FAIL. The figures that it wrote are the same as those of the make's
sign-off and of the release run, which both passed routing. The tile's
rows date from commit 1dc13a6, and the clean run's record check found
all 25 of them unchanged.

