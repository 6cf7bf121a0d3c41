First mutation runs
===================

The first mutation run of the partition configuration caught 19 of 30 drawn mutants (the bar is 26) and passed the
control-logic draw. Survivors sat in the extractor's slot compares, the shadow copy's start and length bits, the csr
read strobe, the rx half's reset copy, ``link_count``, the elastic buffer's full flag, the ``link_time`` capture and the
framer's IQ-block flag. Each gets a better test.

The first run of the top configuration did not reach the mutants: with no mutant on, the run ``loss`` failed on the RTL
as Yosys reads it::

    BENCH FAIL loss: 6 failed checks, after: ERROR 75424541 ps loss: wait-limit cause after write 1 to clear at 017
    reads 00200011, expected 00000000 under mask 00200000

Two part-select writes with a variable base in the register block (``WAIT_LIMIT`` and the loss-cause clears) came out
of Yosys as a negative-offset select wider than its source, which Verilator reads as zero. Links 1 to 7 therefore
stored zero. Icarus read the same netlist correctly. The writes now go through a decoded link index, and all twelve runs
pass on the Yosys-read RTL. The next run of the top caught 24 of 30 (bar 26) and passed the control-logic draw with 15 of
20.
