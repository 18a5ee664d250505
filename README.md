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
tree, global and detailed routing, extraction and the GDS merge. Run 13
(commit 23395b0) changed the top's plan once more, after the design review
findings Q1 to Q6: table writes reach the banks on a 19-wire configuration
bus, and each crossbar is split by data bit into a north half and a south
half, each in a lane of its own band, so that the channels carry no
crossbar. The top's first global route after placement now overflows 0.24%
of its gcells and none at the spine (2.57% in run 12), and its setup at
placement reads -22 ps. The clock tree is now the top's barrier: its
balancing raised every tap, the slices' too, to the latest gated tap (about
820 ps), hold repair then added 13,284 buffers into the channels, and the
global route after the tree overflows 8.1% of gcells, so run 13's top was
not detailed-routed. The slice routes with no router
violation. Its bank hash got a register stage of its own, and its setup in
the flow's final report moved from -126 to -53 ps, now on the descriptor tap
registers' wires. Every miss stands in `signoff/pending` with its figure.

The top's whole sign-off run in both modes was made on run 11's layout
(commit 042c13e, the first pass), and the slice's on run 12's slice. Run 13
was judged by the flow's own reports. Figures below name their run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| core clock at SS, routed, 5% OCV, 21 ps | 709 ps | slice -53 ps in the flow's final report (run 13), -106 ps at sign-off (run 12); top -22 ps at placement and -203 ps after the tree (run 13), -470 ps routed (run 12) | 12, 13 | open |
| hold at FF, routed | 0 ps | slice met; top -142 ps after the tree (run 13), -366 ps routed (run 12) | 12, 13 | slice met, top open |
| ring clock | 4 ns | met at placement (ideal clocks) | 03 | not judged routed |
| descriptor, result, punt, ring port budgets | 461, 320, 285, 2,000 ps | in the SDC; `signoff --early` passes | CI | constrained |
| throughput, four lookups a chain | 1000 per 1,000 cycles | 1000 (window A), 1000 without option 82 (window B) | bench `test=workload` | met |
| lookup round trip without contention | at most 10 cycles | 9 cycles | bench `test=latency` | met |
| mutants caught | sign-off's bars | both levels pass | 11, 12, CI | met |
| line and branch coverage | 90% each | top 99.3% / 99.1%, slice 100% / 100% | 08, CI | met |
| usable table capacity | stated by the model | 14,905 of 16,384 entries, p = 0.99; one bank filled to 1,863 of 2,048 places and every entry found | `make fill-test`, `make fill-bank` | stated |
| SLVT share | at most 35% per level | slice 11.8%, top 24.7% routed | 12 | met |
| slice utilization | 56% | 56.9% placed, 58.3% routed (sized at 56%) | 12 | met |
| die area | slice 26,822 um2, top 277,000 um2 | slice 157.68 x 170.10 um (26,821 um2); top 328.21 x 843.48 um (276,840 um2) | 13 | met |
| channels and spine | at most 12 um | 11.964 and 11.976 um | 12, `make check` | met |
| routing congestion | no overflow | slice 0 router violations; top 0.24% of gcells over after placement, none at the spine (2.57% in run 12), 8.1% after the tree (6.5% in run 12) | 12, 13 | slice met, top open |
| routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6 | 12 | slice met |
| static IR drop | 1.5% per level, 2.5 mW per SRAM | slice passes; the top's check stops on the sign-off extraction of the dirty top (feed points now where the chip's M8 straps cross its M7 straps) | 11, 12 | slice met, top open |
| DRC and LVS | no class beyond a stock block's | slice passes both; top fails both (dirty route) | 11, 12 | slice met, top open |
| equivalence to the RTL | proven | slice synthesized and routed, top synthesized: equivalent (run 12); the slice with the bank hash stage alone, before the crossbar change: equivalent; routed top: no answer (run 12, gate copies of the tree stage) | `make equivalence` | top open |
| scan shift | every chain | 4 slice chains, 34 top chains pass on the routed netlists | `make scan-shift` | met |
| control outputs after reset, four states | never unknown | none unknown at either level | `make fourstate` | met |
| cells, slice / top | plan 38,000 / 35,000 | 24,110 routed slice (run 13); top 86,556 after the tree (run 13) | 13 | slice below plan with ENGINES_PER_SLICE = 3 |

Closed: the specification and review tables, the reference model and fill
test, the RTL at full size with three engines a slice, the testbench and its
mutant and coverage bars at both levels, constraints for both modes,
synthesis, floorplan, scan, placement, clock tree, routing, extraction, GDS
and hand-off views of the slice, the spare cells for the ECOs, equivalence
of every netlist but the routed top's to the RTL, the scan shift and
four-state reset simulations, the top's IR feed points, the crossing clock
bound of the clock-arrival check (709 ps of unshared clock delay, checks
document section 3), and the integration run, whose checks of each level
now run beside the other level's flow. The layout scripts keep to OpenROAD's
commands, with the router's own per-net layer command behind a hook in
`tools/`.

Open, each with its figure in `signoff/pending`:

* the top's clock tree and hold repair (run 13): every tap is raised to the
  latest gated tap, 13,284 hold buffers fill the channels, and the global
  route after the tree overflows 8.1% of gcells;
* review findings Q1 (key bits 9 to 0 on the ports), Q3 (the base's
  GENERATION write over the configuration bus), Q5 (a ring reset during a
  table write's stream) and the timing of Q2 and Q4 (design review);
* the top's timing and hold, and every sign-off check that reads the top's
  extraction (a `tool:` row from run 11's dirty route, to be tried again on
  a clean one);
* the slice's setup (-53 ps in run 13's flow report) and slew on the
  descriptor tap registers' wires;
* the routed top's proof of equivalence (no answer on run 12; run 13's tree
  makes no clock-gate copies, which was its cause, but it was not proved);
* flat timing and clock arrival across both levels (run 12), and the top's
  LVS, DRC, power and IR checks, which ran on run 11's layout alone;
* the ECOs: the specification (interface specification, section 12), the
  model's switch, the patches in `eco/`, the ECO revision's bench runs
  `strict` and `generation` and its sign-off configurations are in place;
  the ECO B patch does not apply to the base with the configuration bus
  (`make eco-sources` fails on it), the ECO revision was not judged by the
  sign-off command, and the layout ECO script and its counts
  (`tests/eco_counts.py`) wait for the closed databases;
* `make signoff` in one call from a clean checkout.

The integration run takes both levels through detailed routing, about two
hours on 15 cores in its last measured landing.

## RTL freeze

The RTL freeze of commit 5d16826 was lifted for the top's replan: run 13
changes the crossbars, the table-write path and the slice's bank hash. The
base RTL freezes again with the last change that closure needs; findings
Q1, Q3 and Q5 are still to come. The outlines are listed below, from run 13.

| Level | Cells | Cell area (um2) | Macro area (um2) | Die (um) |
|---|---|---|---|---|
| subid_slice | 24,110 routed | 4,257 routed | 11,236 (8 SRAMs) | 157.68 x 170.10 |
| subid_top | 63,413 placed, 86,556 after the tree | 13,204 placed | 214,571 (8 slices) | 328.21 x 843.48 |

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
