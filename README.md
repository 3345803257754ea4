# Sublette-ESE

Release 1.0: this commit, whose design files are those of commit ca8e681
(see `doc/release.rst`).

Sublette-ESE is the concurrent output-edge search engine of a 256-pin
tester timing ASIC. While the tester loops a pattern, every pin searches
for the strobe delay at which its output edge passes half the time, by
bisection or by a linear step at each repeat end. It is built in ASAP7 at
1.0 GHz as eight hardened 32-pin tiles (`ese_tile`, 112.32 x 56.16 um)
and a top (`ese_top`, 470.88 x 214.11 um) that holds the AHB-Lite slave,
the repeat sequencer, the batch swap and six 256x128 SRAMs. Each pin has
one edge slot (`SLOTS` is 1). The documents in `doc/` are the
specification, the interface, the integration notes, the design review
and the release note, and `runs/` keeps the run table and the run
records.

![ese_top routed: tiles in two rows, SRAMs and shared logic in the spine](runs/ese_top_final.png)

Both levels are signed off. One `make signoff` in a clean clone of
commit ca8e681 (`make -j2 signoff THREADS=7`, build folder empty) rebuilt
both levels from the RTL to GDS, ECO included, and gave SIGNOFF PASS for
`ese_tile` (27 checks) and for `ese_top` (29 checks), and every one of
the project's own checks passed. `signoff run --release` then passed at
both levels on that build. No item is pending, so `signoff/pending` was
removed.

## Targets

Every figure comes from one `make signoff THREADS=7` (run as `make -j2`)
in a clean clone of commit ca8e681, unless the run column names another.
Bench figures come from the sustained workload (`test=workload`). Power
and IR figures include the six SRAMs at 2.5 mW each, so they are
estimates.

| target | limit | `ese_tile` | `ese_top` | run |
|---|---|---|---|---|
| setup, every mode, SS | met | +22.4 ps (func), +423.5 ps (shift, capture) | +6.3 ps (func), +90.1 ps (shift, capture) | sign-off slack |
| hold, every mode, SS, TT and FF | met | +2.2 ps (FF) | +3.8 ps (shift and capture, FF), +7.4 ps (func, FF) | sign-off slack |
| uncertainty 30 ps (`clk`), 75 ps (`hclk`), 8 ps hold | in every mode | met | met | sign-off sdc |
| port budgets: 450 ps in, 500 ps out, AHB-Lite 1,000 ps | met | met | met | sign-off slack |
| registers at ports within 50 ps of the mean | met | 13.2 ps | 34.1 ps (SS, `u_results_0.wdata_q[29]`, head of chain 21) | sign-off clocks |
| edge tag to strobe code | at most 5 cycles | | 3 | bench |
| repeat end to every strobe code | at most 8 cycles | | 7 | bench |
| compare results accepted | one a pin and cycle | | 100% | bench |
| batch swap | at most 40 cycles | | 19 | bench |
| full-range bisection | 11 repeats | | 11 | bench |
| tile utilization, routed | 58% | 58.6% | | `make tile-targets` |
| top channels | at most 12 um | | 5.94 um | `make top-check-routed` |
| die area goals | tile 6,400 um2, top 105,000 um2 | 6,307.9 um2 | 100,820 um2 | sign-off goals |
| SLVT share | at most 25% | 0% | 0% | `make tile-targets`, `make top-targets` |
| hold buffers | under 8% of cell area | 3.14% | 5.80% | `make tile-targets`, `make top-targets` |
| idle power | at most 15% of full load | 0.17% | 9.43% of the chip (top and 8 tiles) | `make tile-power`, `make top-power` |
| static IR, full load | tile 0.5%, top 1.9% | VDD 0.33%, VSS 0.36% | VDD 0.82%, VSS 0.57% | sign-off ir |
| static IR, shift with random data | tile 0.5%, top 1.9% | VDD 0.082%, VSS 0.088% | VDD 0.68%, VSS 0.43% | `make tile-power`, `make top-power` |
| chip IR at 1.25 times load, tile plus top | 3% a rail | | full load VDD 1.45%, VSS 1.16%; shift VDD 0.95%, VSS 0.64% | the four rows above |
| scan chains | at most 32, within 5% | 4 of 1,068 to 1,069 | 32 of 1,138 to 1,139 (0.09%) | `make tile-chains`, `make top-chain-check` |
| shift simulation, final netlists, staggered pulses | passes | passes | passes (32 chains, 71,952 bits) | `make tile-shift`, `make top-shift` |
| flat timing, both netlists and SPEFs | met | | met in every mode at SS and FF (func SS setup +6.3 ps, FF hold +2.2 ps) | `make flat-timing` |
| mutants caught | 85% and 70% | 27 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | sign-off coverage |

