.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

====================
Yuhina-SUBID runs
====================

1 Table of runs
===============

Each run that decided something is listed below, with its record. Timing is
setup at SS (0.63 V, 100 C) with 5% OCV and 21 ps uncertainty, hold with
ideal clocks before the clock tree. Overflow is the global router's, in
tracks over capacity. DRC is the detailed router's count; a dash means the
stage was not reached. Rows of run 09 give the sign-off command's setup and
hold on extracted wires with the clock tree built (TNS as the sum over
failing endpoints). Rows of runs 11 and 12 give the slice's sign-off
figures and the top's own final timing on extracted wires, with the trees
built, except run 12's placement row, which gives the first global route.
Run 13's slice row gives the flow's final report, and its top rows the
first global route after placement and the stage figures after the clock
tree with the global route at the start of the route stage. Run 14's rows
give the same for the top, and the detailed router's count when its route
was stopped. Run 15's rows give the slice's flow final report and the first
global route of each trial, and run 16's rows the flow's final report of
the ECO revision. Run 17's rows give the route stage's figures on the
stopped route, with the global route's overflow counted against its
margins. Run 19's row gives the slice's flow final report, and run 20's
the route stage's figures on global routes with the detailed router's
count after its last call for trial C, and the final report on extracted
wires for the kept flow. Run 21's rows give the stage figures after the
tree for trial B, whose route the router gave up, and the final report on
extracted wires for trial A, with the route stage's global overflow and the
detailed router's count after its last call for both. Run 22's row gives
the same as trial A's for the top built again from an empty build folder. Run 25's row gives the same for the top built by ``make
signoff``.

