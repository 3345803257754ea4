# Sublette-ESE

Sublette-ESE is the concurrent output-edge search engine of a 256-pin
tester timing ASIC. While the tester loops a pattern, every pin searches
for the strobe delay at which its output edge passes half the time, by
bisection or by a linear step at each repeat end. It is built in ASAP7 at
1.0 GHz as eight hardened 32-pin tiles (`ese_tile`) and a top (`ese_top`)
with an AHB-Lite slave, the repeat sequencer, the batch swap and six
256x128 SRAMs. The specification is in `doc/` (start with
`doc/specification.rst` and `doc/interface.rst`).

![ese_top routed: tiles in two rows, SRAMs and shared logic in the spine](runs/ese_top_final.png)

The design is **not signed off**. The tile signs off: its whole
`signoff run` gave SIGNOFF PASS (27 checks, commit 1dc13a6, and again 26
checks, lock not applicable, in a clean clone of commit 435b32d), and the
project's own checks of the tile pass (utilization 58.6%, shift
simulation, idle ratio, shift IR, chains, SLVT share, hold buffers). The
top of commit de805c0 is routed with 0 router markers and goes through an
ECO on the routed database. Its whole sign-off run (with `--record`,
which wrote its row of `runs/signoff.csv`) gave SIGNOFF OPEN: 25 checks
pass, among them slack in every mode and corner, electrical, routing,
drc, lvs, ir and power, and every miss was on the pending list. That run
bounded `scan_in` into the fabric registers with a 2.5 ns
`set_max_delay`, above the 1 ns limit, which also failed CI's early run,
so commit ed6794f drops it. Under the general 1 ns bound from `clk` to
`hclk` the two chain heads that `scan_in[0]` and `scan_in[1]` reach miss
setup by 223.5 ps at SS (`--only slack,sdc,constrained,exceptions
--record`, which renewed those figures). The top's open items are that
setup miss, the port skew of one chain-head register (63.4 ps against
50), and, for a reason of the command's, equiv and rtl (see Open items
and `signoff/pending`).

## Targets

Bench figures come from the testbench at commit 0a2289b and again from
the tile's whole sign-off run at commit 1dc13a6 (the same values). Tile
figures come from that run (`runs/ese_tile_signoff.rst`). Top figures
come from the top of commit de805c0: its whole sign-off run, its own
checks and its power runs (`runs/ese_top_eco.rst`).

| target | limit | tile | top | run |
|---|---|---|---|---|
| tag to strobe code | at most 5 cycles | 3 | | bench `test=workload` |
| repeat end to every strobe code | at most 8 cycles | 7 | | bench `test=workload` |
| compare results accepted | 100% | 100% | | bench `test=workload` |
| batch swap | at most 40 cycles | 19 | | bench `test=workload` |
| full-range bisection | at most 11 repeats | 11 | | bench `test=workload` |
| setup, every mode, SS | met | +22.4 ps (func) | -223.5 ps (func, 2 endpoints from `scan_in` into fabric chain heads; +18.8 ps elsewhere), +91.5 ps (shift, capture), missed | tile and top sign-off (`runs/ese_top_eco.rst`) |
| hold, every mode and corner | met | +2.2 ps | +4.7 ps (func and shift, FF) | tile and top sign-off |
| tile utilization, routed | 58% | 58.6% | | `make tile-targets` |
| top channels | at most 12 um | | 5.94 um | `make top-check-routed` |
| SLVT share | at most 25% | 0% | 0% | `make tile-targets`, `make top-targets` |
| hold buffers | under 8% of cell area | 3.14% | 6.76% | `make tile-targets`, `make top-targets` |
| idle power | at most 15% of full load | 0.17% | 9.46% of the chip (top and 8 tiles) | `make tile-power`, `make top-power` |
| static IR, functional | tile 0.5%, top 1.9% | 0.36% | 0.81% (5.66 mV, VDD), estimate | tile sign-off; top sign-off's `ir` |
| static IR, shift | tile 0.5%, top 1.9% | 0.088% | 0.67% | `make tile-power`, `make top-power` |
| scan chains | at most 32, within 5% | 4 of 1,068 to 1,069 | 32 of 1,138 to 1,139 (0.09%) | `make tile-chains`, `make top-chain-check` |
| shift simulation, final netlist | passes | passes | passes (32 chains, 71,952 bits, capture order 0 to 3 then top) | `make tile-shift`, `make top-shift` |
| flat timing, both netlists and SPEFs | met | | -224.5 ps (func SS, the same 2 `scan_in` paths), met elsewhere; hold +2.2 ps (FF) | `make flat-timing` |
| mutants | 26 of 30, 14 of 20 | 90% and 90% | 28 of 30, 18 of 20 | tile and top sign-off |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% | tile and top sign-off |


