.. ===========================================================================
.. 01_first_synthesis.rst : first synthesis and engine count
.. ===========================================================================

===============================
Run 01: first synthesis
===============================

1 Run
=====

Both levels were synthesized at the slow corner (SS) for 709 ps from the
whole RTL at full size, with ENGINES_PER_SLICE = 2 and registers kept. The top
was synthesized with the slice as a black box timed by the placed slice's
slow view. The slice was also synthesized with three engines in a trial of its own.

2 Results
=========

The cell counts per level are listed below. Cells exclude taps, fill and the
buffers that placement adds.

.. table:: Synthesized cells

   =============  ==================  =======  =========  ==============  ===========
   Level          ENGINES_PER_SLICE   Cells    Registers  Cell area um2   Plan
   =============  ==================  =======  =========  ==============  ===========
   subid_slice    2                   12,998   4,639      2,385           38,000
   subid_slice    3                   16,936   6,032      3,126           38,000
   subid_top      2                   47,668   20,139     8,830           35,000
   =============  ==================  =======  =========  ==============  ===========

The two-engine slice breaks down into engines of about 2,760 cells each,
the bank at 3,149, the
request merge at 1,738 and the result merge at 735. The top's largest units
are the result merge with the 64 token buckets (15,821), the request
crossbar with its input queues (11,246) and the two result chains (5,381
each).

3 Decision
==========

ENGINES_PER_SLICE is set to 3, the value in the accepted range whose slice
comes nearest the planned 38,000 instances. The slice stays well below the
plan even with three engines. The plan's estimate assumed a larger engine;
the function is complete at this size, and nothing was added to reach the
estimate. The top is 36% above its estimate of 35,000 and within its limit of
70,000 cells.

Three engines a slice give 96 packet slots against the 44 that one
descriptor a cycle needs by Little's law, so throughput has more margin than
the plan's 64 slots.
