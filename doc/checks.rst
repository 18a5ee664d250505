.. ===========================================================================
.. checks.rst : target checks, flat timing and clock arrival
.. ===========================================================================

==========================
Yuhina-SUBID target checks
==========================

1 Checks
========

The sign-off command measures most targets. The scripts below cover the
targets that it does not measure, on each level's last database: final.odb
where it exists, else the stage named by the make variable ``CHECK_STAGE``
(``place`` by default). A missing database, an unread report or an empty
result fails. ``make -k checks`` runs them all, and each writes its log and
result to ``build/checks/``.

The checks and their bounds are listed in the table below.

=========================  ===========  =====================================================
Script                     Levels       Bound
=========================  ===========  =====================================================
check_slvt.tcl             both         SLVT cells at most 35% of the level's own cells
check_utilization.tcl      slice        die and core rectangular, cells and macros at least
                                        56% of the core (taps aside)
check_channels.tcl         top          spine and the three channels between slice rows
                                        above 0 and at most 12 um
check_pin_sides.tcl        both         every signal port on its edge and layer
check_routing_layers.tcl   both         router limit at M6 (slice) or M7 (top), and no wire,
                                        via or port shape above it; a database without
                                        wires fails
flat_timing.tcl            flat         setup slack at SS, hold slack at FF, not negative,
                                        and every driver annotated
clock_skew.tcl             flat         every core_clk register and SRAM clock pin within
                                        35 ps of the mean arrival, none later than 300 ps
=========================  ===========  =====================================================

2 Flat timing
=============

``make flat-timing`` links the top's netlist with the slice's netlist, which
defines every copy, and reads the top's SPEF and the slice's SPEF once for
each copy (by its instance path). The top's functional constraints are read
with propagated clocks. Each corner runs in its own session, setup at the
slow corner and hold at the fast one. The netlists and SPEFs default to each
level's ``final.v`` and ``final_CORNER.spef``, and the run fails while they
are missing. A figures file (worst and total slack, violating endpoints and
unannotated drivers) and the worst endpoints and paths are written to
``build/checks/flat/``.

3 Clock arrival across the levels
=================================

``make clock-skew`` loads the same flat design and takes the late rising
arrival of core_clk at every register clock pin of the top and of every
slice copy, and at the clock pin of every SRAM, at SS and at FF. The spread
of these arrivals is the skew, and the latest is the insertion delay.

The bounds are derived as follows. The port-register rule of the sign-off
command allows a register on a port path 5% of the period or 30 ps from the
mean arrival on ASAP7, and the larger is 35.45 ps at 709 ps. A slice's port
registers talk to the top's registers, so the rule is applied to every
register of the flat design, which bounds the skew to 70.9 ps. Insertion
delay is bounded at 300 ps because the 5% early and late derates cost a path
about a tenth of the clock delay that its two ends do not share, and 300 ps
keeps that charge within the rule's 30 ps.

4 Bad inputs
============

Each check was seen to fail once on a spoiled copy of a placed database.
``tests/cases/bad_database.tcl`` writes the copy from ``FLOW_DATABASE`` to
``FLOW_OUT`` for the fault that ``FLOW_CASE`` names, and the check is then
run with ``FLOW_DATABASE`` set to the copy. The runs and their results are
listed in the table below.

=================  ====================  ==========================================
Case               Check                 Result
=================  ====================  ==========================================
slvt_heavy         check_slvt            FAIL slvt_share, 100.0% SLVT
large_core         check_utilization     FAIL utilization, 45.10%
wide_channel       check_channels        FAIL channels, 11.958 11.958 13.958 um
pin_moved          check_pin_sides       FAIL pin_sides, desc_data[0] on south M5
(placed database)  check_routing_layers  FAIL routed, no signal or clock wires
(no routed views)  flat_timing           FAIL setup, no final.v                    
(no clock tree)    clock_skew            FAIL skew, arrivals up to 121,824 ps from
                                         the mean
=================  ====================  ==========================================

5 Figures on the placed databases
=================================

The figures below were measured on the placed databases of commit 41e04cc,
with SPEFs estimated from the placement. They are estimates. The placed
designs have no clock tree, so flat timing used ideal clocks, and the clock
arrival run shows only an unbuffered clock net.

======================================  ==============  ==============
Figure                                  subid_slice     subid_top
======================================  ==============  ==============
SLVT share                              14.2%           14.1%
utilization (cells and macros)          56.88%          (not a target)
spine, channels                         (not a target)  11.976, 11.958 um
pins on a wrong edge                    0 of 1148       0 of 961
flat setup WNS at SS, ideal clocks      (flat design)   -1.35 ps, one endpoint
flat hold WNS at FF, ideal clocks       (flat design)   -6.79 ps, 558 endpoints
unannotated drivers in the flat design  (flat design)   8,931
======================================  ==============  ==============

Note that the top's SPEF names its nets' pins on the slices by the block's
pin, which the hierarchical link does not find, so those nets of the top
lose their parasitics and are counted as unannotated. The routed SPEFs must
be checked for the same fault.
