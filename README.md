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
views. The figures below come from the layouts built at commit 014146e
(run 22), unless a row names another run or commit. Run 22 judged them at
commit 1cfe2a1, whose RTL gives the same synthesized netlists at both
levels, and run 23 with the sign-off configurations of commit 8e50a0e.
Run 24 held both routed levels to the landing's new checks with the scripts
of commit 1bc290c. Run 25 built every level of both revisions again from an
empty build folder with `make signoff` at commit 65b4e2a, and got the same
layouts and figures.

Both levels take the number of engines a slice from one constant of the
package, SLICE_ENGINES (3), and the top's ENGINES_PER_SLICE must equal it,
so that the dispatcher and the slices agree; any other top value stops at
elaboration. `make bench-engines` simulates the RTL with one and with two
engines a slice and runs full-rate four-lookup traffic: 680 and 1000
descriptors per 1,000 cycles, exactly one result for each (run 22); the
testbench fails a run with one engine a slice below 660.

The slice's whole sign-off run ends open on setup alone (-8.1 ps on 4 tap
inputs, run 19's layout, built again unchanged): 28 checks pass, DRC, LVS,
IR drop, power, gate-level runs, mutants and coverage among them.

The top of run 22 is the first route of the scripts of commit c916b78. It
routes to 0 violations in two router calls (76 minutes for the whole top
flow), passes the floorplan check again (its scan enable tree has at most
16 loads a net), and its routed netlist is proven equal to the placed one,
which is proven equal to the RTL. Its timing is worse than run 21's trial
A, whose tree failed that check: the flow reads setup -329.5 ps and hold
-8.8 ps at its final report (trial A: -273.5 and -4.9 ps). The sign-off
command reads setup -482.6 ps at SS on 3,156 endpoints, -321.5 ps at TT and
-216.8 ps at FF, hold -11.7 ps at FF on 371 descriptor inputs and -3.9 ps at
TT, 3,918 pins over the slew limit at SS (the scan enable tree's upper
buffers at 4.08 ns, then the stretches over two rows) and 16 scan outputs
driven by slice pins without a port buffer. Shift mode meets setup at every
corner. Its static IR drop now counts each slice's power from the slice's
own run (512.9 mW in all, 475.5 mW of it in the slices) and passes at
1.13% on VDD and 1.31% on VSS. Placement, supplies, macros, routing and
LVS pass at sign-off. The constraint, SDC, exception and clock checks,
whose shared timing audit took 83 minutes a mode at SS (patience 8), pass
on the routed top (run 23): 93,536 timed endpoints, 8 exceptions, each with
its reason, and a port-register spread of 13.9 ps at SS.
DRC passes at sign-off on 555 of the die's 2,772 windows: its 334,446
markers lie in 14 rules that stock blocks break too. Its gate-level runs
pass (run 24): 11 tests on the synthesized and the routed netlist, each
from three random starts and from all ones (22 items, 3,413 s).

The ECO revision was judged on run 22's layouts in run 23. The ECO slice's
whole run passes 28 checks and misses setup at SS by 8.9 ps on 9 endpoints,
the figures of run 16; it failed its record check for want of a row in
`runs/signoff.csv`, which a run with `--record` then wrote. The ECO top is
the base top's routed DEF with the ECO slice inside. It reads the base
top's timing and slew misses, and also misses the core clock's minimum
period at SS by 13.4 ps at each slice, since the ECO slice's timing view
asks 722.4 ps from the flow's own timing of an ECO A path (-1.9 ps at the
slice's sign-off). Its constraint, SDC, exception and clock checks, DRC
(555 windows), LVS, placement, supplies, macros, power and IR drop (1.31%
on VSS), equivalence, bench (16 items), coverage (99.8% lines, 99.7%
branches) and mutants (96.7%, 95.0%, the two survivors of the base that no
port shows, runs/04) pass, and so do its gate-level runs (24 items, run
24). Its frozen table was removed: the command refuses a start that is the
final layout itself, and the ECO slice's frozen table
(6 of 6 items pass) judges what the ECOs change.

