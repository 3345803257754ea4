# Sublette-ESE

Release 1.1: design files of commit 94728cd. Release 1.0: design files
of commit ca8e681. Both are described in `doc/release.rst`.

Sublette-ESE is the concurrent output-edge search engine of a 256-pin
tester timing ASIC. While the tester loops a pattern, every pin searches
for the strobe delay at which its output edge passes half the time, by
bisection or by a linear step at each repeat end. It is built in ASAP7 at
1.0 GHz as eight hardened 32-pin tiles (`ese_tile`, 112.32 x 56.16 um)
and a top (`ese_top`, 470.88 x 214.11 um) that holds the AHB-Lite slave,
the repeat sequencer, the batch swap and six 256x128 SRAMs. Each pin has
one edge slot (`SLOTS` is 1). Release 1.1 adds the repeat-limit flag
`STATUS[3]` (`LIMIT`) and the revision field `ID[7:4]` to the top, as a
functional ECO on the routed 1.0 top. The documents in `doc/` are the
specification, the interface, the integration notes, the design review
and the release notes, and `runs/` keeps the run table and the run
records.

![ese_top routed: tiles in two rows, SRAMs and shared logic in the spine](runs/ese_top_final.png)

Both releases are signed off. The release run of 1.1 is
`make -j2 signoff THREADS=7` in a clean clone with an empty build
folder, which ended on commit 94728cd (the run record *ese_top ECO 1*
tells how its three invocations went). It gave SIGNOFF PASS for
`ese_tile` (27 checks), for the 1.0 top (29 checks) and for the 1.1 top
(`signoff/ese_top_eco1.toml`, 30 checks), and every one of the project's
own checks passed on both tops. `signoff run --release` passed on the
1.1 configuration in the same build. Release 1.0's own release run, of
commit ca8e681, is described in `doc/release.rst`. No item is pending,
so there is no `signoff/pending`.

## Targets

Every figure comes from the release run of 1.1 (`make -j2 signoff
THREADS=7`, commit 94728cd), unless the run column names another. The
top's column gives release 1.1, and the 1.0 figure follows where it
differs. The tile and the 1.0 top of this run gave the same figures as
release 1.0's own run. Bench figures come from the sustained workload
(`test=workload`). Power and IR figures include the six SRAMs at 2.5 mW
each, so they are estimates.

| target | limit | `ese_tile` | `ese_top` 1.1 (1.0 where it differs) | run |
|---|---|---|---|---|
| setup, every mode, SS | met | +22.4 ps (func), +423.5 ps (shift, capture) | +6.3 ps (func), +21.6 ps (shift, capture: tile 3 to the flag; 1.0 +90.1 ps) | sign-off slack |
| hold, every mode, SS, TT and FF | met | +2.2 ps (FF) | +4.1 ps (shift and capture, FF; 1.0 +3.8 ps), +7.4 ps (func, FF) | sign-off slack |
| uncertainty 30 ps (`clk`), 75 ps (`hclk`), 8 ps hold | in every mode | met | met | sign-off sdc |
| port budgets: 450 ps in, 500 ps out, AHB-Lite 1,000 ps | met | met | met | sign-off slack |
| registers at ports within 50 ps of the mean | met | 13.2 ps | 34.1 ps (func, SS, `u_results_0.wdata_q[29]`, head of chain 21) | sign-off clocks |
| edge tag to strobe code | at most 5 cycles | | 3 | bench |
| repeat end to every strobe code | at most 8 cycles | | 7 | bench |
| compare results accepted | one a pin and cycle | | 100% | bench |
| batch swap | at most 40 cycles | | 19 | bench |
| full-range bisection | 11 repeats | | 11 | bench |
| tile utilization, routed | 58% | 58.6% | | `make tile-targets` |
| top channels | at most 12 um | | 5.94 um | `make eco1-check-routed` |
| die area goals | tile 6,400 um2, top 105,000 um2 | 6,307.9 um2 | 100,820 um2 | sign-off goals |
| SLVT share | at most 25% | 0% | 0% | `make tile-targets`, `make eco1-targets` |
| hold buffers | under 8% of cell area | 3.14% | 5.79% (1.0 5.80%) | `make tile-targets`, `make eco1-targets` |
| idle power | at most 15% of full load | 0.17% | 9.43% of the chip (top and 8 tiles) | `make tile-power`, `make eco1-power` |
| static IR, full load | tile 0.5%, top 1.9% | VDD 0.33%, VSS 0.36% | VDD 0.82%, VSS 0.57% | sign-off ir |
| static IR, shift with random data | tile 0.5%, top 1.9% | VDD 0.082%, VSS 0.088% | VDD 0.68%, VSS 0.43% | `make tile-power`, `make eco1-power` |
| chip IR at 1.25 times load, tile plus top | 3% a rail | | full load VDD 1.45%, VSS 1.16%; shift VDD 0.95%, VSS 0.64% | the four rows above |
| scan chains | at most 32, within 5% | 4 of 1,068 to 1,069 | 32 of 1,138 to 1,140 (0.18%; 1.0 1,138 to 1,139, 0.09%) | `make tile-chains`, `make eco1-chain-check` |
| shift simulation, final netlists, staggered pulses | passes | passes | passes (32 chains, 71,950 bits compared; 1.0 71,952) | `make tile-shift`, `make eco1-shift` |
| flat timing, both netlists and SPEFs | met | | met in every mode at SS and FF (shift and capture SS setup +11.8 ps, tile 3 to the flag; 1.0 +90.1 ps) | `make eco1-flat-timing` |
| mutants caught | 85% and 70% | 27 of 30, 18 of 20 | 29 of 30, 18 of 20 (on the patched copy) | sign-off mutants |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | sign-off coverage |

