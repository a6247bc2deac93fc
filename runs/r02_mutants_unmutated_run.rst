Mutant run: the unmutated design failed
=======================================

The first ``signoff run signoff/pic_top.toml --only coverage,mutants`` (commit
325680b) passed coverage and stopped mutants before any mutant was drawn:

.. code-block:: text

   error run: with no mutant on, run test=workload of pic_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL: 256832.319 ns: decoder word 0: got last 0 user 0 symbol 495 I -16 Q -12,
   expected last 0 user 0 symbol 495 I -16 Q -13

Every bench run failed the same way, with wrong residual chips from window 0
on, while the same bench passed on the RTL itself.

Cause
-----

Each unit was read by Yosys (``read_slang``, ``proc``, ``flatten`` and the
same clean-up as the check) and put back into the bench one at a time. The
engine, the core and every other periphery unit passed; ``top_rake_in``
failed. A bench that drove the RTL and the Yosys reading of
``top_rake_in`` with the same random inputs showed the first difference
in ``list_last_finger``, the last enabled finger of each sample index. The
write

.. code-block:: systemverilog

   list_last_finger[parity][7 * finger_sample +: 7] <= {user[4:0], finger_index};

uses a variable index and a variable part-select on a two-level packed
array, and Yosys placed the field wrongly. The scheduler then marked the
wrong fingers for the R1 energy, so w2 and the tanh gain changed. A
synthesized top would have carried the same fault.

Fix
---

The write is now made in a loop over constant buffer and sample indices
(commit 5cac031, ``rtl/top_rake_in.sv``). No other write in the RTL
uses that form.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - random comparison of ``top_rake_in``, 200,000 cycles
     - differs from cycle 632
     - no difference
   * - flattened top, workload run
     - 32 errors
     - pass
   * - signoff mutants
     - error, unmutated run fails
     - 25 of 30 caught (r03 has the survivors)

Not run: gate-level simulation of the synthesized top, which the next full
sign-off run covers.