The chip IR row adds each rail's drop in the tile and in the top and
scales the sum by 1.25, since the drop is linear in the load. The top's
sustained search draws 77.3 mW in sign-off's power run, 69.2 mW of it in
the eight tiles (6.54 mW each, from the tile's own run) and the six SRAMs.

## Closed and open

Closed in this release: the chain heads (functional setup from
`scan_in` into the fabric registers, and the port skew of a chain head),
equiv and rtl of the top, the bump feeds (both rails now have 144 feed
points), the flat session's case analysis, which it now checks, and the
tile's own typical timing view. The run record is
`runs/ese_top_closure.rst`.

Known weaknesses, none of them a failing check:

- Eight mutants survive (top 10, 99 and 103, tile 2, 4, 14, 95 and 105).
  None of them shows at the ports within the interface's rules, and the
  five tile reasons rest on reading the RTL (`runs/bench.rst`).
- The tile's insertion delay is 219 ps at SS against the planned 150 ps,
  so the top's registers sit about 540 ps from `clk` at SS.
- The `scan_en` tree is held constant in every mode and is not timed.
- SRAM timing, power and IR rest on a typical-only model and the 2.5 mW
  estimate.
- The tile's global-route stage reads its SDC before any parasitics
  exist, and the top's placement record dates from before the flow read
  the mended clock-gate view.

The integration notes list these with the chip-level notes.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, a structural check of the AHB request
registers, the four-state check of the control outputs after reset,
`signoff run signoff/ese_top.toml --only lock,design,bench,mutants,coverage`,
the tile flow through global placement with its floorplan check and
`signoff run --early`, and the top flow through its power grid with its
floorplan check and `signoff run --early`. It passed in 18 minutes on 4
threads in a clean clone of commit bf33f5a with an empty `HOME`.

    make signoff THREADS=8

rebuilds both levels from the checkout to GDS, ECO included, and runs the
whole `signoff run` of each level, the project's own checks and the
hand-off views (`make handoff`, into `build/handoff/`). It takes hours
and runs outside CI. `THREADS` is pinned per run, since detailed routing
repeats exactly only at a fixed thread count. Every stage writes a
database under `build/` and reruns only when the content of its inputs
changes. Its parts can be run alone:

| target | what it runs |
|---|---|
| `tile-signoff`, `top-signoff` | the whole `signoff run` of a level |
| `tile-gds`, `top-gds` | a level to GDS, the top through its ECO on the routed database |
| `tile-targets`, `top-targets`, `top-check-routed` | utilization, SLVT share, hold buffers, channels, pin sides, macro orientation and layers |
| `tile-chains`, `top-chain-check` | chain tracing and balance |
| `tile-shift`, `top-shift` | shift, capture and unload through every chain of the final netlist with the staggered pulses (Verilator) |
| `tile-power`, `top-power` | power and IR of the sustained search, the idle run and shift, the idle ratio and shift IR |
| `flat-timing` | both levels' netlists and SPEFs in one OpenSTA session, every mode at both corners |
| `ci-fourstate` | the four-state check in Icarus |
| `tile-views`, `handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode and the clock latency |

Tools, as installed on the build machine: `signoff` 1.6d (the project's
sign-off command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and tclsh with tcllib.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbenches, Python reference model, vector set written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | ORFS synthesis settings and the project's own stage scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review, release note |
| `runs/` | run table, run records, `signoff.csv` and layout pictures |

RTL freeze is at commit 8e06a8e, the last change to `rtl/`. Later runs
called for no RTL change, and any RTL change needs a reason from a
report, a review or a failing test, written in its commit.