Flat timing across both levels reads setup -328.5 ps and hold -6.4 ps on
16 endpoints, with 3,771 drivers left without parasitics in the flat
design, and an arrival 75.1 ps from the mean at SS (at most 35.45 ps).

`make signoff` runs the four sign-off runs, the hand-off and the own
checks side by side and prints its wall time. From an empty build folder
(run 25) it built every layout and the hand-off in 50 minutes. The own
checks pass except flat timing and clock arrival, and the whole runs of
both slices end open on their setup rows alone (73 and 78 minutes). The
whole runs of both tops passed 18 checks each, LVS, gate-level runs, power
and mutants among them, and were open on their pending slack and slew rows,
when they were stopped after four hours with their IR drop, routing, DRC,
timing audit and record checks not ended. The top's LVS and DRC pass in a
run of its own. Release 1.0 is not tagged. Every miss
stands in `signoff/pending` with its figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| core clock at SS, routed, 5% OCV, 21 ps | 709 ps | slice -8.1 ps at sign-off on 4 endpoints (-8.9 ps in the flow); ECO slice -8.9 ps at sign-off (run 16); top -482.6 ps on 3,156 endpoints at sign-off (-321.5 ps at TT, -216.8 ps at FF), -329.5 ps in the flow's report on extracted wires; flat -328.5 ps | run 22 | open |
| hold at FF, routed | 0 ps | slice +3.6 ps at sign-off; top -11.7 ps on 371 descriptor inputs at FF and -3.9 ps on 20 at TT in both modes, met at SS; -8.8 ps in the flow's report; flat -6.4 ps on 16 endpoints | run 22 | open |
| ring clock | 4 ns | met at sign-off in every corner | run 22 | met |
| descriptor, result, punt, ring port budgets | 461, 320, 285, 2,000 ps | in the SDC; `signoff --early` passes | CI | constrained |
| throughput, four lookups a chain | 1000 per 1,000 cycles | 1000 (window A), 1000 without option 82 (window B); 680 with one engine a slice (at least 660) and 1000 with two (`make bench-engines`) | bench `test=workload`, run 22 | met |
| lookup round trip without contention | at most 10 cycles | 9 cycles | bench `test=latency` | met |
| mutants caught | sign-off's bars | slice passes in its whole run; top passes (1cfe2a1); ECO slice and ECO top 96.7%, 95.0% | run 22, run 23 | met at both levels |
| line and branch coverage | 90% each | slice and ECO slice pass in their whole runs; top 99.8% / 99.7%, ECO top 99.8% / 99.7% | run 22, run 23 | met |
| usable table capacity | stated by the model | 14,905 of 16,384 entries, p = 0.99; one bank filled to 1,863 of 2,048 places and every entry found | `make fill-test`, `make fill-bank` | stated |
| SLVT share | at most 35% per level | slice 11.5%, top 11.1% | run 22 | met |
| die area | slice 26,822 um2, top 277,000 um2 | slice 157.25 x 170.10 um (26,748 um2); top 327.35 x 838.62 um (274,520 um2) | run 22 | met |
| channels and spine | at most 12 um | 11.964 and 11.976 um | 12, `make check` | met |
| routing congestion | no overflow | slice 0 router violations; top 0 router violations after two calls (135,786 after the first pass, 2,076 after the first call), its global route 2.76% over against its margins; routing passes at sign-off; on the final wires of both levels the router's rule check finds 0 violations, 0 opens and 0 nets without wires (`make targets`, run 24) | run 22 | met at both levels in the flow |
| routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6, top on M2 to M7 | run 22 | met |
| static IR drop | 1.5% per level, 2.5 mW per SRAM | slice 0.86% at sign-off; top 1.13% (VDD) and 1.31% (VSS) at 512.9 mW with each slice's own run's power | run 22 | met |
| DRC and LVS | no class beyond a stock block's | slice passes both at sign-off; top passes both at sign-off (DRC on 555 of 2,772 windows, 334,446 markers in 14 stock rules) | run 22 | met |
| equivalence to the RTL | proven | slice synthesized and routed: equivalent (12 s, 17 s); ECO layout equal to the patched RTL from reset (87 s); top synthesized (34 s) and placed (31 s) equal to the RTL, routed equal to placed (102 s) | `make equivalence`, `make equivalence-eco`, run 22 | met |
| scan shift | every chain | 4 slice chains, 34 top chains and 4 ECO slice chains pass | `make scan-shift scan-shift-eco`, run 22 | met |
| control outputs after reset, four states | never unknown | none unknown at either level | `make fourstate`, 1cfe2a1 | met |
| cells, slice / top | plan 38,000 / 35,000 | 21,742 routed slice; top 66,394 after the tree, 67,033 routed | run 22 | slice below plan with three engines a slice |
| ECO budget | 150 cells added, 1% moved | 118 added for both ECOs, 1 spare, 0 moved (`make eco-counts`); every chain shifts | `make slice-eco`, run 22 base | met |

