.. ===========================================================================
.. 04_mutants.rst : mutants of both levels
.. ===========================================================================

===========================
Run 04: mutants
===========================

1 Run
=====

The sign-off command drew its mutants over the RTL of each level
(``signoff run ... --only mutants -j 8``) and ran the nine testbench runs on
each. The slice is tested where it stands, through the top's testbench.

2 Results
=========

The first draw at the top, with the testbench of commit 59c090b, caught 25 of
30 mutants over all modules, one short of the bar::

   FAIL  mutants      1 of 2 items passed, 940 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

One survivor held a key bit of one bank's request register at 0, which only a
lookup that hits in that bank with the bit set can show. The random run then
loaded 96 identities in place of 40, and the fill run 1,100 entries in place
of 1,300, to stay within 40 s (38.7 s). The same draw then passed::

   subid_top    PASS  mutants      2 of 2 items passed, 767 s
   subid_slice  PASS  mutants      2 of 2 items passed, 391 s

3 Survivors
===========

The testbench of commit 6357691 added the table run and the every-bucket
part of the bucket run. The draws of the whole sign-off runs made since
(the top's on run 11's layout and the slice's of run 12) caught four of the
survivors listed here before, and left seven. The survivors of those draws, and the
test that catches each or the reason that no port can show it, are listed
below.

.. table:: Survivors and their tests

   ======  ===========================================  ==============================  ===============================================
   Level   Mutant                                       Caught by                       Reason, where no port shows it
   ======  ===========================================  ==============================  ===============================================
   top     test enable of bucket 42's burst clock       ``test=bucket`` (every bucket)  ..
           gate inverted
   top     bit 0 of bucket 16's rate stuck at 0         ``test=bucket`` (odd rates)     ..
   top     write-data bit 112 of SRAM 5 of bank 6       ``test=table`` (every SRAM)     ..
           inverted
   top     bucket 14's write decode stuck at 1          ``test=bucket`` (every bucket)  ..
   top     slice 0, engine 2, slot 3: MAC plus VLANs    ``test=table`` (enables in      ..
           enable stuck at 1 after a digest miss        every slot)
   top     slice 3, engine 0, slot 0: VLANs alone       ``test=table`` (enables in      ..
           enable loaded as 1                           every slot)
   slice   the digest unit stays active after its       ``test=random`` (digest hits    ..
           last word (``~last`` stuck at 1)             under load)
   top     u_reg_file.armed loaded as 1 out of reset    none                            A stale request is taken again only after a
                                                                                        core reset, while the table is not ready, when
                                                                                        every access is refused with no effect, or
                                                                                        after a ring reset, when it repeats the same
                                                                                        access, and every register access is
                                                                                        idempotent.
   top     slice 7's result merge pointer updated in    none                            It changes only the order of results from one
           idle cycles                                                                  slice's engines, which the interface
                                                                                        specification leaves free, and it states no
                                                                                        bound on a result's wait under back-pressure.
   slice   engine 0: bit 0 of a slot pointer            none                            It changes only which of an engine's slots
           difference in the request bypass inverted                                    sends its lookup first when two are ready,
                                                                                        an order that the specification leaves free.
   slice   engine 2, slot 3: the update to waiting      none                            The slot is already waiting whenever its
           after a bypassed request lost                                                response arrives (the engine's assertion
                                                                                        answer_to_waiting), so the lost update writes
                                                                                        the value held.
   ======  ===========================================  ==============================  ===============================================

The test for the enables fills the block once for each of nine cases with
the result port closed, so that every slot of every engine holds a packet of
the case. Each case has a miss followed by an entry that the stored enables
must take or skip. The digest part of the random run sends option-82
traffic at full rate with every digest key in one bank. Its lookups queue
there, so a slot reads its digest long after the fold, and an engine whose
fold runs on past the last word overwrites it first.

4 Hand mutants
==============

Each survivor was applied by hand to a scratch copy of the RTL, without the
RTL's concurrent assertions, as the sign-off command's mutants run. The
first error of every failing run is the testbench's own check. The copy selected
one mutant by a plusarg, and the testbench of this commit was run on it in
the simulator of the sign-off command's bench check (seed 1). The results
are listed below. The old column is the testbench of commit b798844.

.. table:: Hand mutants, testbench of commit b798844 and of this commit

   ===========================================  =======  ======  =====================================================
   Mutant                                       Run      Old     This commit
   ===========================================  =======  ======  =====================================================
   bucket 42 burst gate test enable inverted    bucket   fail    fail, BUCKET_LEVEL[42] reads 45249
   bucket 16 rate bit 0 stuck at 0              bucket   fail    fail, BUCKET_LEVEL[16] reads 2774816
   bank 6 SRAM 5 write-data bit 112 inverted    table    fail    fail, result mismatch at core cycle 37,670
   bucket 14 write decode stuck at 1            bucket   fail    fail, BUCKET_LEVEL[14] reads 2674814
   slice 0 engine 2 slot 3 MAC enable at 1      table    pass    fail, result mismatch at core cycle 7,032
   slice 3 engine 0 slot 0 VLANs enable at 1    table    pass    fail, result mismatch at core cycle 6,931
   digest active after the last word            random   pass    fail, result mismatch at core cycle 39,620
   armed loaded as 1                            all 10   pass    pass in all 10 runs
   slice 7 result merge pointer                 all 10   pass    pass in all 10 runs
   engine 0 bypass pointer bit                  all 10   pass    pass in all 10 runs
   engine 2 slot 3 waiting update lost          all 10   pass    pass in all 10 runs
   ===========================================  =======  ======  =====================================================

The last four were also run in the four-state simulator in all ten runs,
where every run passed as well. The sign-off command's mutants check was
not run again on this testbench.