.. table:: Runs

   ===  ======================================  ===========  ============  ==========  ========  ============  =======  ==============
   Run  Change                                  Stage        WNS (ps)      TNS (ns)    Hold      Overflow      DRC      Cell area
                                                                                       (ps)                             (um2)
   ===  ======================================  ===========  ============  ==========  ========  ============  =======  ==============
   01   first synthesis, both levels,           synthesis    met (est.)    ..          ..        ..            ..       slice 2,385,
        ENGINES_PER_SLICE = 2                                                                                           top 8,830
   02   first placement, slice                  placement    -4.6          -0.005      -9.0      768           ..       2,889
   02   first placement, top                    global       -219          -111.5      -6.6      790,889       ..       13,214
                                                route
   03   top units in regions, crossbar          global       -1.35         -0.001      -6.8      115,096       ..       12,795
        lanes, three engines a slice            route
   03   slice, three engines, pins by lane      placement    -12.95        -0.043      -6.5      540           ..       3,809
   09   slice clock tree and first route        detailed     -50.4         -6.17       -1.3      55            8        4,150
                                                route
   09   slice, extraction-based estimates,      detailed     -45.7         -6.62       -0.3      37            8        4,306
        port buffers, hold and slew on          route
        routed wires
   10   top: crossbar pins leave the spine      global       -1.6          -0.002      -7.1      86,394        ..       12,502
        at the nearest strip, cross the         route
        slices on M7; core clock west
   10   top, routed slice views                 global       +11.3         0.0         -7.5      84,088        ..       13,077
                                                route
   10   top clock tree, gate copy in each       clock tree,  -342.9        -279.7      -239.0    117,940       ..       14,759
        fence, routed slice views               global
                                                route
   10   clock root buffer at the port,          clock tree,  -147.5        -44.3       -125.9    106,606       ..       13,868
        tree stages within 80 um                global
                                                route
   11   slice: SRAM gap, input arrival 20 ps,   detailed     -117          -4.45       met       0             0        4,291
        setup repair on extracted wires         route
   11   top routed with two router passes,      detailed     -1,272        -1,453      -336      164,434       477,868  16,569
        routed slice views                      route
   12   slice: crossbar pins north and south    detailed     -106          -4.96       met       37            0        4,227
        over the inner side, four lanes         route
   12   top: crossbar pins north and south,     global       -52.2         -1.63       -7.5      62,581        ..       12,346
        four lanes, a repeater every second     route
        row (placement step d)
   12   top: clock trunk in the spine, taps     detailed     -470          -634.9      -366      101,298       455,139  14,986
        by strip and gates, core chain by       route
        leaf, two router passes
   13   slice: bank hash stage, configuration   detailed     -53.3         -3.61       +5.4      47            0        4,257
        bus, control copies of the halves       route
   13   top: crossbar halves in lanes of the    global       -22.3         -0.04       -0.3      4,501         ..       13,204
        bands, chain stages at 45%              route
   13   top clock tree, taps raised to the      clock tree,  -203          -57.5       -142      141,863       ..       17,922
        latest gated tap                        global
                                                route
   14   top clock tree without fences, gates'   clock tree,  -69.9         -26.2       -2.8      289           ..       13,509
        trees first, chain stages at 30%        global
                                                route
   14   top detailed route, stopped after       detailed     ..            ..          ..        ..            205,457  ..
        two optimization passes                 route
   14   top on the Q1 to Q5 sources, route      detailed     -400          -139.2      +3.1      257           166,895  14,708
        stopped after the first pass            route,
                                                extracted
   15   slice trial: port registers by their    detailed     -113          -10.44      +3.5      1,756         1,977    4,373
        pins, repeaters every 40 um (not kept)  route
   15   slice trial: as above, tap registers    detailed     -135          -3.39       +2.7      242           87       4,316
        left to the placer (not kept)           route
   16   slice ECO A on run 13's routed          detailed     -84.0         -7.41       +5.4      ..            0        4,263
        slice: 73 new cells, base locked        route
   16   slice ECO A on the new base (85-bit     detailed     -68.8         -5.40       +9.1      ..            0        4,236
        request ports): 79 new cells            route
   16   slice ECO A and ECO B on the new base:  detailed     -70.0         -6.58       +9.2      ..            0        4,238
        95 new cells, 4 spares                  route
   17   top: interleaved crossbar pins, fixed   detailed     -466          -396.5      -3.5      855           193,724  ..
        repeaters, spine limits (trial A)       route
   17   trial A with half of M6 and a third of  detailed     -403          -441.1      -19.6     46,632        31,615   ..
        M7 kept back (trial A2, kept)           route
   17   trial A2 with the slice of run 18 and   detailed     -387          -404.7      -59.5     52,857        98,270   ..
        the die's margins closed below M7       route
   18   slice: enable tree branch buffers,      detailed     -44.2         -2.68       +7.5      ..            0        ..
        a clock buffer at each SRAM pin         route
   19   slice: tap pin buffers, hold margin     detailed     -8.9          -0.013      +6.2      68            0        4,122
        on global routes at missing ends,       route
        repair rounds on routed wires
   20   top: no slew repair on global routes,   detailed     -447          -418.4      -19.6     52,599        141      ..
        slice clock chains, later router        route
        calls (trial C, two further calls)
   20   top: kept flow on the slice of run      detailed     -424          -331.9      +4.0      43,250        0        13,064
        19, four router calls, extracted        route,
                                                extracted
   21   top: repeater in every channel          clock tree,  -128          -45.8       -1.7      43,877        13,392   12,969
        crossed (B), BUFx6f, scan enable        detailed
        branches, port buffers, chain fix       route
   21   top: repeater every second row (A),     detailed     -273          -180.6      -4.9      46,869        0        12,886
        BUFx6f, scan enable branches, port      route,
        buffers, chain fix (kept)               extracted
   22   top: scripts of c916b78 (scan enable    detailed     -330          -185.3      -8.8      44,381        0        12,933
        tree of run 20, repairs in func         route,
        mode), built again from empty           extracted
   25   every level of both revisions built     detailed     -330          -185.3      -8.8      44,381        0        12,933
        again from empty by make signoff        route,
                                                extracted
   ===  ======================================  ===========  ============  ==========  ========  ============  =======  ==============

2 Records
=========

