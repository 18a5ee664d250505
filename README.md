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
tree, global and detailed routing, extraction and the GDS merge, and the
figures below come from the build of commit 076ffdc unless a row names
another run or commit.

Run 17 found why the top's detailed route did not converge although its
global route showed no overflow. The global route ran hundreds of crossbar
stretches up the 12 um spine on M3 and M5, where the router's own
routability check asked for up to 1.5 times what detailed routing can fill,
and it filled M6 and M7 beyond what the router can wire around the grid's
straps and the repeaters' via stacks. The slices' crossbar buses are now
interleaved and end 6 um short of the spine, the planned repeaters stay
where the plan puts them, and the global route keeps a fifth of the lower
layers in the spine beside the rows and half of M6 and a third of M7 back.
The first detailed pass left 31,615 violations (166,895 in run 14) on the
build of commit 6d92048, and 98,270 on the build of commit 076ffdc, whose
new slice views brought more repair buffers into the channels. Further
passes still do not converge, so the top's route stops after its first
optimization pass and every top figure after routing is that of a dirty
route (runs/17).

Run 18 closed two of the slice's sign-off misses: the scan enable tree
takes strong branch buffers and each SRAM clock pin its own buffer, so
data slew and clock slew now pass. The slice's setup at SS misses by 45 ps
on its descriptor tap inputs. The hand-off views of both revisions are
built by `make handoff`, and `doc/integration.rst` holds the integration
notes. Run 14 had cleared the clock tree: the top's
registers arrive within 35 ps of each other at SS.

