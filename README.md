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

The block is not signed off. Both levels and the ECO revision run from RTL
through the clock tree, routing, extraction, the GDS merge and the hand-off
views. The figures below come from the builds of commits a8e9b16 (slice),
1b65892 (ECO slice) and e43e525
(top, on that slice), unless a row names another run or commit.

The top routes with no violation, and its routed netlist is now proven
equal to the RTL (run 21). The difference that run 20 found came from the
tree stage's restitch of the core scan chain, which had moved a buffer
feeding both the chain's end and a register's logic; the restitch now
stops at such a buffer, and `make equivalence` proves the routed netlist
equal to the placed one, and the placed one equal to the RTL. The planned
repeaters are now BUFx6f, and 685 ports that met logic have a buffer. The route stage and the final stage
took 53 minutes (about two hours in run 20), the detailed route reaching
0 violations in its first further call. The top's setup at SS reads
-273.5 ps in the flow's final report (-424 ps in run 20). Its worst paths
run over two rows of slices in one planned stretch, and a repeater in
every channel crossed (trial B of run 21) did not route.

The slice misses sign-off on one item (run 19). Buffers on the tap inputs
beside their pins, the hold margin laid before detailed routing and repair
rounds on the routed wires took its setup at SS from -45 ps on 178
endpoints to -8.1 ps on 4. Its whole sign-off run passed 27 checks, DRC,
LVS, IR drop, power, gate-level runs, mutants and coverage among them, and
rewrote `runs/signoff.csv`. The four tap inputs that still miss cross the
SRAM columns on M6, and their cure needs a change of pins.

The ECO revision (runs/16, sections 7.8 to 7.10) takes ECO A and ECO B into
the routed slice with 118 new cells and one spare flip-flop, moves none,
routes clean and shifts every chain. Its gates were rebuilt for timing,
and its setup at SS reads -13.4 ps in the flow (-80.0 ps before). `make
eco-counts` counts the cells from the two DEFs. The layout is proven equal
to the patched RTL from reset. From any power-up state the proof still
gives no answer: the checker finds no relation between the registers, and
its diagnosis names the bank's sweep counter, which the ECO synthesis
builds differently from the base's. A direct proof against the patched RTL ended
without an answer after 502 s. A whole sign-off run on that layout, run
again in this revision, passed every check it had reached when this
revision was committed (lock, size, structure, design, frozen, placement,
LVS, crossings, supplies, parasitics, electrical, corners, exceptions,
constraints, clocks, equivalence, macros, bench, power, RTL, routing,
coverage and IR drop), with setup open at -8.9 ps on its pending row;
its mutants, gate-level runs and DRC had not ended.

