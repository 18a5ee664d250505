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

![Top level after placement](runs/pictures/top_place.png)

## Status

The block is not signed off. This revision is the trial netlist: the whole
RTL at full size, its testbench and reference model, constraints by mode,
and both levels placed on the designed floorplan. Clock trees, routing, GDS,
the hand-off views and the full sign-off runs are not done yet. The figures
below come from the build of commit 59c090b and the sign-off runs of commit
eb53e93 (later commits change only documents and the integration run); each
names its run in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| core clock at SS, placed, with scan, clock gates, 5% OCV, 21 ps | 709 ps, WNS about -35 ps or better at placement | slice -12.95 ps, top -1.35 ps | run 03 | met at placement; not routed |
| hold at FF | 0 ps | not measured (no clock tree) | .. | open |
| ring clock | 4 ns | met by 1,329 ps at placement (ideal clocks) | run 03 | met at placement |
| descriptor, result, punt, ring port budgets | 461, 320, 285, 2,000 ps | in the SDC; `signoff --early` passes | CI | constrained; slack judged only after routing |
| throughput, four lookups a chain | 1000 per 1,000 cycles | 1000 (window A), 1000 without option 82 (window B) | bench `test=workload` | met |
| lookup round trip without contention | at most 10 cycles | 9 cycles | bench `test=latency` | met |
| mutants caught | 26 of 30, 14 of 20 in control | both levels pass; top 26 of 30 | run 04 | met |
| line and branch coverage | 90% each | top 99.3% / 99.1%, slice 100% / 100% | run 08 | met |
| usable table capacity | stated by the model | 14,905 of 16,384 entries, p = 0.99 | `make fill-test` | stated |
| SLVT share | at most 35% per level | slice 14.2%, top 14.1% (placed) | run 03 | met |
| slice utilization | 56% | 56.9% placed (sized at 56%) | run 03 | met |
| channels and spine | at most 12 um | 11.958 and 11.976 um | run 03 | met |
| top routing congestion | no overflow | 115,096 tracks over, 5.95% of gcells | run 03 | open |
| routing layers | slice M1 to M6, top M1 to M7 | set and checked at placement | `make check` | met at placement |
| static IR drop | 1.5% per level, 2.5 mW per SRAM | not measured | .. | open |
| cells, slice / top | plan 38,000 / 35,000 | 19,610 / 64,099 placed (16,936 / 47,714 synthesized) | runs 01, 03 | slice below plan with ENGINES_PER_SLICE = 3 |

Closed in this revision: the specification and review table, the reference
model and fill test, the full RTL with three engines a slice, the testbench
(9 runs, all passing in the sign-off command's `bench` check at both
levels, and its mutant bars at both levels), constraints for both modes, synthesis, floorplan, scan insertion and
placement of both levels, and the integration run (`make ci`).

Open: the top's routing overflow at the die centre (finding R1), clock trees,
detailed routing, GDS and hand-off views, equivalence, mutants with the
newest testbench (runs 04 and 08),
IR drop, the full sign-off runs in both modes, and the two ECOs. The top's
core scan chain holds 20,072 flip-flops in one chain, as the plan gives the
top one core chain.

## Documents

* `doc/design.rst`: the design specification (units, pipeline, throughput,
  clocks and resets, floorplan, power, ECO preparation).
* `doc/interface.rst`: ports, registers, results and ordering rules, enough to
  verify from.
* `doc/design_review.rst`: the review findings and the test or run that
  covers each.
* `runs/README.rst`: the table of runs and a record of each run that decided
  something.
* `tools/README.rst`: the synthesis, layout, simulation and equivalence tools,
  their versions and the step each one runs.

## Building

The project needs the design tools named in `tools/README.rst`, OpenROAD for
pictures, Verilator, and the installed sign-off command `signoff`, which
judges every level (`signoff help`). Only its verdict SIGNOFF PASS counts as
signed off.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, scan and placement of both levels, slice views, pictures and the floorplan check |
| `make ci` | the checks of every landing (`tests/ci.sh`); the last line gives passed and failed steps |
| `make fill-test` | the reference model's table fill test |
| `signoff run signoff/subid_slice.toml` | sign-off of the slice (then `subid_top.toml`) |

`build/` may be a link to a folder outside the checkout; a stage is redone
when the content of its inputs changes.