* ``01_first_synthesis.rst``: cell counts and the choice of ENGINES_PER_SLICE.
* ``02_first_placement.rst``: both levels placed on the designed floorplan;
  the top's first global route overflows in the spine.
* ``03_top_regions.rst``: the top's units placed where the plan puts them,
  the crossbars split into three lanes and the dispatcher's choice
  registered; placed timing meets the aim at both levels, and the top's
  global route still overflows 5.95% of its gcells at the die centre.
* ``04_mutants.rst``: the mutant bars at both levels, after a testbench
  change, and the survivors.
* ``08_coverage.rst``: the testbench revision with the table run, and line
  and branch coverage of both levels from the sign-off command.
* ``09_slice_route.rst``: the slice's clock tree, routing, GDS and views;
  input paths miss setup by up to 46 ps, and eight router violations remain
  where the SRAMs of a column abut.
* ``10_top_congestion.rst``: the top's crossbar wires taken out of the
  spine over the slices on M7, the first clock tree of the top with a gate
  copy in each fence, and why the overflow left (4.21% at placement, 8.27%
  after the tree) still bars detailed routing.
* ``11_first_pass.rst``: both levels routed to GDS and judged once by the
  whole sign-off command; the slice routes clean and misses setup on its
  descriptor inputs, and the top is routed dirty while it still overflows.
* ``12_pins_lanes_trunk.rst``: the slices' crossbar pins on their north and
  south edges, four crossbar lanes, repeaters every second row and the
  spine clock trunk; the routed top against run 11.
* ``13_crossbar_halves.rst``: the crossbars as two halves in lanes of the
  bands and table writes on a configuration bus, judged at placement and
  after the clock tree; the slice with its bank hash stage.
* ``14_top_clock_tree.rst``: the top's fences taken off before the clock
  tree and the gates' trees built first, which clears the global route
  after the tree; the first detailed route with that tree, stopped at
  205,457 violations along the spine.
* ``15_slice_timing.rst``: why the slice's tap registers miss setup and
  slew, and two placements of its port registers that closed timing after
  the tree but left the route over M6 crowded; run 13's flow stands.
* ``16_eco_layout.rst``: the layout ECO of the slice for ECO A, its
  proof through the ECO synthesis, counts and sign-off figures.
* ``17_top_routing.rst``: why the top's detailed route did not converge
  (stretches up the spine, M6 and M7 filled by the global route), the
  trials that cut the first pass from 166,895 to 31,615 violations, and
  further passes that still diverge.
* ``18_slice_closure.rst``: the slice's scan enable tree and SRAM clock
  leaves, which close its data and clock slew items, and 13 trials on its
  setup at the descriptor tap inputs.
* ``19_slice_setup.rst``: buffers on the tap inputs beside their pins, the
  hold margin laid before detailed routing and repair rounds on the routed
  wires, which take the slice's setup at sign-off from -45 to -8.1 ps.
* ``20_top_route.rst``: why the top's route stage filled the channels
  (slew repair on detours, slices clocked ahead of the top's registers),
  the chains before the slices' clock pins, and further router calls that
  take the top's route from 26,350 violations to 141.
* ``21_top_repeaters.rst``: the routed top's equivalence (the core chain's
  restitch), planned repeaters, scan enable branches and port buffers.
* ``22_engines_rebuild.rst``: the engines a slice from one package
  constant, both levels built again, and the sign-off checks of the routed
  top.
* ``23_signoff_runs.rst``: the routed top's timing audit at patience 8,
  whose four checks pass, the ECO revision judged on run 22's layouts, and
  the sign-off records renewed; no layout was built.
* ``24_landing_checks.rst``: the landing's checks of the routed databases
  (router rule check, opens and unwired nets at both levels, the top's
  sign-off slack check), the checked rate with one engine a slice, and the
  tops' sign-off records; no layout was built.
* ``25_clean_signoff.rst``: ``make signoff`` from an empty build folder,
  after the Makefile's faults that left the ECO sources and the slices'
  GDS out of a clean build; the layouts of run 22 again, both slices open
  on setup alone, and the top's LVS.
