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
figures below come from the build of commit 656c760 unless a row names
another run.

Run 14 found why the top's clock tree filled the channels: the units'
exclusive fences kept every tree buffer out, so leaves stood up to 60 um
from their registers. The tree stage now takes the fences off and builds
the clock gates' trees before the root's. Hold repair after the tree fell
from 13,284 to about 4,400 buffers, the top's registers arrive within 35 ps
of each other (650 to 685 ps at SS), and the global route after the tree
overflows 0.03% of gcells, none at the spine (8.1% in run 13). The
detailed route does not converge yet: it leaves about 167,000 violations,
half of them within 10 um of the spine on M7, M6 and V6, on the crossbar
nets' repeaters where the spine meets the channels (runs/14). Until that
demand is cut, the top's route stops after its first optimization pass,
and every top figure after routing is that of a dirty route.

The design review findings Q1, Q3, Q4 and Q5 are built: key bits 9 to 0
left the request ports (556 wires cross the spine in a lane, 608 before),
a GENERATION write is stored for read-back and sent to the banks as
configuration command 1, and the table-write stream takes the core reset
alone. ECO B is therefore a change of the slice's bank alone. The layout
ECO stage (`make slice-eco`, runs/16) takes both ECOs into the routed
slice of this build with 95 new cells and 4 spares, moves no cell, routes
clean, shifts every chain, and is proven equal to the patched RTL from
reset (from any power-up state the proof gave no answer). The slice's
whole sign-off run on this build passed 24 checks, DRC, LVS, IR, power,
mutants and coverage among them, and ended SIGNOFF FAIL: setup misses by
47 ps, the scan enable tree and 8 clock pins miss their slew limits, the
gate-level runs stopped on a testbench assertion (fixed in commit cc122c8,
after which the gate-level check passed 22 of 22 items), and
`runs/signoff.csv` still holds run 12's figures.
The 'tool:' rows are gone: the sign-off timer reads the top's extraction.
Every miss stands in `signoff/pending` with its figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| core clock at SS, routed, 5% OCV, 21 ps | 709 ps | slice -47 ps at sign-off (-50 ps in the flow's report); top -87 ps after the tree, -1,223 ps at sign-off on the stopped route | 656c760 | open |
| hold at FF, routed | 0 ps | slice met at sign-off; top -8.2 ps at sign-off on the stopped route | 656c760 | slice met, top open |
| ring clock | 4 ns | met on the dirty route | 656c760 | not judged by sign-off |
| descriptor, result, punt, ring port budgets | 461, 320, 285, 2,000 ps | in the SDC; `signoff --early` passes | CI | constrained |
| throughput, four lookups a chain | 1000 per 1,000 cycles | 1000 (window A), 1000 without option 82 (window B) | bench `test=workload` | met |
| lookup round trip without contention | at most 10 cycles | 9 cycles | bench `test=latency` | met |
| mutants caught | sign-off's bars | both levels pass | 656c760 | met |
| line and branch coverage | 90% each | slice passes at sign-off; top 99.3% / 99.1% (run 08 sources) | 656c760, 08 | slice met, top not rerun |
| usable table capacity | stated by the model | 14,905 of 16,384 entries, p = 0.99; one bank filled to 1,863 of 2,048 places and every entry found | `make fill-test`, `make fill-bank` | stated |
| SLVT share | at most 35% per level | slice 11.1%, top 16.8% | 656c760 | met |
| die area | slice 26,822 um2, top 277,000 um2 | slice 157.25 x 170.10 um (26,748 um2); top 327.35 x 838.62 um (274,520 um2) | 656c760 | met |
| channels and spine | at most 12 um | 11.964 and 11.976 um | 12, `make check` | met |
| routing congestion | no overflow | slice 0 router violations; top 0.00% of gcells over after placement, 0.03% after the tree, none at the spine; top detailed route 166,895 violations | 656c760 | slice met, top open |
| routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6 | 656c760 | slice met |
| static IR drop | 1.5% per level, 2.5 mW per SRAM | slice passes; top not judged on a clean route | 656c760 | slice met, top open |
| DRC and LVS | no class beyond a stock block's | slice passes both; top not judged on a clean route | 656c760 | slice met, top open |
| equivalence to the RTL | proven | slice and top synthesized, slice routed: equivalent (run 12 sources); ECO A layout equal to the patched RTL (runs/16); routed top: no answer (run 12) | `make equivalence` | top open |
| scan shift | every chain | 4 slice chains, 34 top chains pass (run 13 netlists) | `make scan-shift` | met on run 13 |
| control outputs after reset, four states | never unknown | none unknown at either level | `make fourstate` | met |
| cells, slice / top | plan 38,000 / 35,000 | 23,855 routed slice; top 69,116 after the tree, 80,422 on the dirty route | 656c760 | slice below plan with ENGINES_PER_SLICE = 3 |
| ECO budget | 150 cells added, 1% moved | 95 added for both ECOs, 0 moved | 16, 656c760 | met on this base |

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

* the top's detailed route (runs/14), and with it every top check that
  reads the routed top: timing on extracted wires, IR, power, DRC, LVS,
  the routed top's equivalence and flat timing across both levels;
* setup of the top's descriptor inputs after the tree and of the request
  paths to the lower slices on routed wires, and the slices' registers
  standing about 60 ps ahead of the top's;
* the slice's setup (-50 ps) on the descriptor tap registers' wires;
* finding Q2 (bank responses from rows 1 and 4) is not timed on a clean
  route;
* the ECOs: setup of the ECO slice (-62 ps at sign-off), the proof of
  the ECO layout from any power-up state, the ECO revision's whole sign-off
  runs, mutants and coverage, the ECO bench on this base, the top's ECO
  revision, the hand-off views of both revisions and the integration
  notes;
* the top's coverage on the current sources (its mutants pass);
* `make signoff` in one call from a clean checkout, and release 1.0.

The integration run (`make ci`) took 83 minutes at its last landing (stop
11). The top's route now stops after its first optimization pass, and the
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
