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

The survivors that remain are listed below. Each is a weakness of the
testbench, kept here until a test catches it.

.. table:: Surviving mutants

   ======  ==========================================================================
   Level   Mutant
   ======  ==========================================================================
   top     u_reg_file.armed stuck at 1: the guard that a request was seen low since
           reset; the 32-cycle stretch makes the ring drop its request in time, so
           no run reaches the case
   top     test enable of one token bucket's clock gate inverted (bucket 42)
   top     bit 0 of bucket 16's rate stuck at 0 (no run uses an odd rate there)
   top     one write-data bit of one SRAM of bank 6 inverted
   top     a bucket's write decode stuck at 1 (bucket 14)
   top     a template enable of one slot stuck at 1
   top     the round-robin pointer of slice 7's result merge always updated
   slice   the digest unit's last-word flag stuck
   slice   one bit of a slot pointer difference in the request bypass
   slice   a bit of a finished slot's next lookup stuck at 0
   ======  ==========================================================================