The chip IR row adds each rail's drop in the tile and in the top and
scales the sum by 1.25, since the drop is linear in the load. The top's
sustained search draws 77.3 mW in sign-off's power run, 69.2 mW of it in
the eight tiles (6.54 mW each, from the tile's own run) and the six SRAMs.

## Release 1.1

Release 1.1 adds `STATUS[3]` (`LIMIT`), set when `REPEAT_LIMIT` stops a
slot of the search, and the revision field `ID[7:4]`, which reads 1
(*Interface*, section Registers). It is a functional ECO on the routed
1.0 top, and the tiles are not touched. The RTL, testbench and model
changes are patches in `eco/`, which `make` applies to a copy of the
sources in `build/eco1`. `eco/plan_patch.py` works out the logic
difference against the routed 1.0 netlist (66 cells, keeping every 1.0
net that the patched synthesis needs), and the stages in
`flow/ese_top_eco1/` place it in free sites, route, extract, repair, fill
and extract again. `signoff/ese_top_eco1.toml` signs the 1.1 top off with
the same limits, a frozen table against the 1.0 top and the ECO's own
bounds (*Specification*, section Change 1). `make signoff` builds and
checks the tile, the 1.0 top and the 1.1 top, and `make handoff` writes
the 1.1 views beside the 1.0 ones.

What the release run gave for the ECO itself, beside the targets above
(run record `runs/ese_top_eco1.rst`):

| figure | 1.0 | 1.1 | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks, frozen and goals included; `--release` PASS | sign-off |
| cells (fill and taps aside) | 18,621 | 18,693 (66 of the patch, 6 repair buffers) | final stage |
| frozen: cells moved, added, nets rerouted | | 0 (goal 0), 72 (at most 82), 198 (at most 239) | sign-off frozen and goals |
| wire length | 366,369 um | 369,940 um | sign-off routing |
| power of the sustained search | 77.261 mW | 77.264 mW | sign-off power |
| clock arrival at the flag leaf's other five sinks | | +1.0 to +1.3 ps at SS, +0.4 to +0.7 ps at FF | `make eco1-record` (working tree) |

The first ECO run failed equiv and rtl on read bits 3 and 4, because its
read term took the register region into account while the register read
word decodes the offset alone. The planner was fixed and the ECO rebuilt.
The first clean-checkout run found no make rule for the 1.0 netlist that
the planner reads, and a second showed that one long goal list under
`make -j2` left the ECO stages waiting behind the 1.0 checks. Both were
fixed in the make rules, and the run record gives every run.

## Closed and open

Closed in release 1.1: the repeat-limit flag and the revision field, the
`scan_en` tree's measurement (`make scan-enable`), the reference model's
swap timing, which follows the design's `SLOTS`, and the top's rows of
`runs/signoff.csv`, which come from a `--record` run that passed. Closed
in release 1.0: the chain heads, equiv and rtl of the top, the bump
feeds, the flat session's case analysis and the tile's own typical
timing view (`runs/ese_top_closure.rst`). Closed since release 1.1:
CI holds every level to the chain targets (`runs/ci_chains.rst`).
Nothing is open.

Since commit ba9fcfd the chain counts and the top's segment cut are in
the levels' settings files, which every stage reads. The chain stages
stitch as before (the new cut was compared with the old loop in tclsh),
but no `make signoff` has run on these scripts. A build made at an
earlier commit reruns every stage of both levels after synthesis,
because the settings files changed.

Known weaknesses, none of them a failing check:

- Eight mutants survive (top 10, 99 and 103, tile 2, 4, 14, 95 and 105).
  None of them shows at the ports within the interface's rules, and the
  five tile reasons rest on reading the RTL (`runs/bench.rst`).
- The tile's insertion delay is 219 ps at SS against the planned 150 ps,
  so the top's registers sit about 540 ps from `clk` at SS.
- The `scan_en` tree is held constant in every mode's SDC. It is timed
  by `make scan-enable` instead: 3.14 ns at SS against the planned 2 ns,
  which the scan protocol's 10 ns still cover with 7.08 ns of margin.
- SRAM timing, power and IR rest on a typical-only model and the 2.5 mW
  estimate.
- In 1.1 the testbench checks `LIMIT` exactly only in the runs that write
  every pin's settings, and the ECO's planner matches nets by values on
  random vectors, which equivalence then proves. The shift and capture
  setup from tile 3's unload register to the flag is +21.6 ps in
  sign-off and +11.8 ps flat, against +90.1 ps as the worst of 1.0.
- In the clean clone the sign-off runs had no locked limits to compare
  with, so their `lock` check was not applicable there. `signoff lock`
  in the working checkout passed.
- The tile's global-route stage reads its SDC before any parasitics
  exist, and the top's placement record dates from before the flow read
  the mended clock-gate view (marked so in the record).

The integration notes list these with the chip-level notes.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, a structural check of the AHB request
registers, the four-state check of the control outputs after reset,
`signoff run signoff/ese_top.toml --only lock,design,bench,mutants,coverage`,
the bench and coverage of the patched 1.1 copy
(`signoff/ese_top_eco1.toml`, whose mutants run in its sign-off),
the tile flow through global placement with its floorplan check and
`signoff run --early`, the top flow through its power grid with its
floorplan check and `signoff run --early`, and a chain check of each
level. The chain check fails above 32 chains or beyond 5% between the
shortest and the longest chain. It stitches and traces the tile's
chains (`tile-ci-chains`). The tops are not stitched before placement,
so each of their chains counts as the segment that the segment cut in
`flow/ese_top/settings.tcl` gives it plus its tile chain
(`top-ci-chains`), and for 1.1 the scan flops that the patched
synthesis adds count on the longest chain (`eco1-ci-chains`). The 1.1
mutants run in the 1.1 sign-off, not in CI. CI passed in 30 minutes on
4 threads in a clean clone of commit ba9fcfd with an empty `HOME`.

    make -j2 signoff THREADS=7

rebuilds both levels from the checkout to GDS, ECOs included, and runs
the whole `signoff run` of the tile, the 1.0 top and the 1.1 top, the
project's own checks and the hand-off views (`make handoff`, into
`build/handoff/`). It runs two makes in turn, the first for the ECO
stages beside the tile's and the 1.0 top's sign-off, the second for the
1.1 sign-off and every check. It takes hours and runs outside CI. `THREADS` is pinned per run, since detailed routing
repeats exactly only at a fixed thread count. Every stage writes a
database under `build/` and reruns only when the content of its inputs
changes. Its parts can be run alone:

| target | what it runs |
|---|---|
| `tile-signoff`, `top-signoff` | the whole `signoff run` of a level |
| `tile-gds`, `top-gds` | a level to GDS, the top through its ECO on the routed database |
| `tile-targets`, `top-targets`, `top-check-routed` | utilization, SLVT share, hold buffers, channels, pin sides, macro orientation and layers |
| `tile-chains`, `top-chain-check` | chain tracing and balance |
| `tile-ci-chains`, `top-ci-chains`, `eco1-ci-chains` | the chain count and balance in CI, the tops from the segment cut |
| `tile-shift`, `top-shift` | shift, capture and unload through every chain of the final netlist with the staggered pulses (Verilator) |
| `tile-power`, `top-power` | power and IR of the sustained search, the idle run and shift, the idle ratio and shift IR |
| `flat-timing` | both levels' netlists and SPEFs in one OpenSTA session, every mode at both corners |
| `ci-fourstate` | the four-state check in Icarus |
| `tile-views`, `handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode and the clock latency |
| `scan-enable` | the `scan_en` tree from its port to every SE pin, tile, top and flat, at SS and FF |
| `eco1-sources`, `eco1-synth`, `eco1-plan` | the patched copy of the sources, its synthesis and the ECO's plan |
| `eco1-route`, `eco1-final`, `eco1-gds` | the 1.1 top: patch and route, then extraction, repair, fill and the final stage |
| `eco1-signoff` and `eco1-check-routed`, `eco1-targets`, `eco1-chain-check`, `eco1-shift`, `eco1-power`, `eco1-flat-timing`, `eco1-scan-enable`, `eco1-handoff` | sign-off and the project's own checks of the 1.1 top |
| `eco1-record` | the clock arrival at the sinks of the flag's leaf in 1.0 and 1.1, and the picture with the ECO marked |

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