The design review findings Q1, Q3, Q4 and Q5 are built: key bits 9 to 0
left the request ports (556 wires cross the spine in a lane, 608 before),
a GENERATION write is stored for read-back and sent to the banks as
configuration command 1, and the table-write stream takes the core reset
alone. ECO B is therefore a change of the slice's bank alone. The layout
ECO stage (`make slice-eco`, runs/16) takes both ECOs into the routed
slice of the build of commit ad0d0ad with 94 new cells and 4 spares, moves
no cell, routes clean, shifts every chain, and is proven equal to the
patched RTL from reset (from any power-up state the proof gave no answer).
The ECO bench, mutants and coverage pass at both levels. The slice's whole
sign-off run on the build of commit ad0d0ad had passed 22 checks, DRC,
LVS, IR, power, coverage and the bench among them, with setup open at
-45 ps, when this revision was committed; its mutants, gate-level runs and
record were still running.
The 'tool:' rows are gone: the sign-off timer reads the top's extraction.
Every miss stands in `signoff/pending` with its figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| core clock at SS, routed, 5% OCV, 21 ps | 709 ps | slice -45 ps at sign-off (-44 ps in the flow's report); ECO slice -75 ps; top -387 ps on the stopped route (flow), -1,223 ps at sign-off on the route of 656c760 | ad0d0ad, 076ffdc | open |
| hold at FF, routed | 0 ps | slice met at sign-off; top -8.2 ps at sign-off on the stopped route | 656c760 | slice met, top open |
| ring clock | 4 ns | met on the dirty route | 656c760 | not judged by sign-off |
| descriptor, result, punt, ring port budgets | 461, 320, 285, 2,000 ps | in the SDC; `signoff --early` passes | CI | constrained |
| throughput, four lookups a chain | 1000 per 1,000 cycles | 1000 (window A), 1000 without option 82 (window B) | bench `test=workload` | met |
| lookup round trip without contention | at most 10 cycles | 9 cycles | bench `test=latency` | met |
| mutants caught | sign-off's bars | both levels pass; ECO revision passes at both levels (slice 96.7% of mutants, 95.0% of control mutants) | 656c760, 9280d2a | met |
| line and branch coverage | 90% each | slice passes at sign-off; top 99.8% / 99.7%; ECO revision passes at both levels (slice 100% / 100%) | ad0d0ad, 9280d2a | met |
| usable table capacity | stated by the model | 14,905 of 16,384 entries, p = 0.99; one bank filled to 1,863 of 2,048 places and every entry found | `make fill-test`, `make fill-bank` | stated |
| SLVT share | at most 35% per level | slice 11.1%, top 16.8% | 656c760 | met |
| die area | slice 26,822 um2, top 277,000 um2 | slice 157.25 x 170.10 um (26,748 um2); top 327.35 x 838.62 um (274,520 um2) | 656c760 | met |
| channels and spine | at most 12 um | 11.964 and 11.976 um | 12, `make check` | met |
| routing congestion | no overflow | slice 0 router violations; top detailed route 98,270 violations after its first pass (31,615 on 6d92048), global route 2.91% over against its margins | ad0d0ad, 076ffdc | slice met, top open |
| routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6 | 656c760 | slice met |
| static IR drop | 1.5% per level, 2.5 mW per SRAM | slice passes; top not judged on a clean route | 656c760 | slice met, top open |
| DRC and LVS | no class beyond a stock block's | slice passes both; top not judged on a clean route | 656c760 | slice met, top open |
| equivalence to the RTL | proven | slice and top synthesized, slice routed: equivalent (run 12 sources); ECO A layout equal to the patched RTL (runs/16); routed top: no answer (run 12) | `make equivalence` | top open |
| scan shift | every chain | 4 slice chains, 34 top chains pass (run 13 netlists) | `make scan-shift` | met on run 13 |
| control outputs after reset, four states | never unknown | none unknown at either level | `make fourstate` | met |
| cells, slice / top | plan 38,000 / 35,000 | 23,855 routed slice; top 69,116 after the tree, 80,422 on the dirty route | 656c760 | slice below plan with ENGINES_PER_SLICE = 3 |
| ECO budget | 150 cells added, 1% moved | 94 added for both ECOs, 4 spares, 0 moved; ECO layout equal to the patched RTL from reset; every chain shifts | `make slice-eco`, ad0d0ad | met on this base |

Closed: the specification and review tables, the reference model and fill
test, the RTL at full size with three engines a slice, the review findings
Q1 and Q3 to Q6, the testbench and its mutant and coverage bars at both
levels (on earlier sources), constraints for both modes, synthesis,
floorplan, scan, placement, the clock trees of both levels, routing,
extraction, GDS and hand-off views of the slice, the spare cells, the ECO
revision's specification, model switch, patches and bench runs, the
layout ECO stage for ECO A, equivalence of every netlist but the routed
top's to the RTL, the scan shift and four-state reset simulations, the
top's IR feed points, the crossing clock bound of the clock-arrival check
(709 ps of unshared clock delay, checks document section 3), and the
integration run, whose checks of each level run beside the other level's
flow. The layout scripts keep to OpenROAD's commands, with the router's
own per-net layer command behind a hook in `tools/`.

Open, each with its figure in `signoff/pending`:

* the top's detailed route (runs/17), and with it every top check that
  reads the routed top: timing on extracted wires, IR, power, DRC, LVS,
  the routed top's equivalence and flat timing across both levels;
* setup of the top's descriptor inputs and of the request and response
  paths to the lower slices on routed wires;
* the slice's setup (-45 ps at sign-off) on its descriptor tap inputs
  (runs/18), and the ECO slice's (-75 ps);
* finding Q2 (bank responses from rows 1 and 4) is not timed on a clean
  route;
* the ECO layout's proof from any power-up state, and the ECO revision's
  whole sign-off runs;
* `runs/signoff.csv`, which the slice's whole run of this build rewrites;
* `make signoff` in one call from a clean checkout, and release 1.0.

The integration run (`make ci`) took 72 minutes at its last landing
(4,327 s). The top's route now stops after its first optimization pass, and the
landing holds the stopped top to its macros, supplies and routing, since
its timing checks took over 70 minutes on that extraction; `make signoff`
still runs them.

## RTL freeze

The RTL freeze of commit 5d16826 was lifted for the top's replan. Runs 13
and 14 changed the crossbars, the table-write path, the slice's bank hash
and, with findings Q1, Q3 and Q5, the request ports and the GENERATION
register. The base RTL freezes again with the last change that closure
needs, and the ECOs are then laid out on it. The outlines are listed below,
from the build of commit 656c760.

| Level | Cells | Cell area (um2) | Macro area (um2) | Die (um) |
|---|---|---|---|---|
| subid_slice | 23,855 routed | 4,230 routed | 11,236 (8 SRAMs) | 157.25 x 170.10 |
| subid_top | 61,916 placed, 69,116 after the tree | 12,372 placed, 13,834 after the tree | 214,571 (8 slices) | 327.35 x 838.62 |

## Documents

* `doc/design.rst`: the design specification (units, pipeline, throughput,
  clocks and resets, floorplan, power, ECO preparation and spare cells).
* `doc/interface.rst`: ports, registers, results and ordering rules, enough to
  verify from.
* `doc/design_review.rst`: the review findings and the test or run that
  covers each.
* `doc/integration.rst`: integration notes (pins and sides, port budgets,
  clocks and resets, power feed and IR shares, scan, both revisions and
  what software does for them).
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
| `make signoff` | every level and both revisions to GDS, the hand-off views, the sign-off command on the slice and the top of both revisions, and the project's own checks |
| `make handoff` | GDS, LEF, netlist, and Liberty, SPEF and SDC a corner or mode, of both revisions at both levels, in `build/handoff/REVISION/LEVEL` |
| `make equivalence` | each level's synthesized and last layout netlist proven equal to the RTL |
| `make scan-shift` | a shift through every scan chain of both levels |
| `make fourstate` | the four-state reset simulation of both levels |
| `make checks` | the target checks, flat timing and clock arrival across both levels |
| `make ci` | the checks of every landing (`tests/ci.sh`); the last line gives passed and failed steps |
| `make fill-test` | the reference model's table fill test |
| `make eco-sources` | the ECO revision's sources in `build/eco`, the patches of `eco/` applied to copies of the RTL, testbench and model |
| `make fill-bank` | one bank filled through the ring to its share of the usable capacity, every entry looked up (outside the sign-off runs) |

`build/` may be a link to a folder outside the checkout; a stage is redone
when the content of its inputs changes.