Figures that rest on the SRAM power of 2.5 mW a macro are estimates. The
top's sustained search draws 77.3 mW in sign-off's power run, 69.2 mW of
it in the eight tiles (6.54 mW each from the tile's own run) and the six
SRAMs (2.5 mW each), so the top's IR figure is an estimate.

## Sizes

The first tile synthesis gave 42,554 cells at two slots a pin against a
planned 25,000, and 22,793 at one slot, so `SLOTS` is 1
(`rtl/ese_pkg.sv`). The routed tile has 25,441 cells in 112.32 x
56.16 um. The routed top (commit de805c0) is 470.88 x 214.11 um with 18,950 cells.
The planned sizes at one slot a pin are 22,793 cells a tile and 10,642
for the top (see the specification, section Planned sizes).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, a structural check of the AHB request
registers, the four-state check of the control outputs after reset,
`signoff run signoff/ese_top.toml --only lock,design,bench,mutants,coverage`
(coverage included), the tile flow through global
placement with its floorplan check and `signoff run --early`, and the top
flow through its power grid with its floorplan check and `signoff run
--early`. It passed in 26 minutes on 4 threads in a clean clone of commit ed6794f,
with an empty `HOME`, beside other runs.

    make signoff THREADS=8

rebuilds both levels from the checkout to GDS and runs, level by level,
the whole `signoff run`, the project's own checks and the hand-off views
(`make handoff`, into `build/handoff/`). It runs outside CI. Its parts
can be run alone:

| target | what it runs |
|---|---|
| `tile-signoff`, `top-signoff` | the whole `signoff run` of a level |
| `top-gds` | the top through its ECO on the routed database (`flow/ese_top/eco.tcl`), fill, final report and GDS |
| `tile-targets`, `top-targets` | utilization (tile), SLVT share and hold-buffer area (`scripts/check_layout_targets.tcl`) |
| `tile-chains`, `top-chain-check` | chain tracing and balance (`scripts/check_chains.tcl`) |
| `tile-shift`, `top-shift` | shift, capture and unload through every chain of the final netlist with the staggered pulses (`scripts/check_shift_sim.sh`, Verilator) |
| `tile-power`, `top-power` | sign-off's power and IR runs for the sustained search, the idle run and the shift run, and the idle-to-full ratio and shift IR (`scripts/check_power.tcl`) |
| `flat-timing` | both levels' netlists and SPEFs in one OpenSTA session, every mode at both corners (`scripts/check_flat_timing.sh`) |
| `top-check-routed` | channels, pin sides, macro orientation and layers on the routed top |
| `ci-fourstate` | the four-state check in Icarus |
| `handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels |

No SDC sets a clock-path slew limit, so no slew script is needed; the
sign-off command's own clock slew check applies. Every stage writes a
database under `build/` and reruns only when the content of its inputs
changes. `THREADS` is pinned per run (8 for the figures here), since
detailed routing repeats exactly only at a fixed thread count.

Tools needed, as installed on the build machine: `signoff` 1.6d (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenSTA (`sta`, for flat timing),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and tclsh with tcllib.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbenches, Python reference model, vector set written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | ORFS synthesis settings and the project's own stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## RTL

RTL freeze is declared at commit 8e06a8e, the last change to `rtl/`. The
runs of the first full pass (the tile's sign-off, which passes, and the
top's routed sign-off, whose misses lie in the layout, the clock balance
and the constraints) called for no RTL change. From here on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit. Coverage is 100% of lines and branches (`signoff --only
coverage`, in CI).

## Open items

- The top of commit de805c0 misses on two items, both in
  `signoff/pending`. Functional setup from `scan_in[0]` and `scan_in[1]`
  into the fabric registers that head chains 0 and 1 is -223.5 ps at SS
  under the 1 ns bound on every `clk` to `hclk` path (a 2.5 ns bound of
  its own broke the 1 ns limit and was dropped). The port skew of
  `u_results_0.rdata[30]`, the first flop of chain 21 and so a port
  register for `scan_in[21]`, is 63.4 ps at SS against 50. Both go away
  if the chain stage starts every segment with a core flop whose clock
  arrives near the top's mean; that change needs a new route of the top
  and is the next pass.
- equiv and rtl read the 32 tile `scan_in` pins that the top's chain
  segments feed as differing. `[[inserted]]` takes only ports (tried
  again with signoff 1.6d), so this is a `tool:` row, and the shift
  simulation through all 32 chains stands in.
- `make signoff` ran end to end in a clean clone of commit 435b32d (the
  first ECO, before the fixes of de805c0), on 6 threads: the tile gave
  SIGNOFF PASS (26 checks, lock not applicable outside the project's
  home), and the top reproduced that commit's figures exactly (22
  passed; constrained failed; slack, clocks and electrical open). The
  top of de805c0 was rebuilt in the working tree from placement on and
  signed off there; a clean-checkout run of it is still to be made.
- The top's tree is balanced against the tile's views within 9 ps on the
  mean of SS and FF, but the tile's insertion delay is 219 ps at SS
  against the planned 150 ps, so the top's registers sit about 550 ps
  from `clk`.
- The tile's global-route stage reads its SDC before any parasitics
  exist, so its port references there come from an unrouted tree (the
  top's stage was fixed; the tile still signs off, and was left so that
  its views stay those the top was built on).
- The top's placement figures in `runs/ese_top_place.rst` date from
  before the flow read the mended clock-gate view, so they left the top's
  own registers untimed.
- The top's VSS bumps each cover one M9 strap of their rail and the VDD
  bumps two, so VSS has half the feed points (72 against 144).
- The fabric registers arrive 13 ps after the top's other registers at
  SS in test modes; the ECO's test-mode hold pass covers the shift paths
  that this skew leaves short.
- Four mutants of the top's bench survive with no port-visible difference
  found: 8 (`LAST_SWAP` one higher, which the specification bounds but
  does not fix), 10 and 99 (differ only for a core reset shorter than its
  minimum), 103 (a clock gate held open, power only). The tile's run
  reports survivors 2, 4, 14, 95 and 105 within its 90% score.