The sign-off command judged the routed top of commit e43e525: placement,
supplies, macros, routing and LVS pass. Its timing run had not ended when
this revision was committed; its
reports already written read setup at SS -438.7 ps on 3,450 endpoints
(-449.8 ps on 3,748 in run 20), -274.3 ps at TT, hold met at SS and TT
and 0.2 ps short on 3 endpoints at FF,
and 3,998 pins over the 320 ps slew limit at SS, worst the scan enable
tree's upper buffers (3.95 ns; its top net runs 800 um on M5) and then
the stretches over two rows. The flow reads 165 ps less setup miss than
sign-off on this build, against 26 ps in run 20; the cause is not found.
Flat timing across both levels now reads the port budgets as the top does
(they counted from the clock's source before): setup -273.1 ps, hold
-2.4 ps on 6 endpoints, and an arrival 73.1 ps from the mean (337 ps in
run 12). The top's DRC was not run on this build.

`make signoff` now runs the four sign-off runs, the hand-off and the own
checks side by side and prints its wall time. It was not run from a clean
checkout in this revision, and release 1.0 is not tagged. Every miss stands
in `signoff/pending` with its figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| core clock at SS, routed, 5% OCV, 21 ps | 709 ps | slice -8.1 ps at sign-off on 4 endpoints (-8.9 ps in the flow); ECO slice -8.9 ps at sign-off (-13.4 ps in the flow); top -438.7 ps on 3,450 endpoints in the sign-off run's SS report (run not ended), -273.5 ps in the flow's report on extracted wires; flat -273.1 ps | a8e9b16, e43e525 | open |
| hold at FF, routed | 0 ps | slice +3.6 ps at sign-off; top -0.2 ps on 3 endpoints at FF in the sign-off run's report (run not ended), met at SS and TT; -4.9 ps in the flow's report (punt_ready); flat -2.4 ps on 6 endpoints | a8e9b16, e43e525 | open |
| ring clock | 4 ns | met in the flow's final report | e43e525 | not judged by sign-off |
| descriptor, result, punt, ring port budgets | 461, 320, 285, 2,000 ps | in the SDC; `signoff --early` passes | CI | constrained |
| throughput, four lookups a chain | 1000 per 1,000 cycles | 1000 (window A), 1000 without option 82 (window B) | bench `test=workload` | met |
| lookup round trip without contention | at most 10 cycles | 9 cycles | bench `test=latency` | met |
| mutants caught | sign-off's bars | slice passes at sign-off; top passes (656c760); ECO revision passed on 9280d2a (slice 96.7%, 95.0%); not ended on this build | a8e9b16, 656c760 | met at both levels |
| line and branch coverage | 90% each | slice passes at sign-off; top 99.8% / 99.7%; ECO revision passes at sign-off on this build | a8e9b16 | met |
| usable table capacity | stated by the model | 14,905 of 16,384 entries, p = 0.99; one bank filled to 1,863 of 2,048 places and every entry found | `make fill-test`, `make fill-bank` | stated |
| SLVT share | at most 35% per level | slice 11.5%, top 8.8% | a8e9b16, e43e525 | met |
| die area | slice 26,822 um2, top 277,000 um2 | slice 157.25 x 170.10 um (26,748 um2); top 327.35 x 838.62 um (274,520 um2) | a8e9b16, e43e525 | met |
| channels and spine | at most 12 um | 11.964 and 11.976 um | 12, `make check` | met |
| routing congestion | no overflow | slice 0 router violations; top 0 router violations after its first pass (22,418) and one further call, its global route 3.01% over against its margins; routing passes at sign-off | a8e9b16, e43e525 | met at both levels in the flow |
| routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6, top on M2 to M7 | a8e9b16, e43e525 | met |
| static IR drop | 1.5% per level, 2.5 mW per SRAM | slice passes at sign-off; top not judged on this build (its run had not ended) | a8e9b16 | slice met, top open |
| DRC and LVS | no class beyond a stock block's | slice passes both at sign-off; top LVS passes at sign-off, DRC not run on this build | a8e9b16, e43e525 | slice met, top open (DRC) |
| equivalence to the RTL | proven | slice synthesized and routed: equivalent (16 s); ECO layout equal to the patched RTL from reset (105 s), sign-off's equivalence of the ECO layout passes; top placed equal to the RTL (22 s) and routed equal to placed (105 s) | `make equivalence`, `make equivalence-eco`, e43e525 | met |
| scan shift | every chain | 4 slice chains, 34 top chains and 4 ECO slice chains pass | `make scan-shift scan-shift-eco`, a8e9b16, e43e525 | met |
| control outputs after reset, four states | never unknown | none unknown at either level | `make fourstate`, a04ae79 | met |
| cells, slice / top | plan 38,000 / 35,000 | 21,742 routed slice; top 66,324 after the tree, 66,400 routed | a8e9b16, e43e525 | slice below plan with ENGINES_PER_SLICE = 3 |
| ECO budget | 150 cells added, 1% moved | 118 added for both ECOs, 1 spare, 0 moved (`make eco-counts`); every chain shifts | `make slice-eco`, a8e9b16 base | met |

Closed: the specification and review tables, the reference model and fill
test, the RTL at full size with three engines a slice, the review findings
Q1 and Q3 to Q6, the testbench and its mutant and coverage bars at both
levels, constraints for both modes, synthesis, floorplan, scan, placement,
the clock trees of both levels, routing of both levels with no router
violation, extraction, GDS and hand-off views of both levels and both
revisions, the spare cells, the ECO revision's specification, model
switch, patches, bench runs and layout stage with its counts, equivalence
of every netlist to the RTL (the routed top's through its placed netlist), the scan shift and
four-state reset simulations, the top's IR feed points and the crossing
clock bound of the clock-arrival check (709 ps of unshared clock delay,
checks document section 3). The layout scripts keep to OpenROAD's
commands, with the layout tool's own commands behind hooks in `tools/`.

Open, each with its figure in `signoff/pending`:

* the top's setup at SS (-438.7 ps in the sign-off run's report, -273.5
  ps in the flow) on planned stretches over two rows of slices, its slew
  (3,998 pins, the scan enable tree's top net on M5 and those stretches),
  the 4.9 ps hold miss on punt_ready in the flow, and the sign-off checks
  of its timing run and IR drop, which had not ended on this build
  (runs/21); its power check passes at sign-off on this build;
* flat timing and clock arrival across both levels (setup -273.1 ps, an
  arrival 73.1 ps from the mean, 3,785 drivers without parasitics in the
  flat design);
* the top's DRC on the merged GDS, not run on this build;
* the build of commit e43e525 fails the floorplan check's scan enable
  tree item (81 loads on a net against 16), since its repairs ran with the
  scan enable's case lifted; later commits build the tree as in run 20,
  checked through placement only (runs/21, section 3);
* the descriptor inputs' hold padding, because the north band's clock
  arrives late on routed wires (runs/20, section 6);
* the slice's setup (-8.1 ps at sign-off) on four tap inputs (runs/19),
  and the ECO slice's (-8.9 ps);
* finding Q2 (bank responses from rows 1 and 4) is not timed on a clean
  route;
* the ECO layout's proof from any power-up state;
* `make signoff` in one call from a clean checkout, and release 1.0.

The integration run (`make ci`) took 68 minutes at the last landing that
measured it (4,075 s). The landing builds the top through its clock tree,
and `make signoff` routes and judges it; the top's route and final stages
now take about 53 minutes (run 21). The landing checks the top's targets on its placed database
without the routing-layer check, which fails a database without wires;
`make signoff` runs that check on the routed top.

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
| `make signoff` | every level and both revisions to GDS, the hand-off views, the sign-off command on the slice and the top of both revisions, and the project's own checks, side by side (`SIGNOFF_JOBS`, `SIGNOFF_THREADS`); prints its wall time |
| `make handoff` | GDS, LEF, netlist, and Liberty, SPEF and SDC a corner or mode, of both revisions at both levels, in `build/handoff/REVISION/LEVEL` |
| `make equivalence` | each level's synthesized and last layout netlist proven equal to the RTL |
| `make eco-counts` | cells that the ECO revision adds and moves, from the routed DEFs of both revisions |
| `make scan-shift` | a shift through every scan chain of both levels |
| `make fourstate` | the four-state reset simulation of both levels |
| `make checks` | the target checks, flat timing and clock arrival across both levels |
| `make ci` | the checks of every landing (`tests/ci.sh`); the last line gives passed and failed steps |
| `make fill-test` | the reference model's table fill test |
| `make eco-sources` | the ECO revision's sources in `build/eco`, the patches of `eco/` applied to copies of the RTL, testbench and model |
| `make fill-bank` | one bank filled through the ring to its share of the usable capacity, every entry looked up (outside the sign-off runs) |

`build/` may be a link to a folder outside the checkout; a stage is redone
when the content of its inputs changes.
