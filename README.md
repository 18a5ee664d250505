# Yuhina-SUBID

Yuhina-SUBID is the IPoE subscriber classifier of an access-edge forwarding
chip, built in ASAP7 for 1.41 GHz. It takes one 576-bit descriptor a cycle
from the packet parser, walks a chain of exact-match lookups (access
interface, option-82 digest, MAC plus VLANs, VLANs alone) in a 16,384-entry
table held in 64 SRAMs, and returns one 80-bit result a packet to the policer.
Packets of unknown subscribers are punted to the host path behind 64 per-port
token buckets. Software reaches the registers and the table over the chip's
register ring. Eight hardened slices, each with three lookup engines and one
bank of eight SRAMs, stand in two columns under a top that holds the
crossbars, the result chains and merge, the buckets and the ring node.

![Routed slice](runs/pictures/slice_final.png)

## Status

The block is not signed off. Both levels run from RTL through the clock
tree, global and detailed routing, extraction and the GDS merge. The slice
routes with no router violation and misses setup at SS by 106 ps inside its
engines. The top's plan was changed in run 12 (design review findings P1 to
P5): the slices' crossbar pins moved to their north and south edges, the
crossbars stand as four lanes in the north band and the three channels, and
the core clock runs as a trunk down the spine with a tap in each band and
channel. That halved the top's congestion at every stage, but its global
route after the clock tree still overflows 6.5% of its gcells, so its
detailed route is a dirty pass and its timing is far from met. Every miss
stands in `signoff/pending` with its figure.

The top's whole sign-off run in both modes was made on run 11's layout
(commit 042c13e, the first pass); run 12's layout was judged by the subsets
that the integration run makes (constraints, macros, grid, routing and
slack). The slice's whole sign-off run was made on run 12's slice. Figures
below name their run; they come from the build of commit 796ada6 unless
the run is 11.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| core clock at SS, routed, 5% OCV, 21 ps | 709 ps | slice WNS -106 ps (278 of 13,220 endpoints, sign-off); top -470 ps in the flow's final timing (the sign-off timer cannot read its own extraction of the dirty top) | 12 | open |
| hold at FF, routed | 0 ps | slice met; top -366 ps in the flow's final timing | 12 | slice met, top open |
| ring clock | 4 ns | met at placement (ideal clocks) | 03 | not judged routed |
| descriptor, result, punt, ring port budgets | 461, 320, 285, 2,000 ps | in the SDC; `signoff --early` passes | CI | constrained |
| throughput, four lookups a chain | 1000 per 1,000 cycles | 1000 (window A), 1000 without option 82 (window B) | bench `test=workload` | met |
| lookup round trip without contention | at most 10 cycles | 9 cycles | bench `test=latency` | met |
| mutants caught | sign-off's bars | both levels pass | 11, 12, CI | met |
| line and branch coverage | 90% each | top 99.3% / 99.1%, slice 100% / 100% | 08, CI | met |
| usable table capacity | stated by the model | 14,905 of 16,384 entries, p = 0.99; one bank filled to 1,863 of 2,048 places and every entry found | `make fill-test`, `make fill-bank` | stated |
| SLVT share | at most 35% per level | slice 11.8%, top 24.7% routed | 12 | met |
| slice utilization | 56% | 56.9% placed, 58.3% routed (sized at 56%) | 12 | met |
| channels and spine | at most 12 um | 11.964 and 11.976 um | 12, `make check` | met |
| routing congestion | no overflow | slice 0 router violations; top 6.5% of gcells over after the tree (11.7% in run 11), 455,139 router violations (477,868 in run 11) | 11, 12 | slice met, top open |
| routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6 | 12 | slice met |
| static IR drop | 1.5% per level, 2.5 mW per SRAM | slice passes; the top's check stops on the sign-off extraction of the dirty top (feed points now where the chip's M8 straps cross its M7 straps) | 11, 12 | slice met, top open |
| DRC and LVS | no class beyond a stock block's | slice passes both; top fails both (dirty route) | 11, 12 | slice met, top open |
| equivalence to the RTL | proven | slice synthesized and routed, top synthesized: equivalent; routed top: no answer (gate copies of the tree stage) | `make eqcheck` | top open |
| scan shift | every chain | 4 slice chains, 34 top chains pass on the routed netlists | `make scan-shift` | met |
| control outputs after reset, four states | never unknown | none unknown at either level | `make fourstate` | met |
| cells, slice / top | plan 38,000 / 35,000 | 23,867 routed slice; top 77,314 routed | 12 | slice below plan with ENGINES_PER_SLICE = 3 |

