Bench, mutants and coverage
===========================

The bench's twelve runs were first run by the sign-off command's bench check
on the RTL of 7a0d214. Nine passed. Three reset runs failed because a core
reset did not clear the partitions' WDATA and RDATA window registers, which
the interface document says it does, so later table writes took stale words.
The random-start run also saw awready high at the first clk_axi edge after
power-up, because clk_axi is stopped while the core reset is asserted. Both
were fixed in the RTL (92f301d), and all runs passed.

The coverage and mutant builds then never left reset. A trace of the mutant
build showed ``clear_n = rst_n | test_mode`` in front of the synchronizers'
asynchronous clear staying low after rst_n rose: the simulator did not
re-evaluate a gate that feeds only an asynchronous event. The named kit
set-reset flops behaved the same under their model. The synchronizers became
plain flops with the clear taken straight from the pin (16b0b1e), after which
coverage and mutants ran.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants before (all, control)
     - After (e698408)
     - Lines and branches after
   * - gtpu_slice
     - 25/30, 17/20
     - 29/30, 19/20
     - 100%, 99.66% (one branch excluded with its reason)
   * - gtpu_encap
     - 26/30, 16/20
     - 26/30, 18/20
     - 100%, 100%
   * - gtpu_top
     - 21/30, 19/20
     - 26/30, 20/20
     - 100%, 99.86% (the same branch)

The new tests drive long idle times at the edge of refill saturation. They
found that the RTL fills a bucket for any refill of 2^27 tokens or more,
which differs from an exact clamp only for the peak bucket's exponent 15. The
specification now states the RTL's rule. The survivors left change nothing
at the ports that the specification defines, for example a park read
enable stuck at 1 while idle, or a merge queue compare at a count that the 8
credits never allow. All twelve runs take 6.2 s together.
