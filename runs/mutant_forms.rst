.. ---------------------------------------------------------------------------
.. mutant_forms.rst  RTL forms that the mutant flow reads wrongly
.. ---------------------------------------------------------------------------

============================================
Run M1: mutants check with no mutant on
============================================

1. What was run
===============

``signoff run signoff/bracken_top.toml --only mutants`` on commit d9f09d9. The
check reads the RTL with read_slang, writes Yosys's Verilog and runs the bench on
it in Verilator.

2. Result
=========

Every run failed before any mutant was drawn::

    error run: with no mutant on, run test=workload of bracken_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL, after: error at 258884.626 ns:
    record 0x107c8 offered while 2728 corrections of pass 0 have not left

3. Diagnosis
============

Each partition was read by Yosys alone and swapped into the top-level bench, then
each module into its unit bench. Two causes were found.

* A write to a variable-index part-select (``table[12*index +: 12] <= ...``) is
  written out by Yosys as a select with a negative start, which Verilator
  simulates wrongly; Icarus simulates the same file correctly. This hit the
  sequencer's context tables, the correction buffers, the slice's weights and
  its locators.
* read_slang left the argument of the last call of the popcount's counter
  function undriven (a net ``count3.c``), so the rank came out unknown.
  read_verilog, which the ORFS synthesis uses, read it correctly.

4. Fix and result
=================

The tables are now written entry by entry with constant indices, and the 3:2
counter is a module of its own (bracken_counter3). The whole design as Yosys
reads it then passed the short, lists and workload runs, and the mutants check
ran on commit c7a1823: 24 of 30 mutants caught over all modules (85% needed) and the control
draw passed. The survivors are listed in signoff/pending with their places.
