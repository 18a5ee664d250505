.. ===========================================================================
.. 08_coverage.rst : testbench revision and coverage of both levels
.. ===========================================================================

====================================
Run 08: testbench revision, coverage
====================================

1 Runs
======

The sign-off command ran its bench and coverage checks on both levels
(``signoff run signoff/subid_LEVEL.toml --only design,bench`` and
``--only coverage``, with ``-j 1`` or ``-j 2``). The RTL is that of commit
41e04cc. The testbench is that of commit 6357691 for the bench check of both
levels and the coverage of the top. The slice's coverage figure comes from
commit 39c39ea, before the table run was added.

2 Changes to the testbench
==========================

Commit 39c39ea judges the outputs only after the first reset and gives the
loading runs a faster ring (1 ns for the fill run, 2 ns for the random run).
Commit 6357691 adds a tenth run and several cases, which are listed below.

.. table:: Cases added in commit 6357691

   ============  ===============================================================
   Run           Case
   ============  ===============================================================
   table         interface entry of one port written to each bank alone, with
                 different enables, so that every slice's own bank is read
                 (5 of 5 outcomes seen over 72 descriptors sent alone)
   table         two entries with complementary data in every SRAM of every
                 bank, each looked up
   table         ports with each of the eight sets of enables, with entries for
                 the disabled templates, under traffic with back-pressure
   bucket        odd rate and burst for each of the 64 buckets, with growth by
                 whole refills and the stop at the burst checked
   bucket        refill and punt on one bucket in the same cycle, with the level
                 checked against every refill and punt (1,200 punts)
   ring          busy before error while a request is pending through a core
                 reset (24 requests in consecutive slots)
   ring          core reset during a write on a 10 ns ring, so that the request
                 outlives the reset stretch
   ============  ===============================================================

3 Results
=========

The results are given in the table below.

.. table:: Bench and coverage

   ========================  =================  =================
   Figure                    Top                Slice
   ========================  =================  =================
   bench runs passed         10 of 10           10 of 10
   run time of all runs      about 35 s         about 35 s
   lines covered             99.3 % (838/844)   100 % (293/293)
   branches covered          99.1 % (335/338)   100 % (102/102)
   ========================  =================  =================

Before the new cases, the top reached 99.3 % of lines and 98.5 % of branches.
The rate and burst bypass of the token buckets is now reached. Three branches
stay uncovered::

   rtl/subid_event_counter.sv:30  if (low_full) begin
   rtl/subid_reg_file.sv:205      if ((execute || state == RESPOND || state == TABLE_WAIT) && ring_reset_in_core) begin
   rtl/subid_reg_file.sv:210      if (orphan || ring_reset_in_core) begin

The first needs 65,536 events of one counter. The other two need a ring
reset that reaches the core while an access is executing. No exclusion is
used.

4 Not run
=========

The mutant runs were not repeated with this testbench, so the survivors of
run 04 still stand until the next mutant run. The new cases aim at the
survivors in the token buckets, the SRAM write data, the template enables and
the request guard. The fill run still fills 1,100 of 2,048 places of one bank.
Coverage of the slice was not rerun after commit 6357691.