Closed: the specification and review tables, the reference model and fill
test, the RTL at full size with three engines a slice, the review findings
Q1 and Q3 to Q6, the testbench and its mutant and coverage bars at both
levels, constraints for both modes (the sign-off command's constraint,
SDC, exception and clock checks pass on the routed top of both revisions),
synthesis, floorplan, scan, placement,
the clock trees of both levels, routing of both levels with no router
violation, extraction, GDS and hand-off views of both levels and both
revisions, the spare cells, the ECO revision's specification, model
switch, patches, bench runs and layout stage with its counts, equivalence
of every netlist to the RTL (the routed top's through its placed netlist), the scan shift and
four-state reset simulations, the gate-level runs and sign-off records of
both tops (run 24), the top's IR feed points and the crossing
clock bound of the clock-arrival check (709 ps of unshared clock delay,
checks document section 3). The layout scripts keep to OpenROAD's
commands, with the layout tool's own commands behind hooks in `tools/`.

Open, each with its figure in `signoff/pending`:

* the top's setup (-482.6 ps at SS at sign-off, -329.5 ps in the flow) on
  planned stretches over two rows of slices, its hold at FF and TT on the
  descriptor inputs (-11.7 ps on 371 endpoints), its slew (3,918 pins, the
  scan enable tree's upper nets and those stretches) and 16 scan outputs
  without a port buffer (runs/22, section 5);
* flat timing and clock arrival across both levels (setup -328.5 ps, an
  arrival 75.1 ps from the mean, 3,771 drivers without parasitics in the
  flat design);
* the descriptor inputs' hold padding, because the north band's clock
  arrives late on routed wires (runs/20, section 6);
* the slice's setup (-8.1 ps at sign-off) on four tap inputs (runs/19),
  and the ECO slice's (-8.9 ps, runs 16 and 23);
* the ECO top's setup, hold and slew (those of the base top) and its
  minimum period at SS (-13.4 ps, from the ECO slice's timing view);
* a whole sign-off run of either top in one call;
* finding Q2 (bank responses from rows 1 and 4) is not timed on a clean
  route;
* the ECO layout's proof from any power-up state;
* a `make signoff` run to its end: in run 25 the whole runs of both tops
  were stopped after four hours; release 1.0;
* the landing does not run the sign-off command's routing check on the
  routed top (60 to 170 minutes on one core), only the router's own rule
  check and the counts of opens and unwired nets (`ci_top_routing`).

The integration run (`make ci`) took 73 minutes (4,366 s) at the landing
of commit 44fd18c, the first that routes the top and proves its routed
netlist, checks the top's targets on the routed database, shifts the chains
of the routed netlists and runs `make bench-engines`. Since commit 1bc290c
the landing also fails on a net without a wire, an open or a router rule
violation on the final wires of either level (`tests/check_routed.tcl`),
and holds the routed top to the sign-off command's slack check, which took
55 minutes on one core on run 22's top (run 24). That step runs beside the
top's target and equivalence checks. The landing of commit 0d686af, the
first with these steps, took 130 minutes (7,829 s).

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
| `make bench-engines` | the testbench on the RTL with one and with two engines a slice, full-rate four-lookup traffic, one result for each descriptor and the rate |
| `make fill-bank` | one bank filled through the ring to its share of the usable capacity, every entry looked up (outside the sign-off runs) |

`build/` may be a link to a folder outside the checkout; a stage is redone
when the content of its inputs changes.
