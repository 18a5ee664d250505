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

The block is not signed off. Both levels now run from RTL through the clock
tree, global and detailed routing, extraction and the GDS merge, and both
were judged once by the sign-off command. The slice routes with no router
violation but misses setup at SS by 117 ps on its descriptor inputs. The top
still overflows its global route (11.7% of gcells after the clock tree), so
its detailed route is a first, dirty pass, and its timing after the clock
tree is far from met. Every miss stands in `signoff/pending` with its
figure.

The figures below come from the build of commit 0d89e96 (the layout and
sign-off runs named in each row); later commits change only documents and
the integration run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| core clock at SS, routed, 5% OCV, 21 ps | 709 ps | slice WNS -117 ps (312 of 13,220 endpoints), top top -1,272 ps in the flow's final timing (the sign-off timer cannot read its own extraction of the dirty top) | run 11 | open |
| hold at FF, routed | 0 ps | slice met; top -336 ps in the flow's final timing | run 11 | slice met, top open |
| ring clock | 4 ns | met at placement (ideal clocks) | run 03 | not judged routed |
| descriptor, result, punt, ring port budgets | 461, 320, 285, 2,000 ps | in the SDC; `signoff --early` passes | CI | constrained |
| throughput, four lookups a chain | 1000 per 1,000 cycles | 1000 (window A), 1000 without option 82 (window B) | bench `test=workload` | met |
| lookup round trip without contention | at most 10 cycles | 9 cycles | bench `test=latency` | met |
| mutants caught | 26 of 30, 14 of 20 in control | both levels pass | run 04, CI | met |
| line and branch coverage | 90% each | top 99.3% / 99.1%, slice 100% / 100% | run 08, CI | met |
| usable table capacity | stated by the model | 14,905 of 16,384 entries, p = 0.99 | `make fill-test` | stated |
| SLVT share | at most 35% per level | slice 13.1% routed, top 21.9% routed | run 11 | met |
| slice utilization | 56% | 56.9% placed, 58.6% routed (sized at 56%) | run 11 | met |
| channels and spine | at most 12 um | 11.958 and 11.976 um | run 03, `make targets` | met |
| routing congestion | no overflow | slice 0 router violations; top 11.69% of gcells over, 477,868 router violations | runs 10, 11 | slice met, top open |
| routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6 | run 11 | slice met |
| static IR drop | 1.5% per level, 2.5 mW per SRAM | slice passes the sign-off check (its supply pins as feeds); top not judged yet | run 11 | slice met, top open |
| equivalence to the RTL | proven | slice synthesized and routed, top synthesized: equivalent; routed top: no answer (gate copies of the tree stage) | `make eqcheck` | top open |
| scan shift | every chain | 4 slice chains, 34 top chains pass on the routed netlists | `make scan-shift` | met |
| control outputs after reset, four states | never unknown | none unknown at either level | `make fourstate` | met |
| cells, slice / top | plan 38,000 / 35,000 | 24,395 routed slice; top 96,285 routed (47,869 at the floorplan) | run 11 | slice below plan with ENGINES_PER_SLICE = 3 |

Closed: the specification and review table, the reference model and fill
test, the RTL at full size with three engines a slice (frozen, below), the
testbench and its mutant and coverage bars at both levels, constraints for
both modes, synthesis, floorplan, scan, placement, clock tree, routing,
extraction, GDS and hand-off views of the slice, the spare cells for the
ECOs, equivalence of every netlist to the RTL, the scan shift and four-state
reset simulations, and the integration run.

Open, each with its figure in `signoff/pending`:

* the top's congestion (finding R1): every crossbar pin of a slice stands on
  its spine edge, so each channel's crossing with the spine carries about
  430 wires a side against about 585 tracks (run 10). The fix proposed is a
  plan change, the slice's crossbar pins on M5 along its north and south
  edges near the inner corner, which needs its design review first;
* setup of the slice's descriptor inputs: the tap pins stand over the SRAM
  columns, far from the descriptor registers (run 11);
* the top's clock tree, timing and hold after the tree;
* the remaining sign-off items of both levels listed in `signoff/pending`;
  the whole sign-off run of the top in run 11 had reported lock, design,
  bench, coverage, size, structure, crossings, grid, macros, lvs,
  constrained and corners when this revision was written, and its other
  checks (timing, power, IR drop, DRC, gate-level simulation, mutants) had
  not finished;
* the routed top's proof of equivalence, which ends with no answer because
  the tree stage copies the crossbar's clock gates;
* the top's feed points for IR drop (power.sources where the chip's grid
  meets its M7 straps), not set yet;
* `make signoff` was written and its parts run one by one in run 11, not yet
  in one call from a clean checkout;
* the two functional ECOs.

The integration run takes both levels through detailed routing, so it runs
for well over the 30 minutes aimed at, about 80 minutes on 15 cores, most of
it in the top's timing repair on global routes.

## RTL freeze

The RTL is frozen at commit 5d16826 for the first pass of layout; the
ECOs go in as scripts on the routed database. The measured areas and the
outlines that 56% slice utilization and 12 um channels give are listed
below, from run 11.

| Level | Cells | Cell area (um2) | Macro area (um2) | Die (um) |
|---|---|---|---|---|
| subid_slice | 24,395 routed (17,361 synthesized) | 4,291 routed, 3,844 placed | 11,236 (8 SRAMs) | 157.68 x 170.10 |
| subid_top | 96,285 routed (47,869 at the floorplan) | 16,569 routed | 214,571 (8 slices) | 328.21 x 783.54 |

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

`build/` may be a link to a folder outside the checkout; a stage is redone
when the content of its inputs changes.