Closed: the specification and review tables, the reference model and fill
test, the RTL at full size with three engines a slice (frozen, below), the
testbench and its mutant and coverage bars at both levels, constraints for
both modes, synthesis, floorplan, scan, placement, clock tree, routing,
extraction, GDS and hand-off views of the slice, the spare cells for the
ECOs, equivalence of every netlist but the routed top's to the RTL, the
scan shift and four-state reset simulations, the top's IR feed points, and
the integration run. Both levels were judged once by the whole sign-off
command in both modes.

Open, each with its figure in `signoff/pending`:

* the top's congestion after the clock tree (6.5% of gcells over in run 12):
  the timing repair on global routes adds about 10,000 cells, most of them
  hold buffers, into channels that are full at the spine;
* the top's clock: the taps are even to 20 ps, but registers within a tap
  still spread by up to 80 ps, which the descriptor input registers and the
  scan inputs pay for in hold buffers;
* the top's timing and hold, and every sign-off check that reads the top's
  extraction (the sign-off extractor writes nets without connections for
  the dirty route, and its timer refuses them; a `tool:` row);
* the slice's setup inside its engines (-106 ps), 4 pins over the slew limit
  at SS and one spare flip-flop's clock slew at TT (60.9 ps against 60);
* the routed top's proof of equivalence, which ends with no answer because
  the tree stage copies the clock gates;
* flat timing and clock arrival across both levels (run 12: flat setup
  -1,353 ps at SS, hold -770 ps at FF, 3,560 drivers without parasitics in
  the dirty top, arrivals up to 337 ps from the mean), and the top's LVS,
  DRC, power and IR checks, which ran on run 11's layout alone;
* `make signoff` in one call from a clean checkout;
* the two functional ECOs.

The integration run takes both levels through detailed routing, so it runs
for well over the 30 minutes aimed at, about two hours on 15 cores.

## RTL freeze

The RTL is frozen at commit 5d16826 for the first pass of layout; the
ECOs go in as scripts on the routed database. The measured areas and the
outlines that 56% slice utilization and 12 um channels give are listed
below, from run 11.

| Level | Cells | Cell area (um2) | Macro area (um2) | Die (um) |
|---|---|---|---|---|
| subid_slice | 24,395 routed (17,361 synthesized) | 4,291 routed, 3,844 placed | 11,236 (8 SRAMs) | 157.68 x 170.10 |
| subid_top | 96,285 routed (47,869 at the floorplan) | 16,569 routed | 214,571 (8 slices) | 328.21 x 783.54 |

Run 12 changed the layout alone, with the same outlines: the routed slice
has 23,867 cells (4,227 um2) and the routed top 77,314 cells (14,986 um2).

## Documents

* `doc/design.rst`: the design specification (units, pipeline, throughput,
  clocks and resets, floorplan, power, ECO preparation and spare cells).
* `doc/interface.rst`: ports, registers, results and ordering rules, enough to
  verify from.
* `doc/design_review.rst`: the review findings and the test or run that
  covers each.
* `doc/checks.rst`: the project's own checks (targets that the sign-off
  command does not measure, flat timing, clock arrival, equivalence, scan
  shift and the four-state reset simulation).
* `runs/README.rst`: the table of runs and a record of each run that decided
  something; `runs/signoff.csv` holds the sign-off figures.
* `tools/README.rst`: the synthesis, layout, simulation and equivalence tools,
  their versions and the step each one runs.

## Building

The project needs the design tools named in `tools/README.rst`, OpenROAD for
pictures, KLayout's Python module for the GDS merge, Verilator, and the
installed sign-off command `signoff`, which judges every level
(`signoff help`). Only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, scan and placement of both levels, slice views, pictures and the floorplan check |
| `make slice-gds slice-views` | the slice through clock tree, routing, extraction, GDS and hand-off views (LEF, Liberty a corner, netlist, SPEF, SDC) |
| `make top-gds` | the top through clock tree, routing, extraction and GDS with the slices' layouts |
| `make signoff` | every level to GDS, the sign-off command on the slice and the top, and the project's own checks |
| `make eqcheck` | each level's synthesized and last layout netlist proven equal to the RTL |
| `make scan-shift` | a shift through every scan chain of both levels |
| `make fourstate` | the four-state reset simulation of both levels |
| `make checks` | the target checks, flat timing and clock arrival across both levels |
| `make ci` | the checks of every landing (`tests/ci.sh`); the last line gives passed and failed steps |
| `make fill-test` | the reference model's table fill test |
| `make fill-bank` | one bank filled through the ring to its share of the usable capacity, every entry looked up (outside the sign-off runs) |

`build/` may be a link to a folder outside the checkout; a stage is redone
when the content of its inputs changes.
